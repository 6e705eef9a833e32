// ============================================================================
// rcmp_ingest.sv : ingest handshake, page rules and slot allocation
// ============================================================================

module rcmp_ingest #(
  parameter  int LANES      = 16,
  localparam int SLICES     = 1024 / LANES,
  localparam int SLICE_BITS = $clog2(SLICES),
  localparam int SLOTS      = 256 / SLICES,
  localparam int SLOT_BITS  = $clog2(SLOTS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  ingest_valid,
  output logic                  ingest_ready,
  input  logic [511:0]          ingest_data,
  input  logic [15:0]           ingest_tag,
  input  logic [5:0]            ingest_line,
  input  logic                  cfg_received,

  input  logic [1:0]            slot_release,

  output logic [511:0]          line_data,
  output logic                  slice_valid,
  output logic                  slice_phase,
  output logic                  slice_first,

  output logic                  write_valid,
  output logic                  write_half,
  output logic [SLOT_BITS-1:0]  write_slot,
  output logic [SLICE_BITS-1:0] write_slice,

  output logic                  page_open,
  output logic                  page_half,
  output logic [1:0]            slot_free,

  output logic                  close_valid,
  output logic                  close_half,
  output logic [SLOT_BITS-1:0]  close_slot,
  output logic [15:0]           close_tag,
  output logic [31:0]           close_base,
  output logic                  close_error,

  output logic                  ev_page_in,
  output logic                  ev_page_error,
  output logic                  ev_discard
);

  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam bit TWO_PHASES = LANES == 8;

  // Line register
  // An open page always carries the tag of the last accepted line, so the
  // incoming tag is compared with the line register once, at the port.
  logic        accept;
  logic        ready_register;
  logic        ready_port;
  logic        incoming_same_line;
  logic        incoming_zero;
  logic        line_clock;
  logic        line_valid;
  logic        line_second;
  logic [15:0] line_tag;
  logic [5:0]  line_index;
  logic        line_same_tag;
  logic        line_zero;
  logic        line_last;

  assign accept             = ingest_valid & ready_register & ~rst;
  assign incoming_same_line = ingest_tag == line_tag;
  assign incoming_zero      = ingest_line == 6'd0;

  rcmp_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_gated   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data     <= ingest_data;
    line_tag      <= ingest_tag;
    line_index    <= ingest_line;
    line_same_tag <= incoming_same_line;
    line_zero     <= incoming_zero;
    line_last     <= ingest_line == 6'd63;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid  <= 1'b0;
      line_second <= 1'b0;
    end else begin
      line_valid  <= accept;
      line_second <= TWO_PHASES & line_valid;
    end
  end

  // Page state
  logic                       next_half;
  logic [1:0][SLOT_BITS-1:0]  slot_pointer;
  logic [1:0][COUNT_BITS-1:0] slot_count;
  logic [1:0]                 release_delayed;
  logic [15:0]                page_tag;
  logic [SLOT_BITS-1:0]       page_slot;
  logic                       page_error;
  logic [5:0]                 page_expected;
  logic [31:0]                page_base;
  logic                       close_pending;

  for (genvar h = 0; h < 2; h++) begin : g_free
    assign slot_free[h] = slot_count[h] < COUNT_BITS'(SLOTS);
  end

  // Page decisions for the registered line
  // A new page with no free slot in its half takes the slot and sequence
  // number of the open page, which is then discarded. The allocation itself
  // is decided a cycle ahead (below), so that it comes from a flop.
  logic                 line_starts;
  logic                 line_continues;
  logic                 ends_early;
  logic                 discard;
  logic                 allocate;
  logic                 line_half;
  logic [SLOT_BITS-1:0] line_slot;
  logic                 line_error;

  assign line_starts    = line_valid & (~page_open | line_zero | ~line_same_tag);
  assign line_continues = line_valid & ~line_starts;
  assign ends_early     = line_starts & page_open;
  assign discard        = ends_early & ~slot_free[next_half];
  assign line_half      = allocate ? next_half : page_half;
  assign line_slot      = allocate ? slot_pointer[next_half] : page_slot;
  assign line_error     = line_continues ? line_index != page_expected : ~line_zero;

  assign slice_valid = line_valid | line_second;
  assign slice_phase = line_second;
  assign slice_first = line_starts;

  // Next page state
  logic                       page_open_next;
  logic                       next_half_next;
  logic [1:0]                 taken;
  logic [1:0][COUNT_BITS-1:0] slot_left;
  logic [1:0][COUNT_BITS-1:0] slot_count_next;
  logic [1:0][SLOT_BITS-1:0]  slot_pointer_next;

  assign page_open_next = line_valid ? ~line_last : page_open;
  assign next_half_next = next_half ^ allocate;

  // The count after releases is formed first, and the allocation only picks
  // it or one more.
  for (genvar h = 0; h < 2; h++) begin : g_count
    assign taken[h]             = allocate & (next_half == h[0]);
    assign slot_left[h]         = slot_count[h] - COUNT_BITS'(release_delayed[h]);
    assign slot_count_next[h]   = taken[h] ? slot_left[h] + COUNT_BITS'(1) : slot_left[h];
    assign slot_pointer_next[h] = slot_pointer[h] + SLOT_BITS'(taken[h]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_open       <= 1'b0;
      page_half       <= 1'b0;
      page_slot       <= '0;
      page_tag        <= '0;
      page_error      <= 1'b0;
      page_expected   <= '0;
      next_half       <= 1'b0;
      slot_pointer    <= '0;
      slot_count      <= '0;
      release_delayed <= '0;
      close_pending   <= 1'b0;
    end else begin
      page_open       <= page_open_next;
      next_half       <= next_half_next;
      slot_pointer    <= slot_pointer_next;
      slot_count      <= slot_count_next;
      release_delayed <= slot_release;
      close_pending   <= line_valid & line_last;
      if (line_valid) begin
        page_half     <= line_half;
        page_slot     <= line_slot;
        page_expected <= line_index + 6'd1;
      end
      if (line_starts) begin
        page_tag   <= line_tag;
        page_error <= line_error;
      end else if (line_continues) begin
        page_error <= page_error | line_error;
      end
    end
  end

  // Base capture
  logic base_clock;

  rcmp_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (line_starts),
    .test_enable (scan_en),
    .clk_gated   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    page_base <= line_data[31:0];
  end

  // Page close and events
  // A page closed by its line 63 is reported one cycle late, so that it never
  // meets the early close of the page before it in the same cycle.
  logic close_next;
  logic close_error_next;
  logic close_clock;

  assign close_next       = close_pending | (ends_early & ~discard);
  assign close_error_next = close_pending ? page_error : 1'b1;

  rcmp_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_next),
    .test_enable (scan_en),
    .clk_gated   (close_clock)
  );

  always_ff @(posedge close_clock) begin
    close_half  <= page_half;
    close_slot  <= page_slot;
    close_tag   <= page_tag;
    close_base  <= page_base;
    close_error <= close_error_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid   <= 1'b0;
      ev_page_error <= 1'b0;
      ev_discard    <= 1'b0;
    end else begin
      close_valid   <= close_next;
      ev_page_error <= close_next & close_error_next;
      ev_discard    <= discard;
    end
  end

  assign ev_page_in = close_valid;

  // Slice control beside the delta register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      write_half <= line_half;
      write_slot <= line_slot;
    end
  end

  if (TWO_PHASES) begin : g_two_slices
    always_ff @(posedge clk) begin
      if (line_valid) begin
        write_slice <= {line_index, 1'b0};
      end else if (line_second) begin
        write_slice[0] <= 1'b1;
      end
    end
  end else begin : g_one_slice
    always_ff @(posedge clk) begin
      if (line_valid) begin
        write_slice <= line_index;
      end
    end
  end

  // Page state copy at the port
  // The ready and allocation flops sit at the port, far from the slot logic
  // that the read issue also reads, so the page state they need is kept a
  // second time beside them. Instead of the count and the delayed release,
  // the copy keeps their difference, the slots of a half still in use once
  // the releases already seen have reached the count.
  logic                       allocate_copy;
  logic                       page_open_copy;
  logic                       next_half_copy;
  logic [1:0][COUNT_BITS-1:0] left_copy;
  logic                       open_next_copy;
  logic                       half_next_copy;

  assign open_next_copy = line_valid ? ~line_last : page_open_copy;
  assign half_next_copy = next_half_copy ^ allocate_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_open_copy <= 1'b0;
      next_half_copy <= 1'b0;
      left_copy      <= '0;
    end else begin
      page_open_copy <= open_next_copy;
      next_half_copy <= half_next_copy;
      for (int h = 0; h < 2; h++) begin
        left_copy[h] <= left_copy[h] + COUNT_BITS'(allocate_copy && next_half_copy == h[0]) - COUNT_BITS'(slot_release[h]);
      end
    end
  end

  // Allocation ahead
  // Equal to line_starts & ~discard of the line in the register, formed
  // while that line is at the port from the next page state. The slot count
  // of the next half is the count after releases, because a half that takes
  // a page is never the next half after it.
  logic free_ahead;
  logic allocate_ahead;

  assign free_ahead     = left_copy[half_next_copy] < COUNT_BITS'(SLOTS);
  assign allocate_ahead = accept
                        & (~open_next_copy | incoming_zero | ~incoming_same_line)
                        & (~open_next_copy | free_ahead);

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate      <= 1'b0;
      allocate_copy <= 1'b0;
    end else begin
      allocate      <= allocate_ahead;
      allocate_copy <= allocate_ahead;
    end
  end

  // Free slots two edges ahead
  // A release reaches the allocation two edges after its pulse, so that no
  // line accepted in the next cycle can take the slot, but the ready flop may
  // count on it at once.
  logic [1:0] free_kept;
  logic [1:0] free_taken;
  logic       other_half;
  logic       free_next;
  logic       free_other;

  for (genvar h = 0; h < 2; h++) begin : g_free_later
    assign free_kept[h]  = (left_copy[h] < COUNT_BITS'(SLOTS)) | slot_release[h];
    assign free_taken[h] = (left_copy[h] < COUNT_BITS'(SLOTS - 1)) | slot_release[h];
  end

  // Half that the next page takes, and the other one, after this cycle's
  // allocation
  assign other_half = ~next_half_copy;
  assign free_next  = free_kept[half_next_copy];
  assign free_other = allocate_copy ? free_taken[next_half_copy] : free_kept[other_half];

  // Ready
  // The ready flop must also cover the line that may be accepted at the next
  // edge. Only a line 63 can close a page and leave none to discard, so its
  // tag decides which half needs a free slot.
  logic incoming;
  logic incoming_last;
  logic ready_idle;
  logic ready_other_page;
  logic ready_same_page;
  logic ready_next;

  assign incoming      = ingest_valid & ready_register;
  assign incoming_last = ingest_line == 6'd63;

  assign ready_idle       = cfg_received & (open_next_copy | free_next);
  assign ready_other_page = cfg_received & free_other & (free_next | ~open_next_copy);
  assign ready_same_page  = open_next_copy ? cfg_received & free_next : ready_other_page;

  // Outcomes for an incoming tag equal to the open page's and for another
  // one. The same page never needs more free slots than another, so the tag
  // compare from the port enters only the last gate.
  logic ready_if_same;
  logic ready_if_other;

  always_comb begin
    if (!incoming) begin
      ready_if_same  = ready_idle;
      ready_if_other = ready_idle;
    end else if (TWO_PHASES) begin
      ready_if_same  = 1'b0;
      ready_if_other = 1'b0;
    end else if (incoming_last) begin
      ready_if_same  = ready_same_page;
      ready_if_other = ready_other_page;
    end else begin
      ready_if_same  = cfg_received;
      ready_if_other = cfg_received;
    end
  end

  assign ready_next = ready_if_other | (ready_if_same & incoming_same_line);

  // The ready flop was loaded before the first reset cycle, so the reset
  // also masks it at the port and no line is taken in that cycle. The port
  // has a copy of its own, so that it can be placed at the pin.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_register <= 1'b0;
      ready_port     <= 1'b0;
    end else begin
      ready_register <= ready_next;
      ready_port     <= ready_next;
    end
  end

  assign ingest_ready = ready_port & ~rst;

endmodule
