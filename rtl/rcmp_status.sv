// ============================================================================
// rcmp_status.sv : status counters, sticky bits and status bundle
// ============================================================================

module rcmp_status (
  input  logic         clk,
  input  logic         rst,
  input  logic         ev_page_in,
  input  logic         ev_page_error,
  input  logic         ev_discard,
  input  logic         ev_desc,
  input  logic         ev_line_out,
  input  logic         ingest_open,
  input  logic [5:0]   log_rec_index,
  input  logic [27:0]  log_rec_offset,
  input  logic [15:0]  log_rec_tag,
  input  logic [5:0]   log_rec_zeros,
  input  logic         log_rec_error,
  output logic [171:0] status
);

  logic        page_in;
  logic        page_error;
  logic        discard_event;
  logic        desc;
  logic        line_out;
  logic [31:0] pages_in;
  logic [31:0] pages_out;
  logic [31:0] lines_out;
  logic [15:0] discards;
  logic        line_error;
  logic        discard;

  // event registers
  // The pulses come from units spread over the die, so each gets a full
  // cycle of wire before the counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      page_in       <= 1'b0;
      page_error    <= 1'b0;
      discard_event <= 1'b0;
      desc          <= 1'b0;
      line_out      <= 1'b0;
    end else begin
      page_in       <= ev_page_in;
      page_error    <= ev_page_error;
      discard_event <= ev_discard;
      desc          <= ev_desc;
      line_out      <= ev_line_out;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      pages_in <= '0;
    end else if (page_in) begin
      pages_in <= pages_in + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pages_out <= '0;
    end else if (desc) begin
      pages_out <= pages_out + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_out <= '0;
    end else if (line_out) begin
      lines_out <= lines_out + 32'd1;
    end
  end

  // The discard count is kept in two bytes, the upper one stepping on a
  // registered flag that the lower byte is all ones, to keep the carry
  // chain short.
  logic [7:0] discards_low;
  logic [7:0] discards_high;
  logic       discards_low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      discards_low      <= '0;
      discards_high     <= '0;
      discards_low_full <= 1'b0;
    end else if (discard_event) begin
      discards_low      <= discards_low + 8'd1;
      discards_low_full <= discards_low == 8'hFE;
      if (discards_low_full) begin
        discards_high <= discards_high + 8'd1;
      end
    end
  end

  assign discards = {discards_high, discards_low};

  // sticky bits
  always_ff @(posedge clk) begin
    if (rst) begin
      line_error <= 1'b0;
    end else if (page_error) begin
      line_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
    end else if (discard_event) begin
      discard <= 1'b1;
    end
  end

  // status bundle
  // The ring node unpacks the same layout.
  assign status = {
    log_rec_error,
    log_rec_zeros,
    log_rec_tag,
    log_rec_offset,
    log_rec_index,
    discards,
    lines_out,
    pages_out,
    pages_in,
    discard,
    line_error,
    ingest_open
  };

endmodule
