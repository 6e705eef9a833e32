// ============================================================================
// rcmp_sync.sv : two-flop level synchroniser
// ============================================================================

module rcmp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    if (rst) begin
      first  <= '0;
      second <= '0;
    end else begin
      first  <= async_in;
      second <= first;
    end
  end

  assign sync_out = second;

endmodule
