// ============================================================================
// rcmp_ring_formal.sv : ring unit with pin resets for the proof
// ============================================================================

module rcmp_ring_formal #(
  parameter int RESET_EDGES = 3
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  input  logic        ev_page_in,
  input  logic        ev_page_error,
  input  logic        ev_discard,
  input  logic        ev_desc,
  input  logic        ev_line_out,
  input  logic [5:0]  log_rec_index,
  input  logic [27:0] log_rec_offset,
  input  logic [15:0] log_rec_tag,
  input  logic [5:0]  log_rec_zeros,
  input  logic        log_rec_error
);

  logic        rst;
  logic        ring_rst;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [15:0] ring_out_data;
  logic        cfg_received;
  logic [27:0] cfg_base;
  logic [5:0]  cfg_log_sel;

  // design under proof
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

  // pin history on the global clock
  // A clock that is high in the first step is not counted as a rising edge
  // there, so that no reset is credited with an edge it may not have had.
  logic       clk_before                = 1'b1;
  logic       ring_clk_before           = 1'b1;
  logic       rst_n_before              = 1'b0;
  logic       ring_rst_n_before         = 1'b0;
  logic [3:0] main_reset_clk_edges      = 4'd0;
  logic [3:0] main_reset_ring_clk_edges = 4'd0;
  logic [3:0] ring_reset_clk_edges      = 4'd0;
  logic [3:0] ring_reset_ring_clk_edges = 4'd0;
  logic       clk_rise;
  logic       ring_clk_rise;

  assign clk_rise      = clk & ~clk_before;
  assign ring_clk_rise = ring_clk & ~ring_clk_before;

  always @($global_clock) begin
    clk_before        <= clk;
    ring_clk_before   <= ring_clk;
    rst_n_before      <= rst_n;
    ring_rst_n_before <= ring_rst_n;
  end

  // edges of both clocks while each pin reset is low
  always @($global_clock) begin
    if (rst_n) begin
      main_reset_clk_edges      <= 4'd0;
      main_reset_ring_clk_edges <= 4'd0;
    end else begin
      if (clk_rise && main_reset_clk_edges != 4'hF) begin
        main_reset_clk_edges <= main_reset_clk_edges + 4'd1;
      end
      if (ring_clk_rise && main_reset_ring_clk_edges != 4'hF) begin
        main_reset_ring_clk_edges <= main_reset_ring_clk_edges + 4'd1;
      end
    end
  end

  always @($global_clock) begin
    if (ring_rst_n) begin
      ring_reset_clk_edges      <= 4'd0;
      ring_reset_ring_clk_edges <= 4'd0;
    end else begin
      if (clk_rise && ring_reset_clk_edges != 4'hF) begin
        ring_reset_clk_edges <= ring_reset_clk_edges + 4'd1;
      end
      if (ring_clk_rise && ring_reset_ring_clk_edges != 4'hF) begin
        ring_reset_ring_clk_edges <= ring_reset_ring_clk_edges + 4'd1;
      end
    end
  end

  // both resets asserted at power-up
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
      assume (!ring_rst_n);
    end
  end

  // every pin reset spans RESET_EDGES rising edges of both clocks
  // Either pin may change in any step, between clock edges too, and the
  // clocks keep no ratio.
  always @* begin
    if (!$initstate && rst_n && !rst_n_before) begin
      assume (main_reset_clk_edges >= RESET_EDGES);
      assume (main_reset_ring_clk_edges >= RESET_EDGES);
    end
    if (!$initstate && ring_rst_n && !ring_rst_n_before) begin
      assume (ring_reset_clk_edges >= RESET_EDGES);
      assume (ring_reset_ring_clk_edges >= RESET_EDGES);
    end
  end

endmodule
