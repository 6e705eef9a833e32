// ============================================================================
// rcmp_sram_256x32.sv : single-port 256-word SRAM wrapper
// ============================================================================

module rcmp_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Access clock
  // The macro's clock pin draws about 1.3 pJ on every edge, accessed or
  // not, so it sees only the edges of its own accesses.
  logic macro_clock;

  rcmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (macro_clock)
  );

  // Macro
  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
