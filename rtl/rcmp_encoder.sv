// ============================================================================
// rcmp_encoder.sv : plane XOR, zero planes, header, line-buffer writes
// ============================================================================

module rcmp_encoder #(
  parameter int LANES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  plane_valid,
  input  logic [32*LANES-1:0]                   plane_data,
  input  logic [$clog2(LANES)-1:0]              plane_pair,
  input  logic [$clog2(1024/(LANES*LANES))-1:0] plane_group,
  input  logic                                  plane_first,
  input  logic                                  plane_last,
  input  logic [15:0]                           plane_tag,
  input  logic [31:0]                           plane_base,
  input  logic                                  plane_error,
  input  logic                                  read_page_start,
  output logic                                  enc_start_ok,

  input  logic [1:0]                            pair_release,

  output logic                                  line_buffer_write_valid,
  output logic                                  line_buffer_write_pair,
  output logic [5:0]                            line_buffer_write_address,
  output logic [511:0]                          line_buffer_write_data,

  output logic                                  page_ready,
  output logic                                  page_ready_pair,
  output logic [1:0][31:0]                      pair_nonzero,
  output logic [1:0][6:0]                       pair_shift,
  output logic [1:0][143:0]                     pair_prefix,

  output logic                                  record_valid,
  output logic [15:0]                           record_tag,
  output logic [5:0]                            record_zeros,
  output logic                                  record_error
);

  localparam int PLANES_PER_READ = 32 / LANES;
  localparam int PIECE_WIDTH     = LANES * LANES;
  localparam int PIECES          = 256 / PIECE_WIDTH;
  localparam int PIECE_BITS      = (PIECES > 1) ? $clog2(PIECES) : 1;
  localparam int GROUP_BITS      = $clog2(1024 / PIECE_WIDTH);
  localparam int PLANE_SHIFT     = $clog2(PLANES_PER_READ);

  // ==========================================================================
  // Page issue
  // ==========================================================================

  logic       issue_pair;
  logic [1:0] pair_busy;

  // A pair is busy from the first read of its page until the page is handed
  // to the repacker. From then on the repacker reports whether the reads it
  // still owes that pair finish before a new page can write there.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pair   <= 1'b0;
      pair_busy    <= 2'b00;
      enc_start_ok <= 1'b0;
    end else begin
      if (read_page_start) begin
        issue_pair <= ~issue_pair;
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (read_page_start && issue_pair == pair[0]) begin
          pair_busy[pair] <= 1'b1;
        end else if (page_ready && page_ready_pair == pair[0]) begin
          pair_busy[pair] <= 1'b0;
        end
      end
      enc_start_ok <= ~read_page_start & ~pair_busy[issue_pair] & pair_release[issue_pair];
    end
  end

  // ==========================================================================
  // Neighbour XOR and zero detection
  // ==========================================================================

  logic [PLANES_PER_READ-1:0][PIECE_WIDTH-1:0] raw;
  logic [PLANES_PER_READ-1:0][PIECE_WIDTH-1:0] coded;
  logic [PLANES_PER_READ-1:0]                  coded_nonzero;
  logic [PIECES-1:0][PIECE_WIDTH-1:0]          neighbour;
  logic [PIECE_WIDTH-1:0]                      upper_neighbour;
  logic [PIECE_BITS-1:0]                       piece;
  logic [1:0]                                  quarter;

  assign raw     = plane_data;
  assign quarter = plane_group[GROUP_BITS-1 -: 2];

  if (PIECES > 1) begin : g_piece
    assign piece = plane_group[PIECE_BITS-1:0];
  end else begin : g_single_piece
    assign piece = 1'b0;
  end

  assign upper_neighbour = neighbour[piece];

  always_comb begin
    for (int plane = 0; plane < PLANES_PER_READ - 1; plane++) begin
      coded[plane] = raw[plane] ^ raw[plane+1];
    end
    coded[PLANES_PER_READ-1] = raw[PLANES_PER_READ-1] ^ upper_neighbour;
    for (int plane = 0; plane < PLANES_PER_READ; plane++) begin
      coded_nonzero[plane] = |coded[plane];
    end
  end

  // Lowest plane of the read one pair up, per piece. The read of pair 0
  // leaves zero, so plane 31 of the next group is kept as it is.
  for (genvar index = 0; index < PIECES; index++) begin : g_neighbour
    logic                   neighbour_clk;
    logic [PIECE_WIDTH-1:0] lowest;

    rcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((plane_valid & (piece == PIECE_BITS'(index))) | rst),
      .test_enable (scan_en),
      .clk_gated   (neighbour_clk)
    );

    always_ff @(posedge neighbour_clk) begin
      if (rst || plane_pair == '0) begin
        lowest <= '0;
      end else begin
        lowest <= raw[0];
      end
    end

    assign neighbour[index] = lowest;
  end

  // ==========================================================================
  // Zero-plane flags
  // ==========================================================================

  logic [31:0] nonzero_read;
  logic [31:0] nonzero_page;
  logic [31:0] nonzero_next;
  logic        page_end;
  logic        data_pair;

  assign nonzero_read = 32'(coded_nonzero) << {plane_pair, PLANE_SHIFT'(0)};
  assign nonzero_next = (plane_first ? 32'd0 : nonzero_page) | nonzero_read;
  assign page_end     = plane_valid & plane_last;

  always_ff @(posedge clk) begin
    if (plane_valid) begin
      nonzero_page <= nonzero_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_pair <= 1'b0;
    end else if (page_end) begin
      data_pair <= ~data_pair;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (page_end && data_pair == pair[0]) begin
        pair_nonzero[pair] <= nonzero_next;
      end
    end
  end

  // Page fields
  logic [31:0] page_flags;
  logic [15:0] page_tag;
  logic [31:0] page_base;
  logic        page_error;
  logic        page_clk;

  rcmp_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (page_end),
    .test_enable (scan_en),
    .clk_gated   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    page_flags <= nonzero_next;
    page_tag   <= plane_tag;
    page_base  <= plane_base;
    page_error <= plane_error;
  end

  // ==========================================================================
  // Line-buffer writes
  // ==========================================================================

  logic         write_load;
  logic         write_pair_next;
  logic [5:0]   write_address_next;
  logic [511:0] write_data_next;
  logic         write_last_next;

  if (PIECES == 1) begin : g_direct

    // One read is a quarter of two planes, written at once
    assign write_load         = plane_valid;
    assign write_pair_next    = data_pair;
    assign write_address_next = {plane_pair, quarter};
    assign write_data_next    = quarter[0] ? {coded[0], coded[1]} : {coded[1], coded[0]};
    assign write_last_next    = plane_last;

  end else begin : g_gather

    // Four reads in a row of one pair index, groups 4q to 4q + 3, fill
    // quarter q of four planes, so the store must issue group mod 4 as the
    // innermost count. The upper two planes are written with the fourth
    // read, the lower two a cycle later, because the next read already
    // refills the first piece.
    logic [3:0][2:0][PIECE_WIDTH-1:0] gather;
    logic [1:0][PIECE_WIDTH-1:0]      gather_last;
    logic                             second_pending;
    logic                             second_pair;
    logic [$clog2(LANES)-1:0]         second_pointer;
    logic [1:0]                       second_quarter;
    logic                             second_last;
    logic                             first_write;
    logic [3:2][255:0]                upper_plane;
    logic [1:0][255:0]                lower_plane;

    assign first_write = plane_valid & (piece == PIECE_BITS'(PIECES - 1));

    for (genvar index = 0; index < PIECES; index++) begin : g_piece_store
      logic piece_clk;

      rcmp_clock_gate u_gate (
        .clk         (clk),
        .enable      (plane_valid & (piece == PIECE_BITS'(index))),
        .test_enable (scan_en),
        .clk_gated   (piece_clk)
      );

      if (index < PIECES - 1) begin : g_early
        logic [3:0][PIECE_WIDTH-1:0] stored;

        always_ff @(posedge piece_clk) begin
          stored <= coded;
        end

        for (genvar plane = 0; plane < 4; plane++) begin : g_plane
          assign gather[plane][index] = stored[plane];
        end
      end else begin : g_final
        always_ff @(posedge piece_clk) begin
          gather_last[0] <= coded[0];
          gather_last[1] <= coded[1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pending <= 1'b0;
      end else begin
        second_pending <= first_write;
      end
    end

    always_ff @(posedge clk) begin
      if (first_write) begin
        second_pair    <= data_pair;
        second_pointer <= plane_pair;
        second_quarter <= quarter;
        second_last    <= plane_last;
      end
    end

    always_comb begin
      for (int plane = 2; plane < 4; plane++) begin
        upper_plane[plane] = {coded[plane], gather[plane][2], gather[plane][1], gather[plane][0]};
      end
      for (int plane = 0; plane < 2; plane++) begin
        lower_plane[plane] = {gather_last[plane], gather[plane][2], gather[plane][1], gather[plane][0]};
      end
    end

    assign write_load         = first_write | second_pending;
    assign write_pair_next    = second_pending ? second_pair : data_pair;
    assign write_last_next    = second_pending & second_last;
    assign write_address_next = second_pending ? {second_pointer, 1'b0, second_quarter} : {plane_pair, 1'b1, quarter};

    always_comb begin
      if (second_pending) begin
        write_data_next = second_quarter[0] ? {lower_plane[0], lower_plane[1]} : {lower_plane[1], lower_plane[0]};
      end else begin
        write_data_next = quarter[0] ? {upper_plane[2], upper_plane[3]} : {upper_plane[3], upper_plane[2]};
      end
    end

  end

  logic write_clk;

  rcmp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    line_buffer_write_address <= write_address_next;
    line_buffer_write_data    <= write_data_next;
  end

  // The hand-off pulse comes with the last write, so the repacker's first
  // read of the pair reaches the macros in the cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_buffer_write_valid <= 1'b0;
      page_ready              <= 1'b0;
    end else begin
      line_buffer_write_valid <= write_load;
      page_ready              <= write_load & write_last_next;
    end
    if (write_load) begin
      line_buffer_write_pair <= write_pair_next;
    end
    page_ready_pair <= write_pair_next;
  end

  // ==========================================================================
  // Header, stage 1: runs, code lengths and counts
  // ==========================================================================

  logic header_valid_1;
  logic header_valid_2;
  logic header_valid_3;
  logic header_pair_1;
  logic header_pair_2;
  logic header_pair_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid_1 <= 1'b0;
      header_valid_2 <= 1'b0;
      header_valid_3 <= 1'b0;
    end else begin
      header_valid_1 <= page_end;
      header_valid_2 <= header_valid_1;
      header_valid_3 <= header_valid_2;
    end
    header_pair_1 <= data_pair;
    header_pair_2 <= header_pair_1;
    header_pair_3 <= header_pair_2;
  end

  // Zero planes in a row from each plane downward, built over windows of
  // 1, 2, 4, 8 and 16 planes. A full window adds its own size, so each level
  // is a mux and no adder is needed.
  function automatic logic [31:0][5:0] zero_run(input logic [31:0] flags);
    logic [31:0]      full;
    logic [31:0][5:0] count;
    logic [31:0]      next_full;
    logic [31:0][5:0] next_count;
    logic             lower_full;
    logic [5:0]       lower_count;
    for (int plane = 0; plane < 32; plane++) begin
      full[plane]  = ~flags[plane];
      count[plane] = {5'd0, ~flags[plane]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int plane = 0; plane < 32; plane++) begin
        if (plane >= (1 << level)) begin
          lower_full  = full[plane - (1 << level)];
          lower_count = count[plane - (1 << level)];
        end else begin
          lower_full  = 1'b0;
          lower_count = 6'd0;
        end
        next_full[plane] = full[plane] & lower_full;
        if (!full[plane]) begin
          next_count[plane] = count[plane];
        end else if (lower_full) begin
          next_count[plane] = 6'(2 << level);
        end else begin
          next_count[plane] = 6'(1 << level) | lower_count;
        end
      end
      full  = next_full;
      count = next_count;
    end
    return count;
  endfunction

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

  logic [31:0]      run_start;
  logic [31:0][5:0] zeros_from;
  logic [31:0][4:0] run_minus_one;

  assign zeros_from = zero_run(page_flags);

  // A run that starts at plane j is one longer than the run from j - 1
  always_comb begin
    run_minus_one[0] = 5'd0;
    for (int plane = 1; plane < 32; plane++) begin
      run_minus_one[plane] = zeros_from[plane-1][4:0];
    end
    run_start[31] = ~page_flags[31];
    for (int plane = 0; plane < 31; plane++) begin
      run_start[plane] = ~page_flags[plane] & page_flags[plane+1];
    end
  end

  // Code lengths in header order, plane 31 first: 1 for a nonzero plane, 6
  // for the start of a run of zero planes, 0 inside a run. They depend on
  // the flags only, so they are summed here and serve as shift amounts in
  // the next two stages.
  logic [31:0][2:0] leaf_length;
  logic [15:0][2:0] level1_length;
  logic [7:0][3:0]  level2_length;

  always_comb begin
    for (int leaf = 0; leaf < 32; leaf++) begin
      if (run_start[31-leaf]) begin
        leaf_length[leaf] = 3'd6;
      end else begin
        leaf_length[leaf] = {2'b00, page_flags[31-leaf]};
      end
    end
    for (int node = 0; node < 16; node++) begin
      level1_length[node] = leaf_length[2*node] + leaf_length[2*node+1];
    end
    for (int node = 0; node < 8; node++) begin
      level2_length[node] = 4'(level1_length[2*node]) + 4'(level1_length[2*node+1]);
    end
  end

  logic [31:0][5:0] leaf_value_1;
  logic [15:0][2:0] leaf_length_1;
  logic [7:0][2:0]  level1_length_1;
  logic [3:0][3:0]  level2_length_1;
  logic [3:0][4:0]  level3_length_1;
  logic [3:0][3:0]  nonzero_part_1;
  logic             header_clk_1;

  rcmp_clock_gate u_header_gate_1 (
    .clk         (clk),
    .enable      (header_valid_1),
    .test_enable (scan_en),
    .clk_gated   (header_clk_1)
  );

  // A run start is 1 then the run length less one, other planes add no ones.
  // A run from plane j down is at most j + 1 long, so only the bits that
  // can be set are registered.
  for (genvar leaf = 0; leaf < 32; leaf++) begin : g_leaf_value
    localparam int PLANE = 31 - leaf;
    localparam int WIDTH = $clog2(PLANE + 1) + 1;

    logic [WIDTH-1:0] value;

    always_ff @(posedge header_clk_1) begin
      value <= WIDTH'(run_start[PLANE] ? {run_minus_one[PLANE], 1'b1} : 6'd0);
    end

    assign leaf_value_1[leaf] = 6'(value);
  end

  always_ff @(posedge header_clk_1) begin
    for (int node = 0; node < 16; node++) begin
      leaf_length_1[node] <= leaf_length[2*node];
    end
    for (int node = 0; node < 8; node++) begin
      level1_length_1[node] <= level1_length[2*node];
    end
    for (int node = 0; node < 4; node++) begin
      level2_length_1[node] <= level2_length[2*node];
      level3_length_1[node] <= 5'(level2_length[2*node]) + 5'(level2_length[2*node+1]);
    end
    for (int part = 0; part < 4; part++) begin
      nonzero_part_1[part] <= count_eight(page_flags[8*part +: 8]);
    end
  end

  // ==========================================================================
  // Header, stage 2: codes merged in fours, shift amount, record
  // ==========================================================================

  // The stage 1 registers hold until the next page ends, at least 64 reads
  // later.
  logic [15:0][6:0] level1_value;
  logic [7:0][13:0] level2_value;
  logic [3:0][27:0] level3_value;
  logic [6:0]       header_length;
  logic [5:0]       nonzero_count;

  always_comb begin
    for (int node = 0; node < 16; node++) begin
      level1_value[node] = 7'(leaf_value_1[2*node]) | (7'(leaf_value_1[2*node+1]) << leaf_length_1[node]);
    end
    for (int node = 0; node < 8; node++) begin
      level2_value[node] = 14'(level1_value[2*node]) | (14'(level1_value[2*node+1]) << level1_length_1[node]);
    end
    for (int node = 0; node < 4; node++) begin
      level3_value[node] = 28'(level2_value[2*node]) | (28'(level2_value[2*node+1]) << level2_length_1[node]);
    end
    header_length = (7'(level3_length_1[0]) + 7'(level3_length_1[1])) + (7'(level3_length_1[2]) + 7'(level3_length_1[3]));
    nonzero_count = 6'(nonzero_part_1[0]) + 6'(nonzero_part_1[1]) + 6'(nonzero_part_1[2]) + 6'(nonzero_part_1[3]);
  end

  logic [3:0][27:0] level3_value_2;
  logic [1:0][4:0]  level3_length_2;
  logic [5:0]       level4_length_2;
  logic             header_clk_2;

  rcmp_clock_gate u_header_gate_2 (
    .clk         (clk),
    .enable      (header_valid_2),
    .test_enable (scan_en),
    .clk_gated   (header_clk_2)
  );

  always_ff @(posedge header_clk_2) begin
    level3_value_2     <= level3_value;
    level3_length_2[0] <= level3_length_1[0];
    level3_length_2[1] <= level3_length_1[2];
    level4_length_2    <= 6'(level3_length_1[0]) + 6'(level3_length_1[1]);
    record_zeros       <= 6'd32 - nonzero_count;
  end

  // Shift amount is the header length less six (base and header less 38)
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (header_valid_2 && header_pair_2 == pair[0]) begin
        pair_shift[pair] <= header_length - 7'd6;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= header_valid_2;
    end
  end

  assign record_tag   = page_tag;
  assign record_error = page_error;

  // ==========================================================================
  // Header, stage 3: final merge into the page prefix
  // ==========================================================================

  logic [1:0][55:0] level4_value;
  logic [111:0]     header;

  always_comb begin
    for (int node = 0; node < 2; node++) begin
      level4_value[node] = 56'(level3_value_2[2*node]) | (56'(level3_value_2[2*node+1]) << level3_length_2[node]);
    end
    header = 112'(level4_value[0]) | (112'(level4_value[1]) << level4_length_2);
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_prefix
    logic         prefix_clk;
    logic [143:0] prefix;

    rcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_valid_3 & (header_pair_3 == 1'(pair))),
      .test_enable (scan_en),
      .clk_gated   (prefix_clk)
    );

    always_ff @(posedge prefix_clk) begin
      prefix <= {header, page_base};
    end

    assign pair_prefix[pair] = prefix;
  end

endmodule
