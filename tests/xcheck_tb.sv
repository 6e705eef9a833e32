// ============================================================================
// xcheck_tb.sv : control outputs known after reset, four-state
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ingest_valid  = 1'b0;
  logic         ingest_ready;
  logic [511:0] ingest_data   = '0;
  logic [15:0]  ingest_tag    = '0;
  logic [5:0]   ingest_line   = '0;
  logic         egress_valid;
  logic         egress_ready  = 1'b0;
  logic [511:0] egress_data;
  logic         egress_last;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [15:0]  ring_out_data;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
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
  // Clocks and checks
  // ==========================================================================

  bit main_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit failed     = 1'b0;
  int descriptors = 0;

  initial begin
    forever begin
      #333ps;
      clk = 1'b1;
      #334ps;
      clk = 1'b0;
    end
  end

  // ring_clk starts off the clk grid
  initial begin
    #1210ps;
    forever begin
      #2500ps;
      ring_clk = 1'b1;
      #2500ps;
      ring_clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (main_armed && $isunknown({ingest_ready, egress_valid, egress_last, desc_valid})) begin
      $display("BENCH FAIL: unknown control output after reset: ingest_ready %b egress_valid %b egress_last %b desc_valid %b (%0t)",
               ingest_ready, egress_valid, egress_last, desc_valid, $time);
      failed = 1'b1;
      $fatal(1, "unknown control output");
    end
    if (desc_valid === 1'b1) begin
      descriptors++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && $isunknown({ring_out_valid, ring_out_start})) begin
      $display("BENCH FAIL: unknown ring output after reset: ring_out_valid %b ring_out_start %b (%0t)", ring_out_valid,
               ring_out_start, $time);
      failed = 1'b1;
      $fatal(1, "unknown ring output");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic ring_flit(input bit start, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = start;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = '0;
  endtask

  initial begin
    int waited;

    // both resets at their minimum length, checked once their synchronisers act
    fork
      begin
        repeat (3) begin
          @(posedge clk);
        end
        @(negedge clk);
        main_armed = 1'b1;
        repeat (61) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
      begin
        repeat (3) begin
          @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_armed = 1'b1;
        repeat (14) begin
          @(negedge ring_clk);
        end
        ring_rst_n = 1'b1;
      end
    join

    // a ring write and read, then one page with egress_ready high
    repeat (4) begin
      @(negedge ring_clk);
    end
    ring_flit(1'b1, 16'h8000);
    ring_flit(1'b0, 16'h1234);
    ring_flit(1'b1, 16'h0000);
    ring_flit(1'b0, 16'h0000);
    egress_ready = 1'b1;
    for (int line = 0; line < 64; line++) begin
      @(negedge clk);
      ingest_valid = 1'b1;
      ingest_tag   = 16'h00A5;
      ingest_line  = 6'(line);
      for (int word = 0; word < 16; word++) begin
        ingest_data[32*word +: 32] = 32'(3 * (16 * line + word));
      end
      waited = 0;
      while (ingest_ready !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > 2000) begin
          $display("BENCH FAIL: ingest_ready stayed low");
          $fatal(1, "ingest closed");
        end
      end
      @(posedge clk);
    end
    @(negedge clk);
    ingest_valid = 1'b0;

    waited = 0;
    while (descriptors == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (50) begin
      @(negedge clk);
    end
    if (descriptors != 1) begin
      $display("BENCH FAIL: %0d descriptors for one page", descriptors);
      $fatal(1, "descriptor count");
    end
    $display("xcheck: control outputs known from the third edge of reset to %0t, one page and %0d descriptor out",
             $time, descriptors);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
