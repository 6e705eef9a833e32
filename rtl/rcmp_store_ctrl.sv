// ============================================================================
// rcmp_store_ctrl.sv : page slots, read issue and read control
// ============================================================================

module rcmp_store_ctrl #(
  parameter  int LANES      = 16,
  localparam int SLICES     = 1024 / LANES,
  localparam int SLICE_BITS = $clog2(SLICES),
  localparam int SLOTS      = 256 / SLICES,
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int GROUP_BITS = $clog2(SLICES / LANES),
  localparam int PAIR_BITS  = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  close_valid,
  input  logic                  close_half,
  input  logic [SLOT_BITS-1:0]  close_slot,
  input  logic [15:0]           close_tag,
  input  logic [31:0]           close_base,
  input  logic                  close_error,

  input  logic                  page_open,
  input  logic                  page_half,
  input  logic [1:0]            slot_free,
  input  logic                  write_valid,
  input  logic                  write_half,
  input  logic                  write_ahead_valid,
  input  logic                  write_ahead_half,
  output logic [1:0]            slot_release,

  output logic                  bank_read_valid,
  output logic                  bank_read_half,
  output logic [SLOT_BITS-1:0]  bank_read_slot,
  output logic [GROUP_BITS-1:0] bank_read_group,
  output logic [PAIR_BITS-1:0]  bank_read_pair,

  output logic                  select_valid,
  output logic                  select_half,
  output logic                  spine_valid,
  output logic                  rotate_valid,
  output logic [PAIR_BITS-1:0]  rotate_pair,

  input  logic                  enc_start_ok,
  output logic                  read_page_start,
  output logic                  plane_valid,
  output logic [PAIR_BITS-1:0]  plane_pair,
  output logic [GROUP_BITS-1:0] plane_group,
  output logic                  plane_first,
  output logic                  plane_last,
  output logic [15:0]           plane_tag,
  output logic [31:0]           plane_base,
  output logic                  plane_error
);

  localparam int ENTRIES     = 2 * SLOTS;
  localparam int ENTRY_BITS  = SLOT_BITS + 1;
  localparam int RECORD_BITS = 49;

  // Reads left after an early slot release. With none of them held up, the
  // next page's first write reaches the banks in the cycle after the last read.
  localparam int RELEASE_AHEAD = (LANES == 16) ? 4 : 3;
  localparam int RELEASE_INDEX = SLICES - 1 - RELEASE_AHEAD;

  // Page records
  logic [ENTRY_BITS-1:0]               close_entry;
  logic [ENTRIES-1:0][RECORD_BITS-1:0] entry_record;

  assign close_entry = {close_half, close_slot};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   record_clock;
    logic [RECORD_BITS-1:0] record;

    rcmp_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (close_valid & (close_entry == ENTRY_BITS'(entry))),
      .test_enable (scan_en),
      .clk_gated   (record_clock)
    );

    always_ff @(posedge record_clock) begin
      record <= {close_error, close_base, close_tag};
    end

    assign entry_record[entry] = record;
  end

  // Read issue
  logic                      read_half;
  logic [1:0][SLOT_BITS-1:0] read_pointer;
  logic [ENTRIES-1:0]        closed;
  logic                      active;
  logic                      current_half;
  logic [SLOT_BITS-1:0]      current_slot;
  logic [SLICE_BITS-1:0]     read_index;
  logic                      released;

  logic [ENTRY_BITS-1:0]     next_entry;
  logic                      next_blocked;
  logic                      current_blocked;
  logic                      start;
  logic                      step;
  logic                      issue_last;
  logic                      release_safe;
  logic                      release_now;

  assign next_entry      = {read_half, read_pointer[read_half]};
  assign next_blocked    = write_ahead_valid & (write_ahead_half == read_half);
  assign current_blocked = write_ahead_valid & (write_ahead_half == current_half);
  assign start           = ~active & closed[next_entry] & enc_start_ok & ~next_blocked;
  assign step            = active & ~current_blocked;
  assign issue_last      = read_index == SLICE_BITS'(SLICES - 1);

  // Early release
  // A slot goes back to ingest before its last reads only when no line can
  // reach this half in time to hold one of them up. A line at the delta
  // stage, an open page or a free slot in this half could each do that.
  assign release_safe = ~(write_valid & (write_half == current_half))
                      & ~(page_open & (page_half == current_half))
                      & ~slot_free[current_half];
  assign release_now  = step & ~released & (issue_last | (read_index >= SLICE_BITS'(RELEASE_INDEX) & release_safe));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_half    <= 1'b0;
      read_pointer <= '0;
      active       <= 1'b0;
      current_half <= 1'b0;
      current_slot <= '0;
      read_index   <= '0;
      released     <= 1'b0;
      slot_release <= '0;
    end else begin
      if (start) begin
        active                  <= 1'b1;
        current_half            <= read_half;
        current_slot            <= read_pointer[read_half];
        read_index              <= SLICE_BITS'(1);
        released                <= 1'b0;
        read_half               <= ~read_half;
        read_pointer[read_half] <= read_pointer[read_half] + SLOT_BITS'(1);
      end else if (step) begin
        active     <= ~issue_last;
        read_index <= read_index + SLICE_BITS'(1);
        released   <= released | release_now;
      end
      slot_release <= {release_now & current_half, release_now & ~current_half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (close_valid && close_entry == ENTRY_BITS'(entry)) begin
          closed[entry] <= 1'b1;
        end else if (start && next_entry == ENTRY_BITS'(entry)) begin
          closed[entry] <= 1'b0;
        end
      end
    end
  end

  // Read request
  logic                  request_valid;
  logic                  request_half;
  logic [SLOT_BITS-1:0]  request_slot;
  logic [PAIR_BITS-1:0]  request_pair;
  logic [GROUP_BITS-1:0] request_group;
  logic                  request_first;
  logic                  request_last;
  logic [SLICE_BITS-1:0] issue_index;

  assign issue_index = active ? read_index : '0;

  // Read order
  // At 16 lanes the group is the outer count and the pair the inner one. At
  // 8 lanes four consecutive groups of one pair come innermost, so that the
  // encoder gathers a quarter of four planes before writing a line buffer.
  logic [PAIR_BITS-1:0]  issue_pair;
  logic [GROUP_BITS-1:0] issue_group;

  if (GROUP_BITS > 2) begin : g_order_gather
    assign issue_pair  = ~issue_index[PAIR_BITS+1:2];
    assign issue_group = {issue_index[SLICE_BITS-1:PAIR_BITS+2], issue_index[1:0]};
  end else begin : g_order_plain
    assign issue_pair  = ~issue_index[PAIR_BITS-1:0];
    assign issue_group = issue_index[SLICE_BITS-1:PAIR_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid   <= 1'b0;
      read_page_start <= 1'b0;
    end else begin
      request_valid   <= start | step;
      read_page_start <= start;
    end
    request_half  <= active ? current_half : read_half;
    request_slot  <= active ? current_slot : read_pointer[read_half];
    request_pair  <= issue_pair;
    request_group <= issue_group;
    request_first <= start;
    request_last  <= active & issue_last;
  end

  // Page record of the page being issued
  logic [RECORD_BITS-1:0] issue_record;
  logic                   issue_clock;

  rcmp_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_gated   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_record <= entry_record[next_entry];
  end

  // Read control pipeline
  // Stage 1 is the spine stage of the request, stages 2 to 7 follow the data
  // through the banks and the read crossbar.
  logic [7:1]                 stage_valid;
  logic [4:1]                 stage_half;
  logic [7:1][PAIR_BITS-1:0]  stage_pair;
  logic [7:1][GROUP_BITS-1:0] stage_group;
  logic [7:1]                 stage_first;
  logic [7:1]                 stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= request_valid;
      for (int stage = 2; stage <= 7; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
    stage_half[1]  <= request_half;
    stage_pair[1]  <= request_pair;
    stage_group[1] <= request_group;
    stage_first[1] <= request_first;
    stage_last[1]  <= request_last;
    bank_read_slot <= request_slot;
    for (int stage = 2; stage <= 4; stage++) begin
      stage_half[stage] <= stage_half[stage-1];
    end
    for (int stage = 2; stage <= 7; stage++) begin
      stage_pair[stage]  <= stage_pair[stage-1];
      stage_group[stage] <= stage_group[stage-1];
      stage_first[stage] <= stage_first[stage-1];
      stage_last[stage]  <= stage_last[stage-1];
    end
  end

  assign bank_read_valid = stage_valid[1];
  assign bank_read_half  = stage_half[1];
  assign bank_read_group = stage_group[1];
  assign bank_read_pair  = stage_pair[1];

  assign select_valid = stage_valid[4];
  assign select_half  = stage_half[4];
  assign spine_valid  = stage_valid[5];
  assign rotate_valid = stage_valid[6];
  assign rotate_pair  = stage_pair[6];

  // Plane outputs
  logic plane_clock;

  rcmp_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (stage_valid[6] & stage_first[6]),
    .test_enable (scan_en),
    .clk_gated   (plane_clock)
  );

  always_ff @(posedge plane_clock) begin
    {plane_error, plane_base, plane_tag} <= issue_record;
  end

  assign plane_valid = stage_valid[7];
  assign plane_pair  = stage_pair[7];
  assign plane_group = stage_group[7];
  assign plane_first = stage_first[7];
  assign plane_last  = stage_last[7];

endmodule
