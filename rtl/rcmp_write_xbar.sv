// ============================================================================
// rcmp_write_xbar.sv : lane rotation, transpose and write spine
// ============================================================================

module rcmp_write_xbar #(
  parameter  int LANES      = 16,
  localparam int SLICES     = 1024 / LANES,
  localparam int SLICE_BITS = $clog2(SLICES),
  localparam int SLOT_BITS  = $clog2(256 / SLICES),
  localparam int PAIR_BITS  = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [32*LANES-1:0]   delta_data,
  input  logic                  write_valid,
  input  logic                  write_half,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic [SLICE_BITS-1:0] write_slice,

  output logic                  write_ahead_valid,
  output logic                  write_ahead_half,

  output logic                  bank_write_valid,
  output logic                  bank_write_half,
  output logic [7:0]            bank_write_address,
  output logic [32*LANES-1:0]   bank_write_data
);

  localparam int PLANES_PER_WORD = 32 / LANES;

  function automatic logic [31:0] rotate_lane(
    input logic [31:0]          word,
    input logic [PAIR_BITS-1:0] amount
  );
    logic [31:0] value;
    value = word;
    for (int level = 0; level < PAIR_BITS; level++) begin
      if (amount[level]) begin
        value = (value << (PLANES_PER_WORD << level)) | (value >> (32 - (PLANES_PER_WORD << level)));
      end
    end
    return value;
  endfunction

  // Rotation inside each lane
  // Lane word group p moves to group (p + slice) mod LANES, so bank b takes
  // group b of every lane and the slice writes every bank once.
  logic [LANES-1:0][31:0] rotated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rotate
    assign rotated[lane] = rotate_lane(delta_data[lane*32 +: 32], write_slice[PAIR_BITS-1:0]);
  end

  // Transpose by wiring
  logic [32*LANES-1:0] transposed;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    for (genvar plane = 0; plane < PLANES_PER_WORD; plane++) begin : g_plane
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign transposed[bank*32 + plane*LANES + lane] = rotated[lane][bank*PLANES_PER_WORD + plane];
      end
    end
  end

  // Transpose register
  logic                rotate_valid;
  logic                rotate_half;
  logic [7:0]          rotate_address;
  logic [32*LANES-1:0] rotate_data;
  logic                rotate_clock;

  rcmp_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .clk_gated   (rotate_clock)
  );

  always_ff @(posedge rotate_clock) begin
    rotate_data <= transposed;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= write_valid;
    end
    rotate_half    <= write_half;
    rotate_address <= {write_slot, write_slice};
  end

  // First spine stage
  logic                first_spine_valid;
  logic                first_spine_half;
  logic [7:0]          first_spine_address;
  logic [32*LANES-1:0] first_spine_data;
  logic                first_spine_clock;

  rcmp_clock_gate u_first_spine_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .test_enable (scan_en),
    .clk_gated   (first_spine_clock)
  );

  always_ff @(posedge first_spine_clock) begin
    first_spine_data <= rotate_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_spine_valid <= 1'b0;
    end else begin
      first_spine_valid <= rotate_valid;
    end
    first_spine_half    <= rotate_half;
    first_spine_address <= rotate_address;
  end

  // Second spine stage, 16 lanes only
  // The read issue check is given the stage four edges before the bank
  // write, which is the transpose register here and the delta stage at 8
  // lanes.
  if (LANES == 16) begin : g_long_spine
    logic                second_spine_valid;
    logic                second_spine_half;
    logic [7:0]          second_spine_address;
    logic [32*LANES-1:0] second_spine_data;
    logic                second_spine_clock;

    rcmp_clock_gate u_second_spine_gate (
      .clk         (clk),
      .enable      (first_spine_valid),
      .test_enable (scan_en),
      .clk_gated   (second_spine_clock)
    );

    always_ff @(posedge second_spine_clock) begin
      second_spine_data <= first_spine_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        second_spine_valid <= 1'b0;
      end else begin
        second_spine_valid <= first_spine_valid;
      end
      second_spine_half    <= first_spine_half;
      second_spine_address <= first_spine_address;
    end

    assign bank_write_valid   = second_spine_valid;
    assign bank_write_half    = second_spine_half;
    assign bank_write_address = second_spine_address;
    assign bank_write_data    = second_spine_data;
    assign write_ahead_valid  = rotate_valid;
    assign write_ahead_half   = rotate_half;
  end else begin : g_short_spine
    assign bank_write_valid   = first_spine_valid;
    assign bank_write_half    = first_spine_half;
    assign bank_write_address = first_spine_address;
    assign bank_write_data    = first_spine_data;
    assign write_ahead_valid  = write_valid;
    assign write_ahead_half   = write_half;
  end

endmodule
