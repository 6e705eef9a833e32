// ============================================================================
// rcmp_delta.sv : word delta lanes
// ============================================================================

module rcmp_delta #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic [511:0]          line_data,
  input  logic                  slice_valid,
  input  logic                  slice_phase,
  input  logic                  slice_first,

  output logic [32*LANES-1:0]   delta_data
);

  // Slice words
  logic [LANES-1:0][31:0] words;
  logic [31:0] previous_word;
  logic [31:0] before_first;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    if (LANES == 8) begin : g_two_slices
      assign words[lane] = slice_phase ? line_data[(lane+8)*32 +: 32] : line_data[lane*32 +: 32];
    end else begin : g_one_slice
      assign words[lane] = line_data[lane*32 +: 32];
    end
  end

  if (LANES == 8) begin : g_previous_two
    assign before_first = slice_phase ? line_data[7*32 +: 32] : previous_word;
  end else begin : g_previous_one
    assign before_first = previous_word;
  end

  // Word 15 of the previous line
  logic previous_clock;

  rcmp_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (slice_valid & ~slice_phase),
    .test_enable (scan_en),
    .clk_gated   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_word <= line_data[15*32 +: 32];
  end

  // Lane subtractors
  // The first word of a page is cleared after the subtractor, because the
  // page decision arrives late in the cycle.
  logic [32*LANES-1:0] delta_next;

  assign delta_next[31:0] = (words[0] - before_first) & {32{~(slice_first & ~slice_phase)}};

  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
    assign delta_next[lane*32 +: 32] = words[lane] - words[lane-1];
  end

  // Delta register
  logic delta_clock;

  rcmp_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .clk_gated   (delta_clock)
  );

  always_ff @(posedge delta_clock) begin
    delta_data <= delta_next;
  end

endmodule
