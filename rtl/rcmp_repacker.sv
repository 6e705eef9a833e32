// ============================================================================
// rcmp_repacker.sv : line buffers, funnel shift, egress FIFO and port
// ============================================================================

module rcmp_repacker #(
  parameter int FIFO_DEPTH    = 12,
  parameter int READ_DEADLINE = 9
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              line_buffer_write_valid,
  input  logic              line_buffer_write_pair,
  input  logic [5:0]        line_buffer_write_address,
  input  logic [511:0]      line_buffer_write_data,

  input  logic              page_ready,
  input  logic              page_ready_pair,
  input  logic [1:0][31:0]  pair_nonzero,
  input  logic [1:0][6:0]   pair_shift,
  input  logic [1:0][143:0] pair_prefix,
  output logic [1:0]        pair_release,

  input  logic              egress_ready,
  output logic              egress_valid,
  output logic [511:0]      egress_data,
  output logic              egress_last,

  output logic              line_accepted,
  output logic              page_closed
);

  localparam int INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1) + 1;

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int index = 0; index < 4; index++) begin
      pairs[index] = 2'(bits[2*index]) + 2'(bits[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      quads[index] = 3'(pairs[2*index]) + 3'(pairs[2*index+1]);
    end
    return 4'(quads[0]) + 4'(quads[1]);
  endfunction

  // ==========================================================================
  // FIFO credit
  // ==========================================================================

  logic [INDEX_BITS-1:0] write_index;
  logic                  write_wrap;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_wrap;
  logic                  fifo_nonempty;
  logic                  pop_toggle;
  logic                  pop_seen;
  logic                  popped;
  logic                  popped_previous;
  logic [COUNT_BITS-1:0] committed;
  logic                  stage1_valid;
  logic                  read_valid;
  logic                  stage1_first;
  logic                  stage1_tail;
  logic                  stage2_valid;
  logic                  stage2_first;
  logic                  committed_below;
  logic                  committed_within;
  logic                  credit;

  assign fifo_nonempty = (write_index != read_index) | (write_wrap != read_wrap);
  assign popped        = pop_toggle ^ pop_seen;

  // committed counts the lines decided and not yet moved to the output
  // register, except a move in the edge that started this cycle, which
  // popped shows. The compares are made a cycle early for each step the
  // count can take, so credit is a mux of flops.
  assign credit = popped ? committed_within : committed_below;

  // ==========================================================================
  // Read decision
  // ==========================================================================

  logic        active_pair;
  logic        read_pair;
  logic        current_valid;
  logic        current_half;
  logic [31:0] current_mask;
  logic [5:0]  reads_owed;
  logic [1:0]  pair_waiting;

  logic        page_available;
  logic        starting;
  logic [31:0] mask_now;
  logic        half_now;
  logic        decide;
  logic        decide_read;
  logic        decide_tail;
  logic [31:0] plane_above;
  logic [31:0] top_plane;
  logic [4:0]  top_index;
  logic [1:0][3:0][4:0] pair_part;
  logic [4:0]  planes_less_one;
  logic        reload;
  logic        just_started;

  assign page_available = pair_waiting[active_pair] | (page_ready & (page_ready_pair == active_pair));
  assign starting       = ~current_valid & page_available;
  assign mask_now       = current_valid ? current_mask : pair_nonzero[active_pair];
  assign half_now       = current_valid & current_half;
  assign decide         = (current_valid | starting) & credit;
  assign decide_read    = decide & (|mask_now);
  assign decide_tail    = decide & ~(|mask_now);

  // Highest remaining nonzero plane
  always_comb begin
    plane_above[31] = 1'b0;
    for (int plane = 0; plane < 31; plane++) begin
      plane_above[plane] = |(mask_now >> (plane + 1));
    end
    top_plane = mask_now & ~plane_above;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      top_index[bit_index] = 1'b0;
      for (int plane = 0; plane < 32; plane++) begin
        if (plane[bit_index]) begin
          top_index[bit_index] = top_index[bit_index] | top_plane[plane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_pair   <= 1'b0;
      current_valid <= 1'b0;
      pair_waiting  <= 2'b00;
    end else begin
      if (decide_read) begin
        current_valid <= 1'b1;
      end else if (decide_tail) begin
        current_valid <= 1'b0;
        active_pair   <= ~active_pair;
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (decide_tail && active_pair == pair[0]) begin
          pair_waiting[pair] <= 1'b0;
        end else if (page_ready && page_ready_pair == pair[0]) begin
          pair_waiting[pair] <= 1'b1;
        end
      end
    end
  end

  // The first read of a page is always half 0, so the mask is cleared only
  // from the registered mask and the start path stays a plain load.
  logic [31:0] current_above;
  logic [31:0] current_top;

  always_comb begin
    current_above[31] = 1'b0;
    for (int plane = 0; plane < 31; plane++) begin
      current_above[plane] = |(current_mask >> (plane + 1));
    end
    current_top = current_mask & ~current_above;
  end

  // Mask and half are don't-care after a tail decision
  always_ff @(posedge clk) begin
    if (decide) begin
      current_half <= ~half_now;
    end
    if (decide && starting) begin
      current_mask <= pair_nonzero[active_pair];
    end else if (decide && current_half) begin
      current_mask <= current_mask & ~current_top;
    end
  end

  // Reads of the current page not yet sent to the macros: the decision
  // registered in read_valid is still counted. Loaded in the cycle after the
  // page starts with 2P - 1 for P nonzero planes, {P - 1, 1}. P is counted
  // in parts of eight planes, the top part less one, and the parts are
  // summed modulo 32 at the load, since the masks settle only a cycle
  // before it.
  assign planes_less_one = (pair_part[read_pair][0] + pair_part[read_pair][1]) + (pair_part[read_pair][2] + pair_part[read_pair][3]);

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int part = 0; part < 3; part++) begin
        pair_part[pair][part] <= 5'(count_eight(pair_nonzero[pair][8*part +: 8]));
      end
      pair_part[pair][3] <= 5'(count_eight(pair_nonzero[pair][31:24])) - 5'd1;
    end
    if (reload) begin
      reads_owed <= {planes_less_one, 1'b1};
    end else if (read_valid) begin
      reads_owed <= reads_owed - 6'd1;
    end
  end

  // ==========================================================================
  // Credit count and pair release
  // ==========================================================================

  logic [6:0] owed;
  logic       owed_below;
  logic       owed_within;
  logic       owed_beyond;
  logic       owed_fits;
  logic       deadline_met;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed        <= '0;
      committed_below  <= 1'b1;
      committed_within <= 1'b1;
      pop_seen         <= 1'b0;
      popped_previous  <= 1'b0;
    end else begin
      pop_seen        <= pop_toggle;
      popped_previous <= popped;
      if (decide && !popped) begin
        committed        <= committed + COUNT_BITS'(1);
        committed_below  <= committed < COUNT_BITS'(FIFO_DEPTH - 1);
        committed_within <= committed < COUNT_BITS'(FIFO_DEPTH);
      end else if (!decide && popped) begin
        committed        <= committed - COUNT_BITS'(1);
        committed_below  <= committed < COUNT_BITS'(FIFO_DEPTH + 1);
        committed_within <= committed < COUNT_BITS'(FIFO_DEPTH + 2);
      end else begin
        committed_below  <= committed < COUNT_BITS'(FIFO_DEPTH);
        committed_within <= committed < COUNT_BITS'(FIFO_DEPTH + 1);
      end
    end
  end

  // owed is the reads left to decide plus committed lines, as of the
  // previous cycle. A read decision moves one from the first to the second,
  // so only pops change the sum while a page is being read, and its compares
  // can be registered. They are not valid in the first two cycles of a page.
  assign owed   = 7'(reads_owed) - 7'(read_valid) + 7'(committed);
  assign reload = stage1_valid & stage1_first & ~stage1_tail;
  assign just_started  = reload | (stage2_valid & stage2_first);

  always_ff @(posedge clk) begin
    owed_below  <= owed < 7'(FIFO_DEPTH);
    owed_within <= owed < 7'(FIFO_DEPTH + 1);
    owed_beyond <= owed < 7'(FIFO_DEPTH + 2);
  end

  assign deadline_met = reads_owed <= (read_valid ? 6'(READ_DEADLINE + 1) : 6'(READ_DEADLINE));

  always_comb begin
    case ({popped_previous, popped})
      2'b00:   owed_fits = owed_below;
      2'b11:   owed_fits = owed_beyond;
      default: owed_fits = owed_within;
    endcase
  end

  // A pair may take a new page once the page still in it cannot be held up
  // by egress: its remaining reads and its tail line fit in the credit left,
  // and the reads finish before the first write of a page issued now can
  // reach the pair. The tail counts because the next page of the pair
  // replaces the prefix and the waiting flag.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_release[pair] = ~pair_waiting[pair]
                         | (current_valid
                            & (active_pair == pair[0])
                            & ~just_started
                            & deadline_met
                            & owed_fits);
    end
  end

  // ==========================================================================
  // Stage 1: line-buffer read
  // ==========================================================================

  logic [1:0][5:0] read_address;
  logic            stage1_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      stage1_valid <= decide;
      read_valid   <= decide_read;
    end
    read_pair       <= active_pair;
    read_address[0] <= {top_index[4:1], half_now, top_index[0]};
    read_address[1] <= {top_index[4:1], half_now, ~top_index[0]};
    stage1_tail     <= decide_tail;
    stage1_first    <= starting;
    stage1_swap     <= top_index[0];
  end

  // Buffer 2 * pair + macro. Quarter q of plane j sits in macro (j + q) mod 2
  // at address 4 * (j div 2) + q, so one half of a plane is one read of
  // both macros of the pair.
  logic [3:0][255:0] buffer_read_data;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_line_buffer
    logic write_here;
    logic read_here;

    assign write_here = line_buffer_write_valid & (line_buffer_write_pair == 1'(buffer / 2));

    // The read term is a flop of its own, equal to read_valid with the pair
    // compare, so the macro clock gate's enable is one AND-OR of flops.
    always_ff @(posedge clk) begin
      if (rst) begin
        read_here <= 1'b0;
      end else begin
        read_here <= decide_read & (active_pair == 1'(buffer / 2));
      end
    end

    rcmp_sram_64x256 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (write_here | read_here),
      .write       (write_here),
      .address     (write_here ? line_buffer_write_address : read_address[buffer%2]),
      .write_data  (line_buffer_write_data[(buffer%2)*256 +: 256]),
      .read_data   (buffer_read_data[buffer])
    );
  end

  // ==========================================================================
  // Stage 2: read data into the funnel register
  // ==========================================================================

  // Each 16-bit part of the funnel register has its own one-hot source
  // select, so no select net drives more than 16 mux inputs. Bits below 256
  // come from buffer {pair, swap} and the others from buffer {pair, ~swap},
  // at the same place within the macro word.
  localparam int SOURCE_WIDTH = 16;
  localparam int SOURCE_PARTS = 512 / SOURCE_WIDTH;

  logic                         stage2_tail;
  logic                         stage2_pair;
  logic [SOURCE_PARTS-1:0][3:0] stage2_source;
  logic [511:0]                 half_next;
  logic [511:0]                 half_data;
  logic                         half_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_tail  <= stage1_tail;
    stage2_first <= stage1_first;
    stage2_pair  <= read_pair;
    for (int part = 0; part < SOURCE_PARTS; part++) begin
      for (int buffer = 0; buffer < 4; buffer++) begin
        stage2_source[part][buffer] <= {read_pair, stage1_swap ^ 1'(part / (SOURCE_PARTS / 2))} == 2'(buffer);
      end
    end
  end

  always_comb begin
    for (int part = 0; part < SOURCE_PARTS; part++) begin
      half_next[part*SOURCE_WIDTH +: SOURCE_WIDTH] = '0;
      for (int buffer = 0; buffer < 4; buffer++) begin
        half_next[part*SOURCE_WIDTH +: SOURCE_WIDTH] = half_next[part*SOURCE_WIDTH +: SOURCE_WIDTH]
          | (buffer_read_data[buffer][(part%(SOURCE_PARTS/2))*SOURCE_WIDTH +: SOURCE_WIDTH] & {SOURCE_WIDTH{stage2_source[part][buffer]}});
      end
    end
  end

  rcmp_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (stage2_valid & ~stage2_tail),
    .test_enable (scan_en),
    .clk_gated   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= half_next;
  end

  // ==========================================================================
  // Stage 3: funnel shift by S and FIFO write
  // ==========================================================================

  // The shift amount, tail flag and carry source are copied for each 64-bit
  // slice of the funnel, for the same reason as the stage 2 selects.
  localparam int SLICES        = 8;
  localparam int FUNNEL_WIDTH  = 656;
  localparam int FUNNEL_SLICES = (FUNNEL_WIDTH + 63) / 64;
  localparam int CARRY_SLICES  = (144 + 63) / 64;

  logic                          stage3_valid;
  logic                          stage3_tail;
  logic [FUNNEL_SLICES-1:0][6:0] stage3_shift;
  logic [SLICES-1:0]             stage3_keep;
  logic [CARRY_SLICES-1:0][2:0]  stage3_carry_source;
  logic [FUNNEL_WIDTH-1:0]       funnel;
  logic [143:0]                  carry;
  logic [143:0]                  carry_in;
  logic [511:0]                  line;
  logic                          carry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_tail <= stage2_tail;
    for (int slice = 0; slice < FUNNEL_SLICES; slice++) begin
      stage3_shift[slice] <= pair_shift[stage2_pair];
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      stage3_keep[slice] <= ~stage2_tail;
    end
    for (int slice = 0; slice < CARRY_SLICES; slice++) begin
      stage3_carry_source[slice][0] <= stage2_first & ~stage2_pair;
      stage3_carry_source[slice][1] <= stage2_first & stage2_pair;
      stage3_carry_source[slice][2] <= ~stage2_first;
    end
  end

  // S is 38 plus the shift amount. The bits pushed past bit 511 are the
  // start of the next line. The encoder's shift amount and prefix settle two
  // and three cycles after page_ready, just in time for a first decision
  // taken in the page_ready cycle to reach stages 2 and 3. Positions are
  // visited downward, so each one reads the previous level.
  always_comb begin
    funnel = FUNNEL_WIDTH'(half_data) << 38;
    for (int level = 0; level < 7; level++) begin
      for (int position = FUNNEL_WIDTH - 1; position >= 0; position--) begin
        if (stage3_shift[position/64][level]) begin
          funnel[position] = (position >= (1 << level)) ? funnel[position-(1<<level)] : 1'b0;
        end
      end
    end
  end

  // The first line of a page takes the prefix of its pair, later lines the
  // bits carried from the line before.
  always_comb begin
    for (int index = 0; index < 144; index++) begin
      carry_in[index] = (pair_prefix[0][index] & stage3_carry_source[index/64][0])
                      | (pair_prefix[1][index] & stage3_carry_source[index/64][1])
                      | (carry[index] & stage3_carry_source[index/64][2]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      line[slice*64 +: 64] = funnel[slice*64 +: 64] & {64{stage3_keep[slice]}};
    end
    line[143:0] = line[143:0] | carry_in;
  end

  rcmp_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (stage3_valid & ~stage3_tail),
    .test_enable (scan_en),
    .clk_gated   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= funnel[655:512];
  end

  // ==========================================================================
  // Egress FIFO
  // ==========================================================================

  logic [FIFO_DEPTH-1:0][511:0] fifo_data;
  logic [FIFO_DEPTH-1:0]        fifo_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      write_wrap  <= 1'b0;
    end else if (stage3_valid) begin
      if (write_index == INDEX_BITS'(FIFO_DEPTH - 1)) begin
        write_index <= '0;
        write_wrap  <= ~write_wrap;
      end else begin
        write_index <= write_index + INDEX_BITS'(1);
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clk;

    rcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage3_valid & (write_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    logic [511:0] data;
    logic         last;

    always_ff @(posedge entry_clk) begin
      data <= line;
      last <= stage3_tail;
    end

    assign fifo_data[entry] = data;
    assign fifo_last[entry] = last;
  end

  // ==========================================================================
  // FIFO read and egress head
  // ==========================================================================

  // Two head entries hold the next lines ahead of the output register, so
  // the FIFO read pointer advances on the main clock and only the output
  // register sits behind egress_ready. read_select is a one-hot copy of
  // read_index for each 16-bit part of the read mux.
  localparam int READ_WIDTH = 16;
  localparam int READ_PARTS = 512 / READ_WIDTH;

  logic [READ_PARTS-1:0][FIFO_DEPTH-1:0] read_select;
  logic [511:0]                          read_data;
  logic                                  read_last;
  logic                                  read_clk;
  logic [1:0]                            head_valid;
  logic [1:0][511:0]                     head_data;
  logic [1:0]                            head_last;
  logic [1:0]                            head_free;
  logic                                  fill_slot;
  logic                                  drain_slot;
  logic                                  fill;
  logic                                  taken;
  logic                                  take_toggle;
  logic                                  take_seen;

  always_comb begin
    for (int part = 0; part < READ_PARTS; part++) begin
      read_data[part*READ_WIDTH +: READ_WIDTH] = '0;
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        read_data[part*READ_WIDTH +: READ_WIDTH] = read_data[part*READ_WIDTH +: READ_WIDTH]
          | (fifo_data[entry][part*READ_WIDTH +: READ_WIDTH] & {READ_WIDTH{read_select[part][entry]}});
      end
    end
  end

  assign read_last = |(fifo_last & read_select[0]);

  // The output register took the head entry at drain_slot on the last edge.
  // That entry is free now, although its valid bit clears only on this edge.
  assign taken = take_toggle ^ take_seen;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      head_free[slot] = ~head_valid[slot] | (taken & (drain_slot == 1'(slot)));
    end
  end

  assign fill = fifo_nonempty & head_free[fill_slot];

  // Read pointer
  rcmp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fill | rst),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_index <= '0;
      read_wrap  <= 1'b0;
      pop_toggle <= 1'b0;
      for (int part = 0; part < READ_PARTS; part++) begin
        read_select[part] <= FIFO_DEPTH'(1);
      end
    end else begin
      pop_toggle <= ~pop_toggle;
      if (read_index == INDEX_BITS'(FIFO_DEPTH - 1)) begin
        read_index <= '0;
        read_wrap  <= ~read_wrap;
      end else begin
        read_index <= read_index + INDEX_BITS'(1);
      end
      for (int part = 0; part < READ_PARTS; part++) begin
        read_select[part] <= {read_select[part][FIFO_DEPTH-2:0], read_select[part][FIFO_DEPTH-1]};
      end
    end
  end

  // Head entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_head
    logic head_clk;

    rcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill & (fill_slot == 1'(slot))),
      .test_enable (scan_en),
      .clk_gated   (head_clk)
    );

    logic [511:0] data;
    logic         last;

    always_ff @(posedge head_clk) begin
      data <= read_data;
      last <= read_last;
    end

    assign head_data[slot] = data;
    assign head_last[slot] = last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      fill_slot  <= 1'b0;
      drain_slot <= 1'b0;
      take_seen  <= 1'b0;
    end else begin
      take_seen <= take_toggle;
      if (taken) begin
        drain_slot <= ~drain_slot;
      end
      if (fill) begin
        fill_slot <= ~fill_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (fill && fill_slot == 1'(slot)) begin
          head_valid[slot] <= 1'b1;
        end else if (taken && drain_slot == 1'(slot)) begin
          head_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Egress output register
  // ==========================================================================

  // The ports are driven by their flops alone. output_valid and output_last
  // are internal copies for the logic behind the port.
  logic output_clk;
  logic output_valid;
  logic output_last;
  logic take_slot;
  logic head_ready;
  logic accept_toggle;
  logic close_toggle;

  // take_slot was never taken on the edge before, so its valid bit is
  // current here.
  assign head_ready = head_valid[take_slot];

  // egress_ready arrives late, so it drives only this gate's enable. Empty
  // and reset come from flops on the test enable, so the register also loads
  // while egress_ready is low.
  rcmp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (egress_ready),
    .test_enable (scan_en | ~output_valid | rst),
    .clk_gated   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      egress_valid  <= 1'b0;
      egress_last   <= 1'b0;
      output_valid  <= 1'b0;
      output_last   <= 1'b0;
      take_slot     <= 1'b0;
      take_toggle   <= 1'b0;
      accept_toggle <= 1'b0;
      close_toggle  <= 1'b0;
    end else begin
      egress_valid  <= head_ready;
      egress_last   <= head_ready & head_last[take_slot];
      output_valid  <= head_ready;
      output_last   <= head_ready & head_last[take_slot];
      accept_toggle <= accept_toggle ^ output_valid;
      close_toggle  <= close_toggle ^ output_last;
      if (head_ready) begin
        take_slot   <= ~take_slot;
        take_toggle <= ~take_toggle;
      end
    end
    egress_data <= head_data[take_slot];
  end

  // ==========================================================================
  // Registered acceptance
  // ==========================================================================

  // The gated clock runs with egress_valid high only on acceptance, so each
  // toggle flips once per accepted line (or last line).
  logic accept_seen;
  logic close_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_seen   <= 1'b0;
      close_seen    <= 1'b0;
      line_accepted <= 1'b0;
      page_closed   <= 1'b0;
    end else begin
      accept_seen   <= accept_toggle;
      close_seen    <= close_toggle;
      line_accepted <= accept_toggle ^ accept_seen;
      page_closed   <= close_toggle ^ close_seen;
    end
  end

endmodule
