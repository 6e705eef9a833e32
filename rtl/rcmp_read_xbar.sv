// ============================================================================
// rcmp_read_xbar.sv : half select, read spine and inverse rotation
// ============================================================================

module rcmp_read_xbar #(
  parameter  int LANES     = 16,
  localparam int PAIR_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic [32*LANES-1:0]  north_data,
  input  logic [32*LANES-1:0]  south_data,

  input  logic                 select_valid,
  input  logic                 select_half,
  input  logic                 spine_valid,
  input  logic                 rotate_valid,
  input  logic [PAIR_BITS-1:0] rotate_pair,

  output logic [32*LANES-1:0]  plane_data
);

  localparam int PLANE_BITS      = LANES * LANES;
  localparam int PLANES_PER_WORD = 32 / LANES;

  function automatic logic [32*LANES-1:0] rotate_banks(
    input logic [32*LANES-1:0]  banks,
    input logic [PAIR_BITS-1:0] amount
  );
    logic [32*LANES-1:0] value;
    value = banks;
    for (int level = 0; level < PAIR_BITS; level++) begin
      if (amount[level]) begin
        value = (value >> (32 << level)) | (value << (32 * LANES - (32 << level)));
      end
    end
    return value;
  endfunction

  // Half select and spine stage
  logic [32*LANES-1:0] select_data;
  logic                select_clock;

  rcmp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .clk_gated   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_data <= select_half ? south_data : north_data;
  end

  // Second spine stage
  logic [32*LANES-1:0] spine_data;
  logic                spine_clock;

  rcmp_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (spine_valid),
    .test_enable (scan_en),
    .clk_gated   (spine_clock)
  );

  always_ff @(posedge spine_clock) begin
    spine_data <= select_data;
  end

  // Inverse rotation
  // Bank b holds slice (b - p) mod LANES of the group, so rotating the bank
  // words down by p puts slice t at position t.
  logic [32*LANES-1:0] slices;
  logic [32*LANES-1:0] planes;

  assign slices = rotate_banks(spine_data, rotate_pair);

  for (genvar slice = 0; slice < LANES; slice++) begin : g_slice
    for (genvar plane = 0; plane < PLANES_PER_WORD; plane++) begin : g_plane
      assign planes[plane*PLANE_BITS + slice*LANES +: LANES] = slices[slice*32 + plane*LANES +: LANES];
    end
  end

  // Plane register
  logic plane_clock;

  rcmp_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .test_enable (scan_en),
    .clk_gated   (plane_clock)
  );

  always_ff @(posedge plane_clock) begin
    plane_data <= planes;
  end

endmodule
