// ============================================================================
// rcmp_ring_node.sv : register ring node and register map
// ============================================================================

module rcmp_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [15:0]  ring_out_data,
  output logic [27:0]  committed_base,
  output logic [5:0]   committed_log_sel,
  input  logic [171:0] status_copy,
  input  logic         status_valid
);

  // register addresses
  localparam logic [7:0] BASE_LO      = 8'h00;
  localparam logic [7:0] BASE_HI      = 8'h01;
  localparam logic [7:0] LOG_SEL      = 8'h02;
  localparam logic [7:0] COMMIT       = 8'h03;
  localparam logic [7:0] ACT_BASE_LO  = 8'h04;
  localparam logic [7:0] ACT_BASE_HI  = 8'h05;
  localparam logic [7:0] ACT_LOG_SEL  = 8'h06;
  localparam logic [7:0] STATUS       = 8'h10;
  localparam logic [7:0] PAGES_IN     = 8'h11;
  localparam logic [7:0] PAGES_IN_HI  = 8'h12;
  localparam logic [7:0] PAGES_OUT    = 8'h13;
  localparam logic [7:0] PAGES_OUT_HI = 8'h14;
  localparam logic [7:0] LINES_OUT    = 8'h15;
  localparam logic [7:0] LINES_OUT_HI = 8'h16;
  localparam logic [7:0] DISCARDS     = 8'h17;
  localparam logic [7:0] LOG_OFF_LO   = 8'h18;
  localparam logic [7:0] LOG_OFF_HI   = 8'h19;
  localparam logic [7:0] LOG_TAG      = 8'h1A;
  localparam logic [7:0] LOG_INFO     = 8'h1B;

  logic         header;
  logic         data_flit;
  logic         header_write;
  logic         header_answered;
  logic [4:0]   header_hop;
  logic [7:0]   header_address;
  logic         header_execute;
  logic         snapshot_address;
  logic         take_snapshot;
  logic [15:0]  forward_header;
  logic         packet_open;
  logic         packet_execute;
  logic         packet_write;
  logic [7:0]   packet_address;
  logic         register_write;
  logic [15:0]  read_value;
  logic [27:0]  staging_base;
  logic [5:0]   staging_log_sel;
  logic [171:0] snapshot;

  // ==========================================================================
  // Header decode
  // ==========================================================================

  assign header          = ring_in_valid & ring_in_start;
  assign header_write    = ring_in_data[15];
  assign header_answered = ring_in_data[14];
  assign header_hop      = ring_in_data[12:8];
  assign header_address  = ring_in_data[7:0];
  assign header_execute  = ~header_answered & (header_hop == 5'd0);

  // A flit without start is kept only as the second flit of an open packet.
  // This also drops every flit after ring reset until the first start.
  assign data_flit = ring_in_valid & ~ring_in_start & packet_open;

  always_comb begin
    if (header_answered) begin
      forward_header = ring_in_data;
    end else if (~header_execute) begin
      forward_header = {ring_in_data[15:13], header_hop - 5'd1, header_address};
    end else if (header_write) begin
      forward_header = {2'b11, ring_in_data[13:0]};
    end else begin
      forward_header = {2'b01, status_valid, ring_in_data[12:0]};
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  // A header always opens a new packet, which ends an incomplete one.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_open <= 1'b0;
    end else if (header) begin
      packet_open <= 1'b1;
    end else if (data_flit) begin
      packet_open <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_execute <= 1'b0;
    end else if (header) begin
      packet_execute <= header_execute;
    end else if (data_flit) begin
      packet_execute <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_write   <= 1'b0;
      packet_address <= '0;
    end else if (header) begin
      packet_write   <= header_write;
      packet_address <= header_address;
    end
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= header | data_flit;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_start <= 1'b0;
      ring_out_data  <= '0;
    end else if (header) begin
      ring_out_start <= 1'b1;
      ring_out_data  <= forward_header;
    end else if (data_flit) begin
      ring_out_start <= 1'b0;
      if (packet_execute & ~packet_write) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign register_write = data_flit & packet_execute & packet_write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      staging_base <= '0;
    end else if (register_write & (packet_address == BASE_LO)) begin
      staging_base[15:0] <= ring_in_data;
    end else if (register_write & (packet_address == BASE_HI)) begin
      staging_base[27:16] <= ring_in_data[11:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      staging_log_sel <= '0;
    end else if (register_write & (packet_address == LOG_SEL)) begin
      staging_log_sel <= ring_in_data[5:0];
    end
  end

  // commit of every staging register in one cycle
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      committed_base    <= '0;
      committed_log_sel <= '0;
    end else if (register_write & (packet_address == COMMIT)) begin
      committed_base    <= staging_base;
      committed_log_sel <= staging_log_sel;
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  always_comb begin
    case (header_address)
      STATUS     : snapshot_address = 1'b1;
      PAGES_IN   : snapshot_address = 1'b1;
      PAGES_OUT  : snapshot_address = 1'b1;
      LINES_OUT  : snapshot_address = 1'b1;
      DISCARDS   : snapshot_address = 1'b1;
      LOG_OFF_LO : snapshot_address = 1'b1;
      default    : snapshot_address = 1'b0;
    endcase
  end

  assign take_snapshot = header & header_execute & ~header_write & snapshot_address;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot <= '0;
    end else if (take_snapshot) begin
      snapshot <= status_copy;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // snapshot layout of the status bundle
  always_comb begin
    case (packet_address)
      BASE_LO      : read_value = staging_base[15:0];
      BASE_HI      : read_value = {4'd0, staging_base[27:16]};
      LOG_SEL      : read_value = {10'd0, staging_log_sel};
      ACT_BASE_LO  : read_value = committed_base[15:0];
      ACT_BASE_HI  : read_value = {4'd0, committed_base[27:16]};
      ACT_LOG_SEL  : read_value = {10'd0, committed_log_sel};
      STATUS       : read_value = {13'd0, snapshot[2:0]};
      PAGES_IN     : read_value = snapshot[18:3];
      PAGES_IN_HI  : read_value = snapshot[34:19];
      PAGES_OUT    : read_value = snapshot[50:35];
      PAGES_OUT_HI : read_value = snapshot[66:51];
      LINES_OUT    : read_value = snapshot[82:67];
      LINES_OUT_HI : read_value = snapshot[98:83];
      DISCARDS     : read_value = snapshot[114:99];
      LOG_OFF_LO   : read_value = snapshot[136:121];
      LOG_OFF_HI   : read_value = {4'd0, snapshot[148:137]};
      LOG_TAG      : read_value = snapshot[164:149];
      LOG_INFO     : read_value = {3'd0, snapshot[171], snapshot[170:165], snapshot[120:115]};
      default      : read_value = 16'd0;
    endcase
  end

endmodule
