// ============================================================================
// rcmp.sv : bit-plane page recompressor, top level
// ============================================================================

module rcmp #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ingest_valid,
  output logic         ingest_ready,
  input  logic [511:0] ingest_data,
  input  logic [15:0]  ingest_tag,
  input  logic [5:0]   ingest_line,

  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [511:0] egress_data,
  output logic         egress_last,

  output logic         desc_valid,
  output logic [63:0]  desc_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUP_BITS = $clog2(1024 / (LANES * LANES));
  localparam int PAIR_BITS  = $clog2(LANES);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst;
  logic ring_rst;

  rcmp_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rcmp_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // ---------------------------------------------------------------------------
  // Plane store
  // ---------------------------------------------------------------------------

  logic                  cfg_received;
  logic [27:0]           cfg_base;
  logic [5:0]            cfg_log_sel;

  logic                  ev_page_in;
  logic                  ev_page_error;
  logic                  ev_discard;

  logic                  plane_valid;
  logic [32*LANES-1:0]   plane_data;
  logic [PAIR_BITS-1:0]  plane_pair;
  logic [GROUP_BITS-1:0] plane_group;
  logic                  plane_first;
  logic                  plane_last;
  logic [15:0]           plane_tag;
  logic [31:0]           plane_base;
  logic                  plane_error;
  logic                  read_page_start;
  logic                  enc_start_ok;

  rcmp_store #(
    .LANES (LANES)
  ) u_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ingest_valid    (ingest_valid),
    .ingest_ready    (ingest_ready),
    .ingest_data     (ingest_data),
    .ingest_tag      (ingest_tag),
    .ingest_line     (ingest_line),
    .cfg_received    (cfg_received),
    .ev_page_in      (ev_page_in),
    .ev_page_error   (ev_page_error),
    .ev_discard      (ev_discard),
    .plane_valid     (plane_valid),
    .plane_data      (plane_data),
    .plane_pair      (plane_pair),
    .plane_group     (plane_group),
    .plane_first     (plane_first),
    .plane_last      (plane_last),
    .plane_tag       (plane_tag),
    .plane_base      (plane_base),
    .plane_error     (plane_error),
    .read_page_start (read_page_start),
    .enc_start_ok    (enc_start_ok)
  );

  // ---------------------------------------------------------------------------
  // Encoder
  // ---------------------------------------------------------------------------

  logic [1:0]           pair_release;
  logic                 line_buffer_write_valid;
  logic                 line_buffer_write_pair;
  logic [5:0]           line_buffer_write_address;
  logic [511:0]         line_buffer_write_data;
  logic                 page_ready;
  logic                 page_ready_pair;
  logic [1:0][31:0]     pair_nonzero;
  logic [1:0][6:0]      pair_shift;
  logic [1:0][143:0]    pair_prefix;
  logic                 record_valid;
  logic [15:0]          record_tag;
  logic [5:0]           record_zeros;
  logic                 record_error;

  rcmp_encoder #(
    .LANES (LANES)
  ) u_encoder (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .plane_valid               (plane_valid),
    .plane_data                (plane_data),
    .plane_pair                (plane_pair),
    .plane_group               (plane_group),
    .plane_first               (plane_first),
    .plane_last                (plane_last),
    .plane_tag                 (plane_tag),
    .plane_base                (plane_base),
    .plane_error               (plane_error),
    .read_page_start           (read_page_start),
    .enc_start_ok              (enc_start_ok),
    .pair_release              (pair_release),
    .line_buffer_write_valid   (line_buffer_write_valid),
    .line_buffer_write_pair    (line_buffer_write_pair),
    .line_buffer_write_address (line_buffer_write_address),
    .line_buffer_write_data    (line_buffer_write_data),
    .page_ready                (page_ready),
    .page_ready_pair           (page_ready_pair),
    .pair_nonzero              (pair_nonzero),
    .pair_shift                (pair_shift),
    .pair_prefix               (pair_prefix),
    .record_valid              (record_valid),
    .record_tag                (record_tag),
    .record_zeros              (record_zeros),
    .record_error              (record_error)
  );

  // ---------------------------------------------------------------------------
  // Repacker and egress
  // ---------------------------------------------------------------------------

  logic line_accepted;
  logic page_closed;

  rcmp_repacker u_repacker (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .line_buffer_write_valid   (line_buffer_write_valid),
    .line_buffer_write_pair    (line_buffer_write_pair),
    .line_buffer_write_address (line_buffer_write_address),
    .line_buffer_write_data    (line_buffer_write_data),
    .page_ready                (page_ready),
    .page_ready_pair           (page_ready_pair),
    .pair_nonzero              (pair_nonzero),
    .pair_shift                (pair_shift),
    .pair_prefix               (pair_prefix),
    .pair_release              (pair_release),
    .egress_ready              (egress_ready),
    .egress_valid              (egress_valid),
    .egress_data               (egress_data),
    .egress_last               (egress_last),
    .line_accepted             (line_accepted),
    .page_closed               (page_closed)
  );

  // ---------------------------------------------------------------------------
  // Extent log and descriptor
  // ---------------------------------------------------------------------------

  logic        ev_desc;
  logic        ev_line_out;
  logic [5:0]  log_rec_index;
  logic [27:0] log_rec_offset;
  logic [15:0] log_rec_tag;
  logic [5:0]  log_rec_zeros;
  logic        log_rec_error;

  rcmp_extent_log u_extent_log (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_tag     (record_tag),
    .record_zeros   (record_zeros),
    .record_error   (record_error),
    .line_accepted  (line_accepted),
    .page_closed    (page_closed),
    .cfg_base       (cfg_base),
    .cfg_log_sel    (cfg_log_sel),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .ev_desc        (ev_desc),
    .ev_line_out    (ev_line_out),
    .log_rec_index  (log_rec_index),
    .log_rec_offset (log_rec_offset),
    .log_rec_tag    (log_rec_tag),
    .log_rec_zeros  (log_rec_zeros),
    .log_rec_error  (log_rec_error)
  );

  // ---------------------------------------------------------------------------
  // Register ring and mirrors
  // ---------------------------------------------------------------------------

  rcmp_ring u_ring (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .ev_page_in     (ev_page_in),
    .ev_page_error  (ev_page_error),
    .ev_discard     (ev_discard),
    .ev_desc        (ev_desc),
    .ev_line_out    (ev_line_out),
    .log_rec_index  (log_rec_index),
    .log_rec_offset (log_rec_offset),
    .log_rec_tag    (log_rec_tag),
    .log_rec_zeros  (log_rec_zeros),
    .log_rec_error  (log_rec_error),
    .cfg_received   (cfg_received),
    .cfg_base       (cfg_base),
    .cfg_log_sel    (cfg_log_sel)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement, which reconnects these ports.
  assign scan_out = '0;

endmodule
