// ============================================================================
// rcmp_bank.sv : plane-store bank with input and output registers
// ============================================================================

module rcmp_bank #(
  parameter  int LANES      = 16,
  parameter  int BANK       = 0,
  localparam int SLICES     = 1024 / LANES,
  localparam int SLOT_BITS  = $clog2(256 / SLICES),
  localparam int GROUP_BITS = $clog2(SLICES / LANES),
  localparam int PAIR_BITS  = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  write_enable,
  input  logic [7:0]            write_address,
  input  logic [31:0]           write_data,

  input  logic                  read_enable,
  input  logic [SLOT_BITS-1:0]  read_slot,
  input  logic [GROUP_BITS-1:0] read_group,
  input  logic [PAIR_BITS-1:0]  read_pair,

  output logic [31:0]           read_data
);

  // Read address
  // Pair p of a slice group sits in this bank at row (BANK - p) mod LANES.
  logic [PAIR_BITS-1:0] read_row;
  logic [7:0]           read_address;

  assign read_row     = PAIR_BITS'(BANK) - read_pair;
  assign read_address = {read_slot, read_group, read_row};

  // Bank input register
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_data;
  logic        input_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
    end else begin
      macro_enable <= write_enable | read_enable;
      macro_write  <= write_enable;
    end
    macro_address <= write_enable ? write_address : read_address;
  end

  rcmp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .clk_gated   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    macro_data <= write_data;
  end

  // Macro
  logic [31:0] macro_read_data;

  rcmp_sram_256x32 u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable),
    .write       (macro_write),
    .address     (macro_address),
    .write_data  (macro_data),
    .read_data   (macro_read_data)
  );

  // Bank output register
  logic read_done;
  logic output_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_enable & ~macro_write;
    end
  end

  rcmp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= macro_read_data;
  end

endmodule
