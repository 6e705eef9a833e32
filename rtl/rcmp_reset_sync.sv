// ============================================================================
// rcmp_reset_sync.sv : two-flop reset synchroniser
// ============================================================================

module rcmp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] stage;

  // The pin reset is sampled like data, because no scan flop has an
  // asynchronous reset. Assertion takes effect within three cycles.
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n};
  end

  assign rst = stage[1];

endmodule
