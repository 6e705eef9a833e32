// ============================================================================
// scan_flush_tb.sv : scan shift of the routed netlist
// ============================================================================

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 65536;

  // Every functional input, both resets included, is held unknown, so a
  // shift path that depends on anything but scan_en, scan_in and the clocks
  // shows up as X at scan_out.
  logic         clk           = 1'b0;
  logic         rst_n         = 1'bx;
  logic         ingest_valid  = 1'bx;
  logic         ingest_ready;
  logic [511:0] ingest_data   = 'x;
  logic [15:0]  ingest_tag    = 'x;
  logic [5:0]   ingest_line   = 'x;
  logic         egress_valid;
  logic         egress_ready  = 1'bx;
  logic [511:0] egress_data;
  logic         egress_last;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'bx;
  logic         ring_in_valid = 1'bx;
  logic         ring_in_start = 1'bx;
  logic [15:0]  ring_in_data  = 'x;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [15:0]  ring_out_data;
  logic         scan_en       = 1'b1;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rcmp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingest_valid   (ingest_valid),
    .ingest_ready   (ingest_ready),
    .ingest_data    (ingest_data),
    .ingest_tag     (ingest_tag),
    .ingest_line    (ingest_line),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_data    (egress_data),
    .egress_last    (egress_last),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string              stimulus_file;
  string              response_file;
  string              main_positions_file;
  string              ring_positions_file;
  int                 cycles;
  int                 snapshots;
  logic [CHAINS-1:0]  ring_chains;
  logic [CHAINS-1:0]  stimulus [MAX_CYCLES];

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("main_positions=%s", main_positions_file)
        || !$value$plusargs("ring_positions=%s", ring_positions_file)
        || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("snapshots=%d", snapshots)
        || !$value$plusargs("ring_chains=%b", ring_chains)) begin
      $fatal(1, "SCAN FLUSH FAIL: +stimulus, +response, +main_positions, +ring_positions, +cycles, +snapshots and +ring_chains are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FLUSH FAIL: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The two clocks run at different rates and never share an edge, so a
  // flop on the wrong clock breaks its chain.
  bit main_started = 1'b0;
  bit ring_started = 1'b0;

  initial begin
    #1ns;
    main_started = 1'b1;
    repeat (cycles) begin
      #1ns;
      clk = 1'b1;
      #1ns;
      clk = 1'b0;
    end
  end

  initial begin
    #1250ps;
    ring_started = 1'b1;
    repeat (cycles) begin
      #1500ps;
      ring_clk = 1'b1;
      #1500ps;
      ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each domain drives its own chains' scan inputs after the falling edge
  // and records every scan output there. Entry k holds scan_out after k
  // rising edges. In the last cycles each domain also writes the state of
  // every flop on its chains, read through the flops' instance names.
  logic [CHAINS-1:0] main_drive;
  logic [CHAINS-1:0] ring_drive;
  logic [CHAINS-1:0] main_seen [MAX_CYCLES + 1];
  logic [CHAINS-1:0] ring_seen [MAX_CYCLES + 1];
  bit                main_done = 1'b0;
  bit                ring_done = 1'b0;
  int                main_positions;
  int                ring_positions;

  assign scan_in = (main_drive & ~ring_chains) | (ring_drive & ring_chains);

  initial begin
    wait (main_started);
    main_positions = $fopen(main_positions_file, "w");
    if (main_positions == 0) begin
      $fatal(1, "SCAN FLUSH FAIL: cannot write %s", main_positions_file);
    end
    main_drive = stimulus[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      main_seen[cycle] = scan_out;
      if (cycle > cycles - snapshots) begin
        `include "scan_flops_main.svh"
      end
      if (cycle < cycles) begin
        main_drive = stimulus[cycle];
      end
    end
    $fclose(main_positions);
    main_done = 1'b1;
  end

  initial begin
    wait (ring_started);
    ring_positions = $fopen(ring_positions_file, "w");
    if (ring_positions == 0) begin
      $fatal(1, "SCAN FLUSH FAIL: cannot write %s", ring_positions_file);
    end
    ring_drive = stimulus[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge ring_clk);
      ring_seen[cycle] = scan_out;
      if (cycle > cycles - snapshots) begin
        `include "scan_flops_ring.svh"
      end
      if (cycle < cycles) begin
        ring_drive = stimulus[cycle];
      end
    end
    $fclose(ring_positions);
    ring_done = 1'b1;
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  int response;

  initial begin
    wait (main_done && ring_done);

    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "SCAN FLUSH FAIL: cannot write %s", response_file);
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      $fwrite(response, "%b %b\n", main_seen[cycle], ring_seen[cycle]);
    end
    $fclose(response);

    $display("scan shift done: %0d cycles", cycles);
    $finish;
  end

endmodule
