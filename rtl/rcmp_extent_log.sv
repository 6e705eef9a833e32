// ============================================================================
// rcmp_extent_log.sv : page records, descriptors and line offsets
// ============================================================================

module rcmp_extent_log (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [15:0] record_tag,
  input  logic [5:0]  record_zeros,
  input  logic        record_error,

  input  logic        line_accepted,
  input  logic        page_closed,

  input  logic [27:0] cfg_base,
  input  logic [5:0]  cfg_log_sel,

  output logic        desc_valid,
  output logic [63:0] desc_data,
  output logic        ev_desc,
  output logic        ev_line_out,

  output logic [5:0]  log_rec_index,
  output logic [27:0] log_rec_offset,
  output logic [15:0] log_rec_tag,
  output logic [5:0]  log_rec_zeros,
  output logic        log_rec_error
);

  function automatic logic [6:0] page_lines(input logic [5:0] zeros);
    return 7'd65 - {zeros, 1'b0};
  endfunction

  // ==========================================================================
  // Record formation and holding register
  // ==========================================================================

  logic [5:0]  record_index;
  logic [27:0] line_total;
  logic [27:0] next_offset;
  logic        held_valid;
  logic [5:0]  held_index;
  logic [27:0] held_offset;
  logic [15:0] held_tag;
  logic [5:0]  held_zeros;
  logic        held_error;
  logic        held_clk;

  logic [5:0]  close_index;
  logic        close_now;
  logic        write_now;
  logic        ring_now;
  logic        bypass_now;

  // Close reads come first. The held record is written in the first cycle
  // without one, well before the next record, which is a page later.
  assign close_now  = page_closed;
  assign write_now  = ~close_now & held_valid;
  assign ring_now   = ~close_now & ~held_valid;
  assign bypass_now = close_now & held_valid & (held_index == close_index);

  // Records are a page apart, so the line total is summed in four 7-bit
  // parts whose carries move up one part a cycle, and the offset of the next
  // record is summed ahead of it. Both settle within six cycles.
  logic [6:0]      count_lines;
  logic [3:0][6:0] total_part;
  logic [3:1]      total_carry;

  assign line_total = total_part;

  always_ff @(posedge clk) begin
    next_offset <= cfg_base + line_total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_index <= '0;
      count_lines  <= '0;
      total_part   <= '0;
      total_carry  <= '0;
      held_valid   <= 1'b0;
      close_index  <= '0;
    end else begin
      count_lines                     <= record_valid ? page_lines(record_zeros) : 7'd0;
      {total_carry[1], total_part[0]} <= {1'b0, total_part[0]} + {1'b0, count_lines};
      {total_carry[2], total_part[1]} <= {1'b0, total_part[1]} + 8'(total_carry[1]);
      {total_carry[3], total_part[2]} <= {1'b0, total_part[2]} + 8'(total_carry[2]);
      total_part[3]                   <= total_part[3] + 7'(total_carry[3]);
      if (record_valid) begin
        record_index <= record_index + 6'd1;
        held_valid   <= 1'b1;
      end else if (write_now) begin
        held_valid <= 1'b0;
      end
      if (close_now) begin
        close_index <= close_index + 6'd1;
      end
    end
  end

  rcmp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .clk_gated   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index  <= record_index;
    held_offset <= next_offset;
    held_tag    <= record_tag;
    held_zeros  <= record_zeros;
    held_error  <= record_error;
  end

  // ==========================================================================
  // Macro request
  // ==========================================================================

  logic [5:0]  address_next;
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [27:0] memory_offset;
  logic [27:0] memory_info;
  logic [27:0] read_offset;
  // verilator lint_off UNUSEDSIGNAL
  // Bits 27:23 of the info macro are spare, written as zero.
  logic [27:0] read_info;
  // verilator lint_on UNUSEDSIGNAL
  logic        memory_clk;
  logic        access_ring;
  logic        ring_repeat;

  always_comb begin
    if (close_now) begin
      address_next = close_index;
    end else if (write_now) begin
      address_next = held_index;
    end else begin
      address_next = cfg_log_sel;
    end
  end

  // A ring read of the index read by the ring in the cycle before is not
  // sent to the macros, whose outputs still hold that record. Their clocks
  // then stop while the selection stands.
  assign ring_repeat = ring_now & access_ring & (cfg_log_sel == memory_address);

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= ~ring_repeat;
      memory_write  <= write_now;
    end
    memory_address <= address_next;
  end

  rcmp_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .clk_gated   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_offset <= held_offset;
    memory_info   <= {5'd0, held_error, held_zeros, held_tag};
  end

  rcmp_sram_64x28 u_offset_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (memory_enable),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  (memory_offset),
    .read_data   (read_offset)
  );

  rcmp_sram_64x28 u_info_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (memory_enable),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  (memory_info),
    .read_data   (read_info)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic        access_close;
  logic        access_bypass;
  logic        result_close;
  logic        result_ring;
  logic        result_bypass;
  logic [5:0]  result_index;
  logic [27:0] bypass_offset;
  logic [22:0] bypass_info;
  logic        bypass_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_close <= 1'b0;
      access_ring  <= 1'b0;
      result_close <= 1'b0;
      result_ring  <= 1'b0;
    end else begin
      access_close <= close_now;
      access_ring  <= ring_now;
      result_close <= access_close;
      result_ring  <= access_ring;
    end
    access_bypass <= bypass_now;
    result_bypass <= access_bypass;
    result_index  <= memory_address;
  end

  // A record still waiting to be written is taken from the holding register.
  rcmp_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_now),
    .test_enable (scan_en),
    .clk_gated   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_offset <= held_offset;
    bypass_info   <= {held_error, held_zeros, held_tag};
  end

  // ==========================================================================
  // Descriptor and ring record
  // ==========================================================================

  logic [27:0] close_offset;
  logic [22:0] close_info;
  logic        descriptor_clk;
  logic        log_clk;

  assign close_offset = result_bypass ? bypass_offset : read_offset;
  assign close_info   = result_bypass ? bypass_info : read_info[22:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid  <= 1'b0;
      ev_desc     <= 1'b0;
      ev_line_out <= 1'b0;
    end else begin
      desc_valid  <= result_close;
      ev_desc     <= result_close;
      ev_line_out <= line_accepted;
    end
  end

  rcmp_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (result_close | rst),
    .test_enable (scan_en),
    .clk_gated   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      desc_data <= '0;
    end else begin
      desc_data <= {close_info[22], result_index, close_info[21:16], page_lines(close_info[21:16]), close_offset, close_info[15:0]};
    end
  end

  rcmp_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (result_ring | rst),
    .test_enable (scan_en),
    .clk_gated   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (rst) begin
      log_rec_index  <= '0;
      log_rec_offset <= '0;
      log_rec_tag    <= '0;
      log_rec_zeros  <= '0;
      log_rec_error  <= 1'b0;
    end else begin
      log_rec_index  <= result_index;
      log_rec_offset <= read_offset;
      log_rec_tag    <= read_info[15:0];
      log_rec_zeros  <= read_info[21:16];
      log_rec_error  <= read_info[22];
    end
  end

endmodule
