// ============================================================================
// fakeram7_256x32.sv : behavioural model of the 256x32 SRAM macro
// ============================================================================

// ============================================================================
// Clock gate check shared by the three macro models
// ============================================================================

// The top-level bench drives the block clock, scan_en and the arming bit,
// and reads the counts. Other benches leave the check unarmed.
package rcmp_macro_clock;

  localparam int KINDS = 3;

  bit     armed       = 1'b0;
  logic   block_clock = 1'b0;
  logic   scan_enable = 1'b0;

  string  kind_name [KINDS] = '{"fakeram7_256x32", "fakeram7_64x256", "fakeram7_64x28"};
  int     macros    [KINDS] = '{0, 0, 0};
  longint accesses  [KINDS] = '{0, 0, 0};
  longint gated     [KINDS] = '{0, 0, 0};

  longint failures      = 0;
  string  first_failure = "";

  function automatic void report(input string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
  endfunction

endpackage

// Each rising edge of the block clock opens a cycle that the next falling
// edge judges. An access (ce_in high just before the edge) needs exactly
// one macro clock rise, at that edge. A cycle without access outside scan
// needs none since the falling edge before.
module rcmp_macro_clock_check #(
  parameter int KIND = 0
) (
  input logic macro_clock,
  input logic enable
);

  realtime edge_time   = -1.0;
  logic    edge_enable = 1'b0;
  logic    edge_scan   = 1'b0;
  realtime first_rise  = -1.0;
  int      rises       = 0;

  initial begin
    rcmp_macro_clock::macros[KIND]++;
  end

  // ce_in and scan_en as the gate's latch holds them at the edge
  always @(posedge rcmp_macro_clock::block_clock) begin
    edge_time   <= $realtime;
    edge_enable <= enable;
    edge_scan   <= rcmp_macro_clock::scan_enable;
  end

  always @(posedge macro_clock) begin
    if (rises == 0) begin
      first_rise = $realtime;
    end
    rises++;
  end

  always @(negedge rcmp_macro_clock::block_clock) begin
    if (rcmp_macro_clock::armed && edge_time >= 0.0) begin
      if (edge_enable === 1'b1) begin
        rcmp_macro_clock::accesses[KIND]++;
        if (rises != 1 || first_rise != edge_time) begin
          rcmp_macro_clock::report($sformatf("%m: access with ce_in high at %0.3f ns, but the macro clock rose %0d times, first at %0.3f ns",
                                             edge_time / 1ns, rises, (rises == 0) ? -1.0 : first_rise / 1ns));
        end
      end else if (edge_scan !== 1'b1) begin
        rcmp_macro_clock::gated[KIND]++;
        if (rises != 0) begin
          rcmp_macro_clock::report($sformatf("%m: ce_in low at the edge at %0.3f ns, but the macro clock rose %0d times, first at %0.3f ns",
                                             edge_time / 1ns, rises, first_rise / 1ns));
        end
      end
    end
    rises = 0;
  end

endmodule

// ============================================================================
// Macro
// ============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];

  // A write leaves the read port unchanged, and a read returns the word
  // after the rising edge, as the macro's timing view describes.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  rcmp_macro_clock_check #(.KIND(0)) u_clock_check (
    .macro_clock (clk),
    .enable      (ce_in)
  );

endmodule
