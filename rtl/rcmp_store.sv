// ============================================================================
// rcmp_store.sv : plane store with ingest and both crossbars
// ============================================================================

module rcmp_store #(
  parameter  int LANES      = 16,
  localparam int SLICES     = 1024 / LANES,
  localparam int GROUP_BITS = $clog2(SLICES / LANES),
  localparam int PAIR_BITS  = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  ingest_valid,
  output logic                  ingest_ready,
  input  logic [511:0]          ingest_data,
  input  logic [15:0]           ingest_tag,
  input  logic [5:0]            ingest_line,
  input  logic                  cfg_received,

  output logic                  ev_page_in,
  output logic                  ev_page_error,
  output logic                  ev_discard,

  output logic                  plane_valid,
  output logic [32*LANES-1:0]   plane_data,
  output logic [PAIR_BITS-1:0]  plane_pair,
  output logic [GROUP_BITS-1:0] plane_group,
  output logic                  plane_first,
  output logic                  plane_last,
  output logic [15:0]           plane_tag,
  output logic [31:0]           plane_base,
  output logic                  plane_error,
  output logic                  read_page_start,
  input  logic                  enc_start_ok
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int SLOT_BITS  = $clog2(256 / SLICES);

  // Ingest to delta
  logic [511:0]          line_data;
  logic                  slice_valid;
  logic                  slice_phase;
  logic                  slice_first;
  logic [32*LANES-1:0]   delta_data;

  // Slice control at the delta stage
  logic                  write_valid;
  logic                  write_half;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [SLICE_BITS-1:0] write_slice;

  // Ingest state seen by the read issue
  logic                  page_open;
  logic                  page_half;
  logic [1:0]            slot_free;
  logic [1:0]            slot_release;

  // Closed pages
  logic                  close_valid;
  logic                  close_half;
  logic [SLOT_BITS-1:0]  close_slot;
  logic [15:0]           close_tag;
  logic [31:0]           close_base;
  logic                  close_error;

  // Write spine
  logic                  write_ahead_valid;
  logic                  write_ahead_half;
  logic                  bank_write_valid;
  logic                  bank_write_half;
  logic [7:0]            bank_write_address;
  logic [32*LANES-1:0]   bank_write_data;

  // Read requests and read crossbar control
  logic                  bank_read_valid;
  logic                  bank_read_half;
  logic [SLOT_BITS-1:0]  bank_read_slot;
  logic [GROUP_BITS-1:0] bank_read_group;
  logic [PAIR_BITS-1:0]  bank_read_pair;
  logic                  select_valid;
  logic                  select_half;
  logic                  spine_valid;
  logic                  rotate_valid;
  logic [PAIR_BITS-1:0]  rotate_pair;
  logic [1:0][32*LANES-1:0] bank_read_data;

  rcmp_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ingest_valid  (ingest_valid),
    .ingest_ready  (ingest_ready),
    .ingest_data   (ingest_data),
    .ingest_tag    (ingest_tag),
    .ingest_line   (ingest_line),
    .cfg_received  (cfg_received),
    .slot_release  (slot_release),
    .line_data     (line_data),
    .slice_valid   (slice_valid),
    .slice_phase   (slice_phase),
    .slice_first   (slice_first),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_slot    (write_slot),
    .write_slice   (write_slice),
    .page_open     (page_open),
    .page_half     (page_half),
    .slot_free     (slot_free),
    .close_valid   (close_valid),
    .close_half    (close_half),
    .close_slot    (close_slot),
    .close_tag     (close_tag),
    .close_base    (close_base),
    .close_error   (close_error),
    .ev_page_in    (ev_page_in),
    .ev_page_error (ev_page_error),
    .ev_discard    (ev_discard)
  );

  rcmp_delta #(
    .LANES (LANES)
  ) u_delta (
    .clk         (clk),
    .scan_en     (scan_en),
    .line_data   (line_data),
    .slice_valid (slice_valid),
    .slice_phase (slice_phase),
    .slice_first (slice_first),
    .delta_data  (delta_data)
  );

  rcmp_write_xbar #(
    .LANES (LANES)
  ) u_write_xbar (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .delta_data         (delta_data),
    .write_valid        (write_valid),
    .write_half         (write_half),
    .write_slot         (write_slot),
    .write_slice        (write_slice),
    .write_ahead_valid  (write_ahead_valid),
    .write_ahead_half   (write_ahead_half),
    .bank_write_valid   (bank_write_valid),
    .bank_write_half    (bank_write_half),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // Banks
  // Half 0 is the north row and half 1 the south row. Bank b of both halves
  // shares one write column.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_write;
    logic half_read;

    assign half_write = bank_write_valid & (bank_write_half == h[0]);
    assign half_read  = bank_read_valid & (bank_read_half == h[0]);

    for (genvar b = 0; b < LANES; b++) begin : g_bank
      rcmp_bank #(
        .LANES (LANES),
        .BANK  (b)
      ) u_bank (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .write_enable  (half_write),
        .write_address (bank_write_address),
        .write_data    (bank_write_data[b*32 +: 32]),
        .read_enable   (half_read),
        .read_slot     (bank_read_slot),
        .read_group    (bank_read_group),
        .read_pair     (bank_read_pair),
        .read_data     (bank_read_data[h][b*32 +: 32])
      );
    end
  end

  rcmp_read_xbar #(
    .LANES (LANES)
  ) u_read_xbar (
    .clk          (clk),
    .scan_en      (scan_en),
    .north_data   (bank_read_data[0]),
    .south_data   (bank_read_data[1]),
    .select_valid (select_valid),
    .select_half  (select_half),
    .spine_valid  (spine_valid),
    .rotate_valid (rotate_valid),
    .rotate_pair  (rotate_pair),
    .plane_data   (plane_data)
  );

  rcmp_store_ctrl #(
    .LANES (LANES)
  ) u_store_ctrl (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .close_valid       (close_valid),
    .close_half        (close_half),
    .close_slot        (close_slot),
    .close_tag         (close_tag),
    .close_base        (close_base),
    .close_error       (close_error),
    .page_open         (page_open),
    .page_half         (page_half),
    .slot_free         (slot_free),
    .write_valid       (write_valid),
    .write_half        (write_half),
    .write_ahead_valid (write_ahead_valid),
    .write_ahead_half  (write_ahead_half),
    .slot_release      (slot_release),
    .bank_read_valid   (bank_read_valid),
    .bank_read_half    (bank_read_half),
    .bank_read_slot    (bank_read_slot),
    .bank_read_group   (bank_read_group),
    .bank_read_pair    (bank_read_pair),
    .select_valid      (select_valid),
    .select_half       (select_half),
    .spine_valid       (spine_valid),
    .rotate_valid      (rotate_valid),
    .rotate_pair       (rotate_pair),
    .enc_start_ok      (enc_start_ok),
    .read_page_start   (read_page_start),
    .plane_valid       (plane_valid),
    .plane_pair        (plane_pair),
    .plane_group       (plane_group),
    .plane_first       (plane_first),
    .plane_last        (plane_last),
    .plane_tag         (plane_tag),
    .plane_base        (plane_base),
    .plane_error       (plane_error)
  );

endmodule
