// ============================================================================
// rcmp_ring.sv : ring node, mirrors and status counters
// ============================================================================

module rcmp_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,
  input  logic        ev_page_in,
  input  logic        ev_page_error,
  input  logic        ev_discard,
  input  logic        ev_desc,
  input  logic        ev_line_out,
  input  logic [5:0]  log_rec_index,
  input  logic [27:0] log_rec_offset,
  input  logic [15:0] log_rec_tag,
  input  logic [5:0]  log_rec_zeros,
  input  logic        log_rec_error,
  output logic        cfg_received,
  output logic [27:0] cfg_base,
  output logic [5:0]  cfg_log_sel
);

  localparam int CONFIG_WIDTH = 34;
  localparam int STATUS_WIDTH = 172;

  logic [27:0]             committed_base;
  logic [5:0]              committed_log_sel;
  logic [STATUS_WIDTH-1:0] status;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    status_valid;

  // ring side
  rcmp_ring_node u_node (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_start     (ring_in_start),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_start    (ring_out_start),
    .ring_out_data     (ring_out_data),
    .committed_base    (committed_base),
    .committed_log_sel (committed_log_sel),
    .status_copy       (status_copy),
    .status_valid      (status_valid)
  );

  // ring to main
  rcmp_mirror #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_mirror (
    .send_clk     (ring_clk),
    .send_rst     (ring_rst),
    .send_data    ({committed_log_sel, committed_base}),
    .receive_clk  (clk),
    .receive_rst  (rst),
    .receive_data ({cfg_log_sel, cfg_base}),
    .received     (cfg_received)
  );

  // main side
  rcmp_status u_status (
    .clk            (clk),
    .rst            (rst),
    .ev_page_in     (ev_page_in),
    .ev_page_error  (ev_page_error),
    .ev_discard     (ev_discard),
    .ev_desc        (ev_desc),
    .ev_line_out    (ev_line_out),
    .ingest_open    (cfg_received),
    .log_rec_index  (log_rec_index),
    .log_rec_offset (log_rec_offset),
    .log_rec_tag    (log_rec_tag),
    .log_rec_zeros  (log_rec_zeros),
    .log_rec_error  (log_rec_error),
    .status         (status)
  );

  // main to ring
  rcmp_mirror #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_mirror (
    .send_clk     (clk),
    .send_rst     (rst),
    .send_data    (status),
    .receive_clk  (ring_clk),
    .receive_rst  (ring_rst),
    .receive_data (status_copy),
    .received     (status_valid)
  );

endmodule
