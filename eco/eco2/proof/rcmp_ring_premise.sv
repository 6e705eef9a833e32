// ============================================================================
// rcmp_ring_premise.sv : first clear transfer no later than configuration
// ============================================================================

module rcmp_ring_premise (
  input logic clk,
  input logic rst,
  input logic ev_page_error,
  input logic ev_discard,
  input logic ingest_open,
  input logic clear_taken,
  input logic clear_armed,
  input logic page_error,
  input logic discard_event
);

  logic main_reset_seen = 1'b0;

  // The state before the first main reset is arbitrary, so nothing is
  // assumed or checked until that reset has acted.
  always_ff @(posedge clk) begin
    if (rst) begin
      main_reset_seen <= 1'b1;
    end
  end

  // no flag event before the first configuration
  always @* begin
    if (main_reset_seen && !ingest_open) begin
      assume (!ev_page_error);
      assume (!ev_discard);
    end
  end

  // first clear transfer no later than the first configuration transfer
  always @* begin
    if (main_reset_seen && ingest_open) begin
      assert (clear_armed || clear_taken);
    end
  end

  // no flag event counted before the first clear transfer
  // Both counts of each flag therefore still hold their reset values when
  // that transfer is taken, and a count that it carries can change neither.
  always @* begin
    if (main_reset_seen && (page_error || discard_event)) begin
      assert (clear_armed);
    end
  end

  // reachable cases
  always @* begin
    cover (main_reset_seen && clear_taken && !clear_armed);
    cover (main_reset_seen && ingest_open && !clear_armed);
    cover (main_reset_seen && page_error);
  end

endmodule

bind rcmp_status rcmp_ring_premise u_premise (
  .clk           (clk),
  .rst           (rst),
  .ev_page_error (ev_page_error),
  .ev_discard    (ev_discard),
  .ingest_open   (ingest_open),
  .clear_taken   (clear_taken),
  .clear_armed   (clear_armed),
  .page_error    (page_error),
  .discard_event (discard_event)
);
