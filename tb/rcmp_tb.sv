// ============================================================================
// rcmp_tb.sv : self-checking top-level testbench of rcmp
// ============================================================================

module rcmp_tb #(
  parameter int LANES = 16
);

  // ==========================================================================
  // Sizes, addresses and limits
  // ==========================================================================

  localparam int MAX_INGEST = 16384;
  localparam int MAX_PAGES  = 256;
  localparam int MAX_EGRESS = 16384;

  localparam int RING_PERIOD_PS = 5000;

  // Bounds on the status copy lag and on a base crossing the configuration
  // mirror. Both add margin to the two mirror transfers (about 80 ns) that the
  // interface allows, so that only a value outside any legal lag is reported.
  localparam int STATUS_LAG_NS  = 120;
  localparam int BASE_SETTLE_NS = 150;

  localparam longint STALL_LIMIT = 20000;
  localparam longint NEVER       = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [7:0] REG_BASE_LO      = 8'h00;
  localparam logic [7:0] REG_BASE_HI      = 8'h01;
  localparam logic [7:0] REG_LOG_SEL      = 8'h02;
  localparam logic [7:0] REG_COMMIT       = 8'h03;
  localparam logic [7:0] REG_ACT_BASE_LO  = 8'h04;
  localparam logic [7:0] REG_ACT_BASE_HI  = 8'h05;
  localparam logic [7:0] REG_ACT_LOG_SEL  = 8'h06;
  localparam logic [7:0] REG_STATUS       = 8'h10;
  localparam logic [7:0] REG_PAGES_IN     = 8'h11;
  localparam logic [7:0] REG_PAGES_IN_HI  = 8'h12;
  localparam logic [7:0] REG_PAGES_OUT    = 8'h13;
  localparam logic [7:0] REG_PAGES_OUT_HI = 8'h14;
  localparam logic [7:0] REG_LINES_OUT    = 8'h15;
  localparam logic [7:0] REG_LINES_OUT_HI = 8'h16;
  localparam logic [7:0] REG_DISCARDS     = 8'h17;
  localparam logic [7:0] REG_LOG_OFF_LO   = 8'h18;
  localparam logic [7:0] REG_LOG_OFF_HI   = 8'h19;
  localparam logic [7:0] REG_LOG_TAG      = 8'h1A;
  localparam logic [7:0] REG_LOG_INFO     = 8'h1B;

  localparam int COUNT_PAGES_IN   = 0;
  localparam int COUNT_PAGES_OUT  = 1;
  localparam int COUNT_LINES_OUT  = 2;
  localparam int COUNT_LINE_ERROR = 3;
  localparam int COUNT_DISCARDS   = 4;

  localparam int EGRESS_HIGH        = 0;
  localparam int EGRESS_LOW         = 1;
  localparam int EGRESS_RANDOM      = 2;
  localparam int EGRESS_AFTER_VALID = 3;

  // ==========================================================================
  // Device under test
  // ==========================================================================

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
  // Run settings and random numbers
  // ==========================================================================

  string  test_name         = "workload";
  int     seed              = 1;
  real    period_ns         = 0.667;
  int     clock_low_ps      = 333;
  int     clock_high_ps     = 334;
  int     ring_phase_ps     = 0;
  longint status_lag_cycles = 300;
  longint settle_cycles     = 225;
  longint cycle_limit       = 400000;
  bit     rolling_run       = 1'b1;

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit failed = 1'b0;

  longint clock_cycle = 0;
  longint ring_cycle  = 0;

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL: %s [test %s, clk cycle %0d, ring_clk cycle %0d]", message, test_name, clock_cycle, ring_cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void figure(input string name, input string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [535:0] case_ingest [MAX_INGEST];
  logic [63:0]  case_pages  [MAX_PAGES];
  logic [519:0] case_egress [MAX_EGRESS];
  logic [31:0]  case_counts [3];

  string case_name          = "";
  int    case_ingest_count  = 0;
  int    case_page_count    = 0;
  int    case_egress_count  = 0;
  int    case_egress_start [MAX_PAGES];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    int    specified_lines;

    directory = {"tests/cases/", name, "/"};
    foreach (case_counts[i]) begin
      case_counts[i] = '0;
    end
    if (!file_exists({directory, "counts.hex"}) || !file_exists({directory, "ingest.hex"})
        || !file_exists({directory, "pages.hex"}) || !file_exists({directory, "egress.hex"})) begin
      fail($sformatf("vector files of case %s are missing in %s", name, directory));
    end
    $readmemh({directory, "counts.hex"}, case_counts);
    case_ingest_count = int'(case_counts[0]);
    case_page_count   = int'(case_counts[1]);
    case_egress_count = int'(case_counts[2]);
    if (case_ingest_count < 1 || case_ingest_count > MAX_INGEST || case_page_count < 1
        || case_page_count > MAX_PAGES || case_egress_count > MAX_EGRESS) begin
      fail($sformatf("case %s has counts outside the bench limits (%0d, %0d, %0d)", name,
                     case_ingest_count, case_page_count, case_egress_count));
    end
    $readmemh({directory, "ingest.hex"}, case_ingest, 0, case_ingest_count - 1);
    $readmemh({directory, "pages.hex"}, case_pages, 0, case_page_count - 1);
    if (case_egress_count > 0) begin
      $readmemh({directory, "egress.hex"}, case_egress, 0, case_egress_count - 1);
    end

    // egress line index of each page
    specified_lines = 0;
    for (int page = 0; page < case_page_count; page++) begin
      case_egress_start[page] = specified_lines;
      if (!case_pages[page][57]) begin
        if (case_pages[page][55:48] < 1 || case_pages[page][55:48] > 65) begin
          fail($sformatf("case %s page %0d lists %0d lines", name, page, case_pages[page][55:48]));
        end
        specified_lines += int'(case_pages[page][55:48]);
      end
    end
    if (specified_lines != case_egress_count) begin
      fail($sformatf("case %s: pages list %0d egress lines, counts give %0d", name, specified_lines, case_egress_count));
    end
    case_name = name;
    $display("case %s: %0d ingest lines, %0d pages, %0d egress lines", name, case_ingest_count, case_page_count,
             case_egress_count);
  endtask

  // Page mode offers whole pages and needs 64 lines a page in line order.
  task automatic require_page_aligned();
    if (case_ingest_count != 64 * case_page_count) begin
      fail($sformatf("case %s is not 64 lines a page", case_name));
    end
    for (int i = 0; i < case_ingest_count; i++) begin
      if (case_ingest[i][535:528] != 8'(i % 64) || case_ingest[i][527:512] != case_ingest[64 * (i / 64)][527:512]) begin
        fail($sformatf("case %s line %0d breaks the page order", case_name, i));
      end
    end
  endtask

  // ==========================================================================
  // Expected pages
  // ==========================================================================

  typedef struct {
    int          source;
    int          number;
    logic [15:0] tag;
    int          lines;
    int          zeros;
    bit          error;
    bit          unspecified;
    int          egress_start;
    longint      sequence_number;
    longint      first_accept;
  } page_t;

  typedef struct {
    page_t  page;
    int     lines;
    longint accept_edge;
    longint lines_before;
  } closed_t;

  typedef struct {
    logic [511:0] data;
    logic [15:0]  tag;
    logic [5:0]   line;
    bit           opens;
    int           closes;
    page_t        page;
  } offer_t;

  typedef struct {
    bit          valid;
    logic [27:0] offset;
    logic [15:0] tag;
    int          zeros;
    bit          error;
    longint      sequence_number;
    longint      cycle;
  } record_t;

  offer_t  offer_q  [$];
  page_t   expect_q [$];
  closed_t closed_q [$];

  logic [519:0] generated_egress [$];

  record_t log_record [64];

  function automatic page_t case_page(input int number);
    page_t       page;
    logic [63:0] entry;
    entry            = case_pages[number];
    page.source      = 0;
    page.number      = number;
    page.tag         = entry[15:0];
    page.zeros       = int'(entry[47:40]);
    page.lines       = int'(entry[55:48]);
    page.error       = entry[56];
    page.unspecified = entry[57];
    page.egress_start    = case_egress_start[number];
    page.sequence_number = 0;
    page.first_accept    = 0;
    return page;
  endfunction

  function automatic logic [519:0] expected_line(input page_t page, input int position);
    if (page.source == 0) begin
      return case_egress[page.egress_start + position];
    end
    return generated_egress[page.egress_start + position];
  endfunction

  // ==========================================================================
  // Counts since rst_n, with their history for lagging status reads
  // ==========================================================================

  typedef struct {
    int     counter;
    longint cycle;
    longint value;
  } sample_t;

  sample_t history [$];
  longint  count [5];

  function automatic void set_count(input int counter, input longint value);
    count[counter] = value;
    history.push_back('{counter, clock_cycle, value});
  endfunction

  // how long before the given cycle the counter passed the value read
  function automatic longint observed_lag(input int counter, input longint value, input longint at_cycle);
    longint passed;
    passed = at_cycle;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].counter == counter && history[i].value > value && history[i].cycle <= at_cycle) begin
        passed = history[i].cycle;
      end
      if (history[i].counter == counter && history[i].value <= value && history[i].cycle <= at_cycle) begin
        break;
      end
    end
    return at_cycle - passed;
  endfunction

  // lowest and highest value held at any time in the window
  function automatic void count_range(input int counter, input longint from_cycle, input longint to_cycle,
                                      output longint low, output longint high);
    longint held;
    held = 0;
    foreach (history[i]) begin
      if (history[i].counter == counter && history[i].cycle <= from_cycle) begin
        held = history[i].value;
      end
    end
    low  = held;
    high = held;
    foreach (history[i]) begin
      if (history[i].counter == counter && history[i].cycle > from_cycle && history[i].cycle <= to_cycle) begin
        if (history[i].value < low) begin
          low = history[i].value;
        end
        if (history[i].value > high) begin
          high = history[i].value;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Region base history
  // ==========================================================================

  typedef struct {
    logic [27:0] value;
    longint      required_from;
  } base_t;

  base_t base_history [$];
  int    base_index = 0;

  logic [15:0] staging_base_low     = '0;
  logic [11:0] staging_base_high    = '0;
  logic [5:0]  staging_log_select   = '0;
  logic [27:0] committed_base       = '0;
  logic [5:0]  committed_log_select = '0;
  int          ring_reset_base_entry = -1;

  function automatic void commit_model();
    committed_base       = {staging_base_high, staging_base_low};
    committed_log_select = staging_log_select;
    base_history.push_back('{committed_base, clock_cycle + settle_cycles});
  endfunction

  // A page may take any base from the last one it or an earlier page took,
  // and must take every base committed long enough before its first line.
  function automatic void check_offset(input closed_t closed, input logic [27:0] offset);
    logic [27:0] base;
    int          required;
    base     = offset - closed.lines_before[27:0];
    required = base_index;
    for (int i = base_index; i < base_history.size(); i++) begin
      if (base_history[i].required_from <= closed.page.first_accept) begin
        required = i;
      end
    end
    for (int i = required; i < base_history.size(); i++) begin
      if (base_history[i].value == base) begin
        base_index = i;
        return;
      end
    end
    fail($sformatf("descriptor of page %0d (tag %04h) has offset %07h: base %07h after %0d earlier lines, expected base %07h%s",
                   closed.page.sequence_number, closed.page.tag, offset, base, closed.lines_before,
                   base_history[required].value,
                   (required + 1 < base_history.size()) ? " or a later commit" : ""));
  endfunction

  // ==========================================================================
  // Main clock domain: stimulus and checks, one call each falling clk edge
  // ==========================================================================

  // stimulus policy
  int egress_mode       = EGRESS_HIGH;
  int egress_percent    = 100;
  int ingest_percent    = 100;
  int pages_in_flight   = 0;
  bit egress_pattern [$];
  int after_valid_wait  = 1;
  int after_valid_seen  = 0;
  int trigger_kind      = 0;
  longint trigger_fired = -1;

  // scoreboard
  bit     sequential_mode  = 1'b0;
  int     egress_position  = 0;
  longint line_total       = 0;
  longint sequence_next    = 0;
  longint pages_emitted    = 0;
  longint descriptors_seen = 0;
  longint progress_cycle   = 0;
  longint ingest_stall_run = 0;
  longint line_zero_accepts = 0;
  longint line_last_accepts = 0;
  int     generated_pages  = 0;

  // evidence for the summary line
  longint lines_compared    = 0;
  longint lines_unspecified = 0;
  longint packets_exchanged = 0;
  longint counters_compared = 0;
  longint records_compared  = 0;
  longint triggers_fired    = 0;
  longint closed_offers     = 0;
  longint largest_lag       = 0;

  // egress offer left waiting on the last edge
  bit           offer_waiting  = 1'b0;
  logic [511:0] waiting_data   = '0;
  logic         waiting_last   = 1'b0;
  longint       waiting_offers = 0;

  // resets
  longint main_assert_cycle     = 0;
  longint main_release_cycle    = 0;
  bit     main_flushed          = 1'b0;
  bit     outputs_armed         = 1'b0;
  bit     ingest_closed_required = 1'b0;
  int     main_resets           = 0;

  // accept and offer edges of the slot-release rounds
  bit     release_watch      = 1'b0;
  longint release_accepts [$];
  longint release_offer_edge = -1;
  longint release_rounds     = 0;
  longint release_waits      = 0;

  // throughput meter over a range of case pages
  bit     meter_on     = 1'b0;
  int     meter_from   = 0;
  int     meter_to     = 0;
  longint meter_lines  = 0;
  longint meter_first  = 0;
  longint meter_last   = 0;

  always @(posedge clk) begin
    clock_cycle <= clock_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void flush_main();
    if (sequential_mode && (offer_q.size() != 0 || expect_q.size() != 0)) begin
      fail("a case offered in file order can't resume after rst_n");
    end
    expect_q.delete();
    closed_q.delete();
    egress_pattern.delete();
    egress_position = 0;
    line_total      = 0;
    sequence_next   = 0;
    for (int counter = 0; counter < 5; counter++) begin
      set_count(counter, 0);
    end
    for (int i = 0; i < 64; i++) begin
      log_record[i].valid = 1'b0;
    end
    while (offer_q.size() != 0 && !offer_q[0].opens) begin
      void'(offer_q.pop_front());
    end
  endfunction

  // egress_ready for this cycle
  function automatic bit egress_decision();
    longint key;
    bit     ready;

    if (egress_valid === 1'b1 && expect_q.size() != 0 && egress_pattern.size() == 0) begin
      key = pages_emitted * 128 + egress_position;
      if (key != trigger_fired && trigger_hit(pages_emitted, egress_position, expect_q[0])) begin
        trigger_fired = key;
        triggers_fired++;
      end
    end
    if (egress_pattern.size() != 0) begin
      return egress_pattern.pop_front();
    end

    case (egress_mode)
      EGRESS_HIGH: begin
        ready = 1'b1;
      end
      EGRESS_LOW: begin
        ready = 1'b0;
      end
      EGRESS_RANDOM: begin
        ready = random_chance(egress_percent);
      end
      default: begin
        // raised only after egress_valid was seen, as a registered scheduler does
        if (egress_valid !== 1'b1) begin
          after_valid_seen = 0;
          ready = 1'b0;
        end else begin
          after_valid_seen++;
          ready = after_valid_seen > after_valid_wait;
        end
      end
    endcase
    return ready;
  endfunction

  // test-specific egress_ready patterns at given lines of a page
  function automatic bit trigger_hit(input longint page_index, input int position, input page_t page);
    int middle;
    case (trigger_kind)
      1: begin
        // 1, 1, 0, 1 in the middle of every page
        middle = page.unspecified ? 2 : page.lines / 2;
        if (position == middle && page.lines != 1) begin
          egress_pattern = {1'b1, 1'b1, 1'b0, 1'b1};
          return 1'b1;
        end
      end
      2: begin
        // three low cycles at lines p, p + 21 and p + 42 of page p
        if (position == int'(page_index % 21) || position == int'(page_index % 21) + 21
            || position == int'(page_index % 21) + 42) begin
          egress_pattern = {1'b0, 1'b0, 1'b0};
          return 1'b1;
        end
      end
      default: begin
      end
    endcase
    return 1'b0;
  endfunction

  function automatic void accept_egress();
    page_t        page;
    logic [519:0] expected;

    if (expect_q.size() == 0) begin
      fail($sformatf("egress line accepted with no page expected (last %0b, data %0h)", egress_last, egress_data[63:0]));
      return;
    end
    page = expect_q[0];
    if (!page.unspecified) begin
      expected = expected_line(page, egress_position);
      lines_compared++;
      if (egress_data !== expected[511:0] || egress_last !== expected[512]) begin
        for (int word = 0; word < 16; word++) begin
          if (egress_data[32*word +: 32] !== expected[32*word +: 32]) begin
            $display("  word %2d: got %08h expected %08h", word, egress_data[32*word +: 32], expected[32*word +: 32]);
          end
        end
        fail($sformatf("egress line %0d of page %0d (tag %04h, %0d lines expected, source %0d page %0d): last %0b expected %0b%s",
                       egress_position, page.sequence_number, page.tag, page.lines, page.source, page.number, egress_last,
                       expected[512], (egress_data !== expected[511:0]) ? ", data differs" : ""));
      end
    end else begin
      lines_unspecified++;
    end
    if (page.unspecified && egress_position >= 65) begin
      fail($sformatf("page %0d (tag %04h) has more than 65 egress lines", page.sequence_number, page.tag));
    end
    egress_position++;
    set_count(COUNT_LINES_OUT, count[COUNT_LINES_OUT] + 1);
    progress_cycle = clock_cycle;
    if (egress_last === 1'b1) begin
      closed_q.push_back('{page, egress_position, clock_cycle + 1, line_total});
      line_total      += egress_position;
      egress_position  = 0;
      pages_emitted++;
      void'(expect_q.pop_front());
    end
  endfunction

  function automatic void check_descriptor();
    closed_t     closed;
    logic [15:0] tag;
    logic [27:0] offset;
    int          lines;
    int          zeros;
    int          index;
    bit          error;
    longint      delay;

    if (closed_q.size() == 0) begin
      fail($sformatf("desc_valid with no page closed (desc_data %016h)", desc_data));
      return;
    end
    closed = closed_q.pop_front();
    tag    = desc_data[15:0];
    offset = desc_data[43:16];
    lines  = int'(desc_data[50:44]);
    zeros  = int'(desc_data[56:51]);
    index  = int'(desc_data[62:57]);
    error  = desc_data[63];
    delay  = clock_cycle - closed.accept_edge;
    if (delay < 2 || delay > 8) begin
      fail($sformatf("descriptor of page %0d rose %0d cycles after its last line was accepted", closed.page.sequence_number, delay));
    end
    if (tag !== closed.page.tag || index != int'(closed.page.sequence_number % 64) || error !== closed.page.error
        || lines != closed.lines || zeros > 32 || lines != 2 * (32 - zeros) + 1
        || (!closed.page.unspecified && zeros != closed.page.zeros)) begin
      fail($sformatf("descriptor %016h: tag %04h lines %0d zeros %0d index %0d error %0b; expected tag %04h lines %0d zeros %0s index %0d error %0b",
                     desc_data, tag, lines, zeros, index, error, closed.page.tag, closed.lines,
                     closed.page.unspecified ? "(2 x (32 - z) + 1 = lines)" : $sformatf("%0d", closed.page.zeros),
                     closed.page.sequence_number % 64, closed.page.error));
    end
    check_offset(closed, offset);
    log_record[index] = '{1'b1, offset, tag, zeros, error, closed.page.sequence_number, clock_cycle};
    set_count(COUNT_PAGES_OUT, count[COUNT_PAGES_OUT] + 1);
    if (error && count[COUNT_LINE_ERROR] == 0) begin
      set_count(COUNT_LINE_ERROR, 1);
    end
    descriptors_seen++;
    progress_cycle = clock_cycle;
  endfunction

  function automatic void accept_ingest();
    offer_t offer;
    page_t  page;
    longint accept_at;

    offer     = offer_q.pop_front();
    accept_at = clock_cycle + 1;
    if (offer.opens) begin
      page                 = offer.page;
      page.sequence_number = sequence_next;
      page.first_accept    = accept_at;
      sequence_next++;
      expect_q.push_back(page);
    end
    if (offer.closes != 0) begin
      set_count(COUNT_PAGES_IN, count[COUNT_PAGES_IN] + offer.closes);
    end
    if (offer.line == 6'd0) begin
      line_zero_accepts++;
    end
    if (offer.line == 6'd63) begin
      line_last_accepts++;
    end
    if (release_watch) begin
      release_accepts.push_back(accept_at);
    end
    if (meter_on && offer.page.number >= meter_from && offer.page.number <= meter_to) begin
      if (meter_lines == 0) begin
        meter_first = accept_at;
      end
      meter_last = accept_at;
      meter_lines++;
    end
    progress_cycle = clock_cycle;
  endfunction

  task automatic main_cycle();
    bit hold;
    bit in_transition;
    bit ready;
    bit valid;

    if (!rst_n && !main_flushed && clock_cycle >= main_assert_cycle + 3) begin
      flush_main();
      main_flushed                  = 1'b1;
      outputs_armed                 = 1'b1;
      rcmp_macro_clock::armed       = 1'b1;
    end
    if (rcmp_macro_clock::failures != 0) begin
      fail(rcmp_macro_clock::first_failure);
    end
    hold          = (!rst_n && clock_cycle >= main_assert_cycle + 3) || (rst_n && clock_cycle <= main_release_cycle + 1);
    in_transition = !rst_n && clock_cycle < main_assert_cycle + 3;

    // the start state is arbitrary until the first reset has acted
    if (!outputs_armed) begin
      egress_ready = 1'b0;
      ingest_valid = 1'b0;
      return;
    end

    // outputs
    if ($isunknown({ingest_ready, egress_valid, desc_valid})) begin
      fail($sformatf("control output unknown: ingest_ready %b egress_valid %b desc_valid %b", ingest_ready, egress_valid,
                     desc_valid));
    end
    if (egress_valid === 1'b1 && $isunknown({egress_last, egress_data})) begin
      fail("egress_data or egress_last unknown while egress_valid is high");
    end
    if (desc_valid === 1'b1 && $isunknown(desc_data)) begin
      fail("desc_data unknown while desc_valid is high");
    end
    if (hold && (ingest_ready !== 1'b0 || egress_valid !== 1'b0 || desc_valid !== 1'b0)) begin
      fail($sformatf("output high in main reset: ingest_ready %b egress_valid %b desc_valid %b (egress_ready %b)",
                     ingest_ready, egress_valid, desc_valid, egress_ready));
    end
    if (rst_n && clock_cycle <= main_release_cycle + 2 && ingest_ready === 1'b1) begin
      fail("ingest_ready high two cycles after rst_n was released, before any configuration transfer");
    end
    if (ingest_closed_required && ingest_valid === 1'b1) begin
      closed_offers++;
    end
    if (ingest_closed_required && ingest_ready === 1'b1) begin
      fail("ingest_ready high after rst_n while the ring domain, and so the configuration mirror, is still in reset");
    end

    // descriptors
    if (desc_valid === 1'b1) begin
      check_descriptor();
    end else if (!in_transition && closed_q.size() != 0 && clock_cycle - closed_q[0].accept_edge >= 8) begin
      fail($sformatf("no descriptor 8 cycles after the last line of page %0d (tag %04h) was accepted",
                     closed_q[0].page.sequence_number, closed_q[0].page.tag));
    end

    // An offer not accepted on the last edge stays as it was. Only rst_n ends
    // it, and that case is left to the reset checks above.
    if (offer_waiting && rst_n && !hold) begin
      if (egress_valid !== 1'b1 || egress_data !== waiting_data || egress_last !== waiting_last) begin
        fail($sformatf("egress offer changed while egress_ready was low: valid %b last %b (was %b), data %0s",
                       egress_valid, egress_last, waiting_last, (egress_data !== waiting_data) ? "changed" : "unchanged"));
      end
      waiting_offers++;
    end

    // egress
    ready         = egress_decision();
    egress_ready  = ready;
    offer_waiting = egress_valid === 1'b1 && !ready && rst_n;
    waiting_data  = egress_data;
    waiting_last  = egress_last;
    if (egress_valid === 1'b1 && ready) begin
      accept_egress();
      if (egress_mode == EGRESS_AFTER_VALID && random_chance(50)) begin
        after_valid_seen = 0;
      end
    end

    // ingest
    valid = offer_q.size() != 0 && random_chance(ingest_percent);
    if (valid && pages_in_flight > 0 && offer_q[0].opens && expect_q.size() >= pages_in_flight) begin
      valid = 1'b0;
    end
    ingest_valid = valid;
    if (valid && release_watch && release_offer_edge < 0 && release_accepts.size() == 7) begin
      release_offer_edge = clock_cycle + 1;
    end
    if (valid) begin
      ingest_data = offer_q[0].data;
      ingest_tag  = offer_q[0].tag;
      ingest_line = offer_q[0].line;
    end else begin
      ingest_data = random512();
      ingest_tag  = random32();
      ingest_line = random32();
    end
    if (valid && ingest_ready === 1'b1) begin
      accept_ingest();
      ingest_stall_run = 0;
    end else if (valid) begin
      ingest_stall_run++;
    end
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================

  typedef struct {
    bit          start;
    logic [15:0] data;
    longint      cycle;
    bit          gap;
  } flit_t;

  flit_t ring_send_q    [$];
  flit_t ring_sent_q    [$];
  flit_t ring_receive_q [$];

  longint ring_assert_cycle  = 0;
  longint ring_release_cycle = 0;
  bit     ring_armed         = 1'b0;
  int     ring_resets        = 0;

  task automatic ring_step();
    bit    hold;
    flit_t flit;

    if (!ring_rst_n && ring_cycle >= ring_assert_cycle + 3) begin
      ring_armed = 1'b1;
    end
    hold = (!ring_rst_n && ring_cycle >= ring_assert_cycle + 3) || (ring_rst_n && ring_cycle <= ring_release_cycle + 1);

    if (ring_armed && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown after ring reset");
    end
    if (hold && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high while the ring domain is in reset");
    end
    if (!hold && ring_out_valid === 1'b1) begin
      if (ring_armed && $isunknown({ring_out_start, ring_out_data})) begin
        fail("ring_out_start or ring_out_data unknown with ring_out_valid high");
      end
      ring_receive_q.push_back('{ring_out_start, ring_out_data, ring_cycle, 1'b0});
      progress_cycle = clock_cycle;
    end

    if (ring_send_q.size() != 0 && ring_send_q[0].gap) begin
      void'(ring_send_q.pop_front());
      ring_in_valid = 1'b0;
      ring_in_start = random32() & 1;
      ring_in_data  = random32();
    end else if (ring_send_q.size() != 0) begin
      flit          = ring_send_q.pop_front();
      flit.cycle    = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_start = flit.start;
      ring_in_data  = flit.data;
      ring_sent_q.push_back(flit);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_start = random32() & 1;
      ring_in_data  = random32();
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // The timed steps live in a class because a simulator that inlines every
  // task call would otherwise copy the ring transactions at each use.
  class bench_steps;

    function automatic offer_t make_offer(input logic [535:0] item);
      offer_t offer;
      offer.data   = item[511:0];
      offer.tag    = item[527:512];
      offer.line   = item[533:528];
      offer.opens  = 1'b0;
      offer.closes = 0;
      offer.page   = case_page(0);
      return offer;
    endfunction

    // every line of the case in file order, every page expected up front
    function automatic void queue_case_sequential();
      page_t page;
      for (int number = 0; number < case_page_count; number++) begin
        page                 = case_page(number);
        page.sequence_number = number;
        page.first_accept    = clock_cycle;
        expect_q.push_back(page);
      end
      for (int i = 0; i < case_ingest_count; i++) begin
        offer_q.push_back(make_offer(case_ingest[i]));
      end
      sequential_mode = 1'b1;
    endfunction

    // Every line in file order, with page starts found by the page-end rules
    // of the interface, so that each page is expected once its first line is
    // taken. A line closes its own page (line 63) and a truncated one before it.
    function automatic void queue_case_split();
      int     starts [$];
      int     page_tag;
      bit     open;
      offer_t offer;
      int     number;

      open = 1'b0;
      page_tag = 0;
      for (int i = 0; i < case_ingest_count; i++) begin
        if (!open || case_ingest[i][533:528] == 6'd0 || case_ingest[i][527:512] != 16'(page_tag)) begin
          starts.push_back(i);
          page_tag = case_ingest[i][527:512];
        end
        open = case_ingest[i][533:528] != 6'd63;
      end
      if (starts.size() != case_page_count) begin
        fail($sformatf("case %s: the page-end rules give %0d pages, the page list %0d", case_name, starts.size(),
                       case_page_count));
      end
      number = -1;
      for (int i = 0; i < case_ingest_count; i++) begin
        offer = make_offer(case_ingest[i]);
        if (number + 1 < starts.size() && starts[number + 1] == i) begin
          number++;
          offer.opens  = 1'b1;
          offer.closes = (i > 0 && case_ingest[i - 1][533:528] != 6'd63);
        end
        offer.page = case_page(number);
        if (case_ingest[i][533:528] == 6'd63) begin
          offer.closes = offer.closes + 1;
        end
        offer_q.push_back(offer);
      end
    endfunction

    // one page of a page-aligned case, expected once its first line is taken
    function automatic void queue_case_page(input int number);
      offer_t offer;
      for (int line = 0; line < 64; line++) begin
        offer        = make_offer(case_ingest[64 * number + line]);
        offer.opens  = (line == 0);
        offer.closes = (line == 63);
        offer.page   = case_page(number);
        offer_q.push_back(offer);
      end
    endfunction

    // ========================================================================
    // Reference encoding for generated pages
    // ========================================================================

    function automatic int encode_page(input logic [511:0] lines [64]);
      logic [1023:0]      planes [32];
      logic [1023:0]      xored [32];
      logic [65*512-1:0]  stream;
      logic [31:0]        word;
      logic [31:0]        previous;
      logic [31:0]        delta;
      int                 position;
      int                 plane;
      int                 run;
      int                 zeros;
      int                 count;

      previous = '0;
      for (int i = 0; i < 1024; i++) begin
        word     = lines[i / 16][32 * (i % 16) +: 32];
        delta    = (i == 0) ? 32'd0 : word - previous;
        previous = word;
        for (int j = 0; j < 32; j++) begin
          planes[j][i] = delta[j];
        end
      end
      xored[31] = planes[31];
      for (int j = 0; j < 31; j++) begin
        xored[j] = planes[j] ^ planes[j + 1];
      end

      // base, header, nonzero planes
      stream   = '0;
      position = 0;
      stream[31:0] = lines[0][31:0];
      position = 32;
      zeros    = 0;
      plane    = 31;
      while (plane >= 0) begin
        if (xored[plane] == '0) begin
          run = 0;
          while (plane - run >= 0 && xored[plane - run] == '0) begin
            run++;
          end
          stream[position] = 1'b1;
          stream[position + 1 +: 5] = 5'(run - 1);
          position += 6;
          plane    -= run;
          zeros    += run;
        end else begin
          stream[position] = 1'b0;
          position += 1;
          plane    -= 1;
        end
      end
      for (int j = 31; j >= 0; j--) begin
        if (xored[j] != '0) begin
          stream[position +: 1024] = xored[j];
          position += 1024;
        end
      end

      count = (position + 511) / 512;
      if (count != 2 * (32 - zeros) + 1) begin
        fail($sformatf("reference encoding gave %0d lines for %0d zero planes", count, zeros));
      end
      for (int k = 0; k < count; k++) begin
        generated_egress.push_back({7'd0, k == count - 1, stream[512 * k +: 512]});
      end
      return zeros;
    endfunction

    // Words follow a random walk whose steps have the given signed width, so
    // the width sets the number of zero planes (0: constant page, 32: random).
    function automatic void queue_generated_page(input int width);
      logic [511:0] lines [64];
      logic [31:0]  word;
      logic [31:0]  step;
      logic [15:0]  tag;
      page_t        page;
      offer_t       offer;
      int           start;

      word = random32();
      for (int i = 0; i < 1024; i++) begin
        if (i > 0) begin
          if (width >= 32) begin
            step = random32();
          end else if (width == 0) begin
            step = '0;
          end else begin
            step = random32() & ((32'd1 << width) - 1);
            if (step[width - 1]) begin
              step = step | ~((32'd1 << width) - 1);
            end
          end
          word = word + step;
        end
        lines[i / 16][32 * (i % 16) +: 32] = word;
      end

      tag                  = random32();
      start                = generated_egress.size();
      page.source          = 1;
      page.number          = generated_pages;
      page.tag             = tag;
      page.zeros           = encode_page(lines);
      page.lines           = generated_egress.size() - start;
      page.error           = 1'b0;
      page.unspecified     = 1'b0;
      page.egress_start    = start;
      page.sequence_number = 0;
      page.first_accept    = 0;
      generated_pages++;

      for (int line = 0; line < 64; line++) begin
        offer.data   = lines[line];
        offer.tag    = tag;
        offer.line   = 6'(line);
        offer.opens  = (line == 0);
        offer.closes = (line == 63);
        offer.page   = page;
        offer_q.push_back(offer);
      end
    endfunction

    // A page that opens with line 63 and ends with it, with the error flag
    // and unspecified content.
    function automatic void queue_one_line_page();
      page_t  page;
      offer_t offer;

      page.source          = 1;
      page.number          = generated_pages;
      page.tag             = random32();
      page.zeros           = 0;
      page.lines           = 0;
      page.error           = 1'b1;
      page.unspecified     = 1'b1;
      page.egress_start    = 0;
      page.sequence_number = 0;
      page.first_accept    = 0;
      generated_pages++;

      offer.data   = random512();
      offer.tag    = page.tag;
      offer.line   = 6'd63;
      offer.opens  = 1'b1;
      offer.closes = 1;
      offer.page   = page;
      offer_q.push_back(offer);
    endfunction

    // a stored page offered again, sharing its expected lines
    function automatic void requeue_page(input page_t page, input logic [511:0] lines [64]);
      offer_t offer;
      for (int line = 0; line < 64; line++) begin
        offer.data   = lines[line];
        offer.tag    = page.tag;
        offer.line   = 6'(line);
        offer.opens  = (line == 0);
        offer.closes = (line == 63);
        offer.page   = page;
        offer_q.push_back(offer);
      end
    endfunction

    function automatic string flit_text(input flit_t flits [$]);
      string text;
      text = "";
      foreach (flits[i]) begin
        if (!flits[i].gap) begin
          text = {text, $sformatf(" %s%04h", flits[i].start ? "S" : "d", flits[i].data)};
        end
      end
      return (text == "") ? " none" : text;
    endfunction

    task automatic ring_exchange(input flit_t send [$], output flit_t received [$]);
      if (ring_receive_q.size() != 0) begin
        fail($sformatf("ring flits that answer no packet:%s", flit_text(ring_receive_q)));
      end
      ring_sent_q.delete();
      foreach (send[i]) begin
        ring_send_q.push_back(send[i]);
      end
      while (ring_send_q.size() != 0) begin
        @(negedge ring_clk);
      end
      repeat (3) begin
        @(negedge ring_clk);
      end
      received = ring_receive_q;
      ring_receive_q.delete();
    endtask

    // sends flits and expects the given flits back, in order
    task automatic ring_expect(input flit_t send [$], input flit_t expected [$], input string what);
      flit_t received [$];
      bit    same;

      ring_exchange(send, received);
      same = received.size() == expected.size();
      foreach (expected[i]) begin
        if (same && (received[i].start != expected[i].start || received[i].data !== expected[i].data)) begin
          same = 1'b0;
        end
      end
      if (!same) begin
        fail($sformatf("%s: sent%s, expected back%s, got%s", what, flit_text(send), flit_text(expected), flit_text(received)));
      end
    endtask

    function automatic flit_t header_flit(input logic [15:0] data);
      return '{1'b1, data, 0, 1'b0};
    endfunction

    function automatic flit_t data_flit(input logic [15:0] data);
      return '{1'b0, data, 0, 1'b0};
    endfunction

    function automatic flit_t gap_flit();
      return '{1'b0, 16'd0, 0, 1'b1};
    endfunction

    function automatic logic [15:0] header(input bit write, input int hop, input logic [7:0] address);
      return {write, 1'b0, 1'b0, 5'(hop), address};
    endfunction

    task automatic ring_packet(input logic [15:0] head, input logic [15:0] data, output logic [15:0] answer_head,
                               output logic [15:0] answer_data);
      flit_t send [$];
      flit_t received [$];

      send.push_back(header_flit(head));
      send.push_back(data_flit(data));
      ring_exchange(send, received);
      packets_exchanged++;
      if (received.size() != 2 || received[0].start != 1'b1 || received[1].start != 1'b0) begin
        fail($sformatf("packet%s came back as%s", flit_text(send), flit_text(received)));
      end
      for (int i = 0; i < 2; i++) begin
        if (received[i].cycle != ring_sent_q[i].cycle + 1) begin
          fail($sformatf("ring flit %0d of packet%s forwarded after %0d ring_clk cycles, not one", i, flit_text(send),
                         received[i].cycle - ring_sent_q[i].cycle));
        end
      end
      answer_head = received[0].data;
      answer_data = received[1].data;
    endtask

    function automatic void model_write(input logic [7:0] address, input logic [15:0] value);
      case (address)
        REG_BASE_LO: begin
          staging_base_low = value;
        end
        REG_BASE_HI: begin
          staging_base_high = value[11:0];
        end
        REG_LOG_SEL: begin
          staging_log_select = value[5:0];
        end
        REG_COMMIT: begin
          commit_model();
        end
        default: begin
        end
      endcase
    endfunction

    // register value the bench knows; none for COMMIT and the status words
    function automatic bit model_read(input logic [7:0] address, output logic [15:0] value);
      value = '0;
      case (address)
        REG_BASE_LO: begin
          value = staging_base_low;
        end
        REG_BASE_HI: begin
          value = {4'd0, staging_base_high};
        end
        REG_LOG_SEL: begin
          value = {10'd0, staging_log_select};
        end
        REG_ACT_BASE_LO: begin
          value = committed_base[15:0];
        end
        REG_ACT_BASE_HI: begin
          value = {4'd0, committed_base[27:16]};
        end
        REG_ACT_LOG_SEL: begin
          value = {10'd0, committed_log_select};
        end
        REG_COMMIT: begin
          return 1'b0;
        end
        default: begin
          if (address >= REG_STATUS && address <= REG_LOG_INFO) begin
            return 1'b0;
          end
        end
      endcase
      return 1'b1;
    endfunction

    task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
      logic [15:0] head;
      logic [15:0] answer_head;
      logic [15:0] answer_data;

      head = header(1'b1, 0, address);
      ring_packet(head, value, answer_head, answer_data);
      if (answer_head !== (head | 16'h4000) || answer_data !== value) begin
        fail($sformatf("write of %04h to %02h answered %04h %04h, expected %04h %04h", value, address, answer_head,
                       answer_data, head | 16'h4000, value));
      end
      model_write(address, value);
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] value, output bit status_valid);
      logic [15:0] head;
      logic [15:0] answer_head;
      logic [15:0] expected;

      head = header(1'b0, 0, address);
      ring_packet(head, random32(), answer_head, value);
      if ((answer_head & 16'hDFFF) !== (head | 16'h4000)) begin
        fail($sformatf("read of %02h answered with header %04h, expected %04h", address, answer_head, head | 16'h4000));
      end
      status_valid = answer_head[13];
      if (model_read(address, expected) && value !== expected) begin
        fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
      end
    endtask

    task automatic configure_base(input logic [27:0] base);
      ring_write(REG_BASE_LO, base[15:0]);
      ring_write(REG_BASE_HI, {4'd0, base[27:16]});
      ring_write(REG_COMMIT, random32());
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic assert_main_reset();
      rst_n             = 1'b0;
      main_assert_cycle = clock_cycle;
      main_flushed      = 1'b0;
      main_resets++;
    endtask

    task automatic release_main_reset();
      rst_n              = 1'b1;
      main_release_cycle = clock_cycle;
    endtask

    task automatic assert_ring_reset();
      ring_rst_n        = 1'b0;
      ring_assert_cycle = ring_cycle;
      ring_resets++;
      staging_base_low      = '0;
      staging_base_high     = '0;
      staging_log_select    = '0;
      committed_base        = '0;
      committed_log_select  = '0;
      base_history.push_back('{28'd0, NEVER});
      ring_reset_base_entry = base_history.size() - 1;
    endtask

    task automatic release_ring_reset();
      ring_rst_n         = 1'b1;
      ring_release_cycle = ring_cycle;
      if (ring_reset_base_entry >= 0) begin
        base_history[ring_reset_base_entry].required_from = clock_cycle + settle_cycles;
      end
      ring_receive_q.delete();
    endtask

    // length in clk cycles, asserted and released on falling edges
    task automatic main_reset_pulse(input int length);
      @(negedge clk);
      assert_main_reset();
      repeat (length) begin
        @(negedge clk);
      end
      release_main_reset();
    endtask

    task automatic ring_reset_pulse(input int length);
      @(negedge ring_clk);
      assert_ring_reset();
      repeat (length) begin
        @(negedge ring_clk);
      end
      release_ring_reset();
    endtask

    // both resets, asserted within one clk cycle of each other
    task automatic both_reset_pulse(input int main_length, input int ring_length, input bit check_closed);
      @(negedge ring_clk);
      assert_ring_reset();
      @(negedge clk);
      assert_main_reset();
      fork
        begin
          repeat (main_length) begin
            @(negedge clk);
          end
          release_main_reset();
          ingest_closed_required = check_closed && !ring_rst_n;
        end
        begin
          repeat (ring_length) begin
            @(negedge ring_clk);
          end
          release_ring_reset();
          @(negedge ring_clk);
          ingest_closed_required = 1'b0;
        end
      join
      ingest_closed_required = 1'b0;
    endtask

    // ========================================================================
    // Status reads
    // ========================================================================

    task automatic wait_status_valid();
      logic [15:0] value;
      bit          valid;
      int          tries;
      tries = 0;
      valid = 1'b0;
      while (!valid) begin
        ring_read(REG_STATUS, value, valid);
        tries++;
        if (tries > 100) begin
          fail("status_valid never rose after the ring reset");
        end
      end
    endtask

    // a 32-bit counter as low word (snapshot) then high word, checked against
    // the counts the bench saw over the lag window
    task automatic check_counter(input logic [7:0] address, input int counter, input string name, input bit exact);
      logic [15:0] low_word;
      logic [15:0] high_word;
      bit          low_valid;
      bit          high_valid;
      longint      from_cycle;
      longint      low;
      longint      high;
      longint      value;

      from_cycle = clock_cycle;
      ring_read(address, low_word, low_valid);
      ring_read(address + 8'd1, high_word, high_valid);
      value = {high_word, low_word};
      if (!low_valid) begin
        if (exact) begin
          fail($sformatf("%s read without status_valid", name));
        end
        return;
      end
      if (exact) begin
        low  = count[counter];
        high = count[counter];
      end else begin
        count_range(counter, from_cycle - status_lag_cycles, clock_cycle, low, high);
      end
      if (value < low || value > high) begin
        fail($sformatf("%s reads %08h, expected %0s%08h%s", name, value, (low == high) ? "" : "between ", low,
                       (low == high) ? "" : $sformatf(" and %08h", high)));
      end
      if (observed_lag(counter, value, from_cycle) > largest_lag) begin
        largest_lag = observed_lag(counter, value, from_cycle);
      end
      counters_compared++;
    endtask

    // STATUS flags; line_error is checked when known set before the lag window
    task automatic check_status_flags(input bit exact, input int expected_discard);
      logic [15:0] value;
      bit          valid;
      longint      low;
      longint      high;

      ring_read(REG_STATUS, value, valid);
      if (!valid) begin
        if (exact) begin
          fail("STATUS read without status_valid");
        end
        return;
      end
      if (value[15:3] != 0) begin
        fail($sformatf("STATUS reads %04h with unnamed bits set", value));
      end
      if (exact) begin
        if (value[0] != 1'b1 || value[1] != (count[COUNT_LINE_ERROR] != 0)
            || (expected_discard >= 0 && value[2] != expected_discard[0])) begin
          fail($sformatf("STATUS reads %04h, expected ingest_open 1, line_error %0d, discard %0s", value,
                         count[COUNT_LINE_ERROR] != 0, (expected_discard >= 0) ? $sformatf("%0d", expected_discard) : "any"));
        end
      end else begin
        count_range(COUNT_LINE_ERROR, clock_cycle - status_lag_cycles, clock_cycle, low, high);
        if (low != 0 && value[1] != 1'b1) begin
          fail($sformatf("STATUS reads %04h with line_error clear after an error page", value));
        end
      end
    endtask

    task automatic check_running_status();
      check_status_flags(1'b0, -1);
      check_counter(REG_PAGES_OUT, COUNT_PAGES_OUT, "PAGES_OUT", 1'b0);
      check_counter(REG_LINES_OUT, COUNT_LINES_OUT, "LINES_OUT", 1'b0);
      if (!sequential_mode) begin
        check_counter(REG_PAGES_IN, COUNT_PAGES_IN, "PAGES_IN", 1'b0);
      end
    endtask

    task automatic wait_drained();
      while (offer_q.size() != 0 || expect_q.size() != 0 || closed_q.size() != 0) begin
        @(negedge clk);
      end
    endtask

    // Exact counters once traffic has stopped. A discarded page counts only in
    // DISCARDS and the discard bit, so the page list of a case, which leaves
    // it out, gives PAGES_IN.
    task automatic check_final_status(input int expected_discards);
      wait_drained();
      repeat (int'(status_lag_cycles)) begin
        @(negedge clk);
      end
      if (sequential_mode) begin
        set_count(COUNT_PAGES_IN, case_page_count);
      end
      check_counter(REG_PAGES_OUT, COUNT_PAGES_OUT, "PAGES_OUT", 1'b1);
      check_counter(REG_LINES_OUT, COUNT_LINES_OUT, "LINES_OUT", 1'b1);
      check_counter(REG_PAGES_IN, COUNT_PAGES_IN, "PAGES_IN", 1'b1);
      check_status_flags(1'b1, int'(expected_discards != 0));
      check_discards(expected_discards);
    endtask

    task automatic check_discards(input int expected_discards);
      logic [15:0] value;
      bit          valid;

      ring_read(REG_DISCARDS, value, valid);
      if (!valid || value != 16'(expected_discards)) begin
        fail($sformatf("DISCARDS reads %0d (status_valid %0b), expected %0d", value, valid, expected_discards));
      end
    endtask

    // ========================================================================
    // Extent-log record reads
    // ========================================================================

    // Selects a record whose descriptor has been seen, repeats the read until
    // the record carries the selected index, and compares it.
    task automatic check_log_record(input int index);
      logic [15:0] offset_low;
      logic [15:0] offset_high;
      logic [15:0] tag;
      logic [15:0] info;
      bit          valid;
      bit          ignored;
      record_t     record;
      int          tries;

      record = log_record[index];
      ring_write(REG_LOG_SEL, 16'(index) | (16'(random32()) & 16'hFFC0));
      ring_write(REG_COMMIT, random32());
      tries = 0;
      forever begin
        ring_read(REG_LOG_OFF_LO, offset_low, valid);
        ring_read(REG_LOG_OFF_HI, offset_high, ignored);
        ring_read(REG_LOG_TAG, tag, ignored);
        ring_read(REG_LOG_INFO, info, ignored);
        if (valid && info[5:0] == 6'(index)) begin
          break;
        end
        tries++;
        if (tries > 40) begin
          fail($sformatf("extent-log record %0d never came back with its index (last LOG_INFO %04h)", index, info));
        end
      end

      // a later page with the same index may have replaced the record
      if (sequence_next > record.sequence_number + 64 || !log_record[index].valid
          || log_record[index].sequence_number != record.sequence_number) begin
        return;
      end
      if (offset_high[15:12] != 0 || info[15:13] != 0 || offset_low !== record.offset[15:0]
          || offset_high[11:0] !== record.offset[27:16] || tag !== record.tag || info[11:6] != 6'(record.zeros)
          || info[12] != record.error) begin
        fail($sformatf("extent-log record %0d reads offset %03h%04h tag %04h info %04h, expected offset %07h tag %04h zeros %0d error %0b",
                       index, offset_high, offset_low, tag, info, record.offset, record.tag, record.zeros, record.error));
      end
      records_compared++;
    endtask

    // Words not marked snapshot come from the snapshot as it stands, so a
    // record stays readable after LOG_SEL has moved on, until this node
    // executes a read of LOG_OFF_LO. Writes to the snapshot addresses are
    // ignored and take no snapshot (interface section 4.5).
    task automatic check_log_snapshot();
      int          first;
      int          second;
      logic [15:0] offset_high;
      logic [15:0] tag;
      logic [15:0] info;
      bit          valid;
      flit_t       send [$];
      flit_t       expected [$];
      logic [7:0]  snapshot_addresses [6];

      first = pick_log_index();
      if (first < 0) begin
        fail("no extent-log record to check the snapshot with");
      end
      check_log_record(first);
      second = pick_log_index();
      if (second < 0 || log_record[second].tag == log_record[first].tag) begin
        return;
      end
      ring_write(REG_LOG_SEL, 16'(second));
      ring_write(REG_COMMIT, random32());
      wait_cycles(int'(status_lag_cycles) * 2);

      // reads of snapshot words that this node does not execute
      send     = {header_flit(header(0, 1, REG_LOG_OFF_LO)), data_flit(16'h1234)};
      expected = {header_flit(header(0, 0, REG_LOG_OFF_LO)), data_flit(16'h1234)};
      ring_expect(send, expected, "snapshot read for the next node");
      send     = {header_flit(header(0, 0, REG_STATUS) | 16'h4000), data_flit(16'h4321)};
      expected = send;
      ring_expect(send, expected, "answered snapshot read");
      send     = {header_flit(header(0, 0, REG_LINES_OUT) | 16'h6000), data_flit(16'h5678)};
      expected = send;
      ring_expect(send, expected, "answered snapshot read with status_valid");
      send     = {header_flit(header(0, 5, REG_PAGES_IN)), data_flit(16'h8765)};
      expected = {header_flit(header(0, 4, REG_PAGES_IN)), data_flit(16'h8765)};
      ring_expect(send, expected, "snapshot read for a far node");

      // writes to every snapshot address, executed by this node
      snapshot_addresses = '{REG_STATUS, REG_PAGES_IN, REG_PAGES_OUT, REG_LINES_OUT, REG_DISCARDS, REG_LOG_OFF_LO};
      foreach (snapshot_addresses[i]) begin
        ring_write(snapshot_addresses[i], 16'h0000);
        ring_write(snapshot_addresses[i], 16'hFFFF);
      end

      // the following words of the record, still from the first snapshot
      ring_read(REG_LOG_OFF_HI, offset_high, valid);
      ring_read(REG_LOG_TAG, tag, valid);
      ring_read(REG_LOG_INFO, info, valid);
      if (offset_high !== {4'd0, log_record[first].offset[27:16]} || tag !== log_record[first].tag
          || info[5:0] != 6'(first)) begin
        fail($sformatf("LOG_OFF_HI %04h, LOG_TAG %04h and LOG_INFO %04h changed without an executed read of LOG_OFF_LO, after reads for other nodes and writes to the snapshot addresses (record %0d still expected)",
                       offset_high, tag, info, first));
      end

      // the writes changed no register, counter or flag
      check_register_values();
      check_final_status(0);
      check_log_record(second);
      records_compared++;
    endtask

    // a record of a page whose descriptor was seen, other than the selected one
    function automatic int pick_log_index();
      int candidates [$];
      for (int i = 0; i < 64; i++) begin
        if (log_record[i].valid && i != int'(committed_log_select) && sequence_next <= log_record[i].sequence_number + 60) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        return -1;
      end
      return candidates[random_range(0, candidates.size() - 1)];
    endfunction

    // ========================================================================
    // Common steps
    // ========================================================================

    bit feeder_on   = 1'b0;
    int feeder_next = 0;

    // page-aligned case pages in a loop, a few pages ahead of ingest
    task automatic feeder();
      while (feeder_on) begin
        if (offer_q.size() < 128) begin
          queue_case_page(feeder_next % case_page_count);
          feeder_next++;
        end
        @(negedge clk);
      end
    endtask

    task automatic start_feeder();
      feeder_on = 1'b1;
      fork
        feeder();
      join_none
    endtask

    task automatic stop_feeder();
      feeder_on = 1'b0;
      @(negedge clk);
      // keep whole pages only
      while (offer_q.size() != 0 && offer_q[offer_q.size() - 1].line != 6'd63) begin
        void'(offer_q.pop_back());
      end
    endtask

    task automatic wait_cycles(input int cycles);
      repeat (cycles) begin
        @(negedge clk);
      end
    endtask

    task automatic wait_ring_cycles(input int cycles);
      repeat (cycles) begin
        @(negedge ring_clk);
      end
    endtask

    task automatic wait_descriptors(input int pages);
      longint target;
      target = descriptors_seen + pages;
      while (descriptors_seen < target) begin
        @(negedge clk);
      end
    endtask

    task automatic wait_ingest_stalled(input int cycles);
      while (ingest_stall_run < cycles) begin
        @(negedge clk);
      end
    endtask

    function automatic logic [27:0] random_base();
      return 28'(random32());
    endfunction

    // Both resets from time zero, then a base committed. The ring reset ends
    // after the main one, as in the case of design review L2.
    task automatic start_bench(input int main_length, input int ring_length);
      fork
        begin
          repeat (main_length) begin
            @(negedge clk);
          end
          release_main_reset();
          ingest_closed_required = !ring_rst_n;
        end
        begin
          repeat (ring_length) begin
            @(negedge ring_clk);
          end
          release_ring_reset();
          @(negedge ring_clk);
          ingest_closed_required = 1'b0;
        end
      join
      ingest_closed_required = 1'b0;
      wait_ring_cycles(4);
      configure_base(random_base());
      wait_cycles(int'(settle_cycles));
    endtask

    task automatic print_cycles();
      figure("cycles", $sformatf("%0d", clock_cycle));
    endtask

    function automatic real edge_ns(input longint edge_number);
      return (real'(edge_number - 1) * real'(clock_low_ps + clock_high_ps) + real'(clock_low_ps)) / 1000.0;
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    // sustained rate on compressible pages with egress_ready high
    task automatic test_workload();
      real rate;

      load_case("workload");
      require_page_aligned();
      start_bench(100, 20);
      meter_on   = 1'b1;
      meter_from = 0;
      meter_to   = case_page_count - 1;
      for (int page = 0; page < case_page_count; page++) begin
        queue_case_page(page);
      end
      wait_drained();
      rate = real'(meter_lines) / real'(meter_last - meter_first);
      figure("ingest_lines_per_cycle", $sformatf("%0.4f", rate));
      figure("workload_start_ns", $sformatf("%0.1f", edge_ns(meter_first)));
      figure("workload_end_ns", $sformatf("%0.1f", edge_ns(meter_last)));
      $display("workload: %0d lines accepted from cycle %0d to %0d", meter_lines, meter_first, meter_last);
      if (LANES == 16 && rate < 1.0) begin
        fail($sformatf("sustained ingest rate %0.4f lines per cycle, below one", rate));
      end
      check_final_status(0);
    endtask

    // random egress_ready and ingest_valid, and 1, 1, 0, 1 in mid-page
    task automatic test_backpressure();
      load_case("mixed");
      require_page_aligned();
      start_bench(100, 20);
      for (int page = 0; page < case_page_count; page++) begin
        queue_case_page(page);
      end
      egress_mode  = EGRESS_RANDOM;
      trigger_kind = 1;
      while (offer_q.size() != 0 || expect_q.size() != 0) begin
        egress_percent = random_range(1, 4) * 25;
        ingest_percent = random_range(2, 4) * 25;
        wait_cycles(random_range(100, 400));
      end
      egress_mode = EGRESS_HIGH;
      check_final_status(0);
    endtask

    // design review O2: a full store, then exactly one line per cycle again
    task automatic test_recovery();
      real rate;

      load_case("workload");
      require_page_aligned();
      start_bench(100, 20);
      meter_on   = 1'b1;
      meter_from = 20;
      meter_to   = case_page_count - 1;
      for (int page = 0; page < case_page_count; page++) begin
        queue_case_page(page);
      end
      egress_mode = EGRESS_LOW;
      wait_ingest_stalled(300);
      $display("recovery: ingest stalled with %0d pages taken, egress released at cycle %0d", sequence_next, clock_cycle);
      egress_mode = EGRESS_HIGH;
      wait_drained();
      rate = real'(meter_lines) / real'(meter_last - meter_first);
      figure("recovery_lines_per_cycle", $sformatf("%0.4f", rate));
      $display("recovery: %0d lines of pages %0d to %0d in cycles %0d to %0d", meter_lines, meter_from, meter_to,
               meter_first, meter_last);
      if (LANES == 16 && meter_last - meter_first != meter_lines - 1) begin
        fail($sformatf("after the store filled, %0d lines took %0d cycles, not one line per cycle", meter_lines,
                       meter_last - meter_first + 1));
      end
      check_final_status(0);
    endtask

    // lost, repeated and out-of-order lines, tag change, late start, truncation
    task automatic test_errors();
      // The page list assumes that no truncated page meets a full store. The
      // short and incompressible pages of this case let the store fill at full
      // rate, so a new page is offered only while few pages are in flight.
      load_case("errors");
      start_bench(100, 20);
      queue_case_split();
      pages_in_flight = (LANES == 16) ? 5 : 3;
      while (offer_q.size() != 0 || expect_q.size() != 0) begin
        ingest_percent = random_chance(50) ? 100 : random_range(50, 95);
        wait_cycles(random_range(50, 300));
      end
      check_final_status(0);
    endtask

    // truncated pages meet a full store and are discarded, more than 255 of them
    task automatic test_discard();
      int discards;

      load_case("discard");
      if (LANES != 16) begin
        fail("the discard case is built for the store of LANES = 16");
      end

      // Every page of the case starts with line 0, and the discarded ones
      // are not in its page list. Page 10 and the pages of a line 0 alone
      // after it are discarded, the last one by line 0 of page 11.
      discards = -case_page_count;
      for (int i = 0; i < case_ingest_count; i++) begin
        if (case_ingest[i][533:528] == 6'd0) begin
          discards++;
        end
      end

      start_bench(100, 20);
      queue_case_sequential();
      egress_mode = EGRESS_LOW;
      while (line_zero_accepts < 10 + discards) begin
        @(negedge clk);
        if (ingest_stall_run > 2000) begin
          fail("ingest stopped before the line 0 of page 11: the store did not take ten pages");
        end
      end
      wait_cycles(16);
      $display("discard: page 11 line 0 taken after %0d discards, ingest stalled for %0d cycles",
               discards, ingest_stall_run);

      // Design review I1: status with egress still stopped and the status
      // copy settled. Every truncated page of the case is discarded, so only
      // the pages ended by line 63 count in PAGES_IN, and line_error stays
      // clear.
      wait_ingest_stalled(int'(status_lag_cycles));
      set_count(COUNT_PAGES_IN, line_last_accepts);
      check_counter(REG_PAGES_IN, COUNT_PAGES_IN, "PAGES_IN", 1'b1);
      check_status_flags(1'b1, 1);
      check_discards(discards);
      $display("discard: PAGES_IN %0d and STATUS checked with the store full, egress released at cycle %0d",
               line_last_accepts, clock_cycle);
      egress_mode = EGRESS_HIGH;
      check_final_status(discards);
    endtask

    // one-line pages released after stalls, with extent-log reads, then
    // the close-read bursts of close_bypass_rounds
    task automatic test_oneline_burst();
      bit running;
      int index;

      load_case("oneline");
      require_page_aligned();
      start_bench(100, 20);
      for (int page = 0; page < case_page_count; page++) begin
        queue_case_page(page);
      end
      running = 1'b1;
      fork
        begin
          for (int round = 0; round < 2; round++) begin
            egress_mode = EGRESS_LOW;
            while (ingest_stall_run < 200 && offer_q.size() != 0) begin
              @(negedge clk);
            end
            wait_cycles(100);
            while ((round == 0 && pages_emitted < 20) || (round == 1 && (offer_q.size() != 0 || expect_q.size() != 0))) begin
              egress_mode = EGRESS_HIGH;
              wait_cycles(random_range(1, 10));
              egress_mode = EGRESS_LOW;
              wait_cycles(random_range(1, 4));
            end
          end
          egress_mode = EGRESS_HIGH;
          wait_drained();
          running = 1'b0;
        end
        begin
          while (running) begin
            index = pick_log_index();
            if (index >= 0) begin
              check_log_record(index);
            end else begin
              wait_ring_cycles(10);
            end
          end
        end
      join
      check_final_status(0);

      // Pages of one ingest line fill the store back to back behind
      // compressible pages, with egress stopped. The store must stop taking
      // lines once the half of the next page is full, whichever page filled it.
      for (int leading = 0; leading < 12; leading++) begin
        egress_mode = EGRESS_LOW;
        for (int page = 0; page < leading; page++) begin
          queue_generated_page(random_range(0, 12));
        end
        for (int page = 0; page < 6; page++) begin
          queue_one_line_page();
        end
        for (int page = 0; page < 3; page++) begin
          queue_generated_page(random_range(0, 12));
        end
        while (ingest_stall_run < 100 && offer_q.size() != 0) begin
          @(negedge clk);
        end
        wait_cycles(50);
        egress_mode = EGRESS_HIGH;
        wait_drained();
      end
      close_bypass_rounds();
      if (LANES == 16) begin
        slot_release_rounds();
      end
      check_final_status(0);
    endtask

    // design review R2 and L6: close reads in every cycle around a new record
    task automatic close_bypass_rounds();
      // Constant pages take one egress line each. They wait behind egress
      // while egress_ready is low and close in consecutive cycles once it
      // rises. The rise is swept over 40 cycles after the last ingest line,
      // so that in some rounds a page's record forms during that burst and
      // its own close read comes while the record is still held.
      for (int release_delay = 0; release_delay < 40; release_delay++) begin
        egress_mode = EGRESS_LOW;
        for (int page = 0; page < 10; page++) begin
          queue_generated_page(0);
        end
        while (offer_q.size() != 0) begin
          @(negedge clk);
        end
        wait_cycles(release_delay);
        egress_mode = EGRESS_HIGH;
        wait_drained();

        // records of the late pages, written after their close reads
        for (longint page = sequence_next - 3; page < sequence_next; page++) begin
          check_log_record(int'(page % 64));
        end
      end
    endtask

    // design review O2 and interface section 7: ingest_ready after a slot
    // release. Seven one-line pages from an even page on fill half 0 and
    // leave one slot free in half 1. Two more pages follow after a delay
    // swept over the end of the first page's reads. The first of them takes
    // the free slot at once, and the second must be accepted exactly when the
    // first page's slot comes back, two cycles before its last read. The
    // rounds need the four slots a half and 64 reads a page of 16 lanes.
    task automatic slot_release_rounds();
      longint first;
      longint issue;
      longint expected;
      int     reads;
      bit     held;

      for (int delay = 56; delay <= 72; delay++) begin
        egress_mode = EGRESS_HIGH;
        wait_drained();
        if (sequence_next % 2 != 0) begin
          queue_generated_page(0);
          wait_drained();
        end
        wait_cycles(20);

        // seven pages from an empty store, then two after the delay
        release_accepts.delete();
        release_offer_edge = -1;
        release_watch      = 1'b1;
        for (int page = 0; page < 7; page++) begin
          queue_one_line_page();
        end
        while (release_accepts.size() < 7) begin
          @(negedge clk);
        end
        first = release_accepts[0];
        if (release_accepts[6] != first + 6) begin
          fail($sformatf("seven one-line pages offered back to back at an empty store took %0d cycles",
                         release_accepts[6] - first + 1));
        end
        while (clock_cycle + 2 < first + delay) begin
          @(negedge clk);
        end
        queue_one_line_page();
        queue_one_line_page();
        while (release_accepts.size() < 9) begin
          @(negedge clk);
        end
        release_watch = 1'b0;

        // Reads of the first page from four cycles after its line, none
        // three cycles after a line of the same half was accepted
        issue = first + 4;
        reads = 0;
        forever begin
          held = 1'b0;
          for (int page = 2; page < 9; page += 2) begin
            held |= release_accepts[page] == issue - 3;
          end
          if (!held) begin
            reads++;
            if (reads == 64) begin
              break;
            end
          end
          issue++;
        end

        // the waiting page, unless it came after the release
        expected = issue - 2;
        if (release_accepts[7] + 1 > expected) begin
          expected = release_accepts[7] + 1;
        end else begin
          release_waits++;
        end
        if (release_accepts[7] != release_offer_edge) begin
          fail($sformatf("slot release round %0d: a page offered at edge %0d with a free slot in its half was accepted at edge %0d",
                         delay, release_offer_edge - first, release_accepts[7] - first));
        end
        if (release_accepts[8] != expected) begin
          fail($sformatf("slot release round %0d: the page waiting for the first page's slot was accepted at edge %0d, expected %0d (last read at edge %0d, all counted from the first page's line)",
                         delay, release_accepts[8] - first, expected - first, issue - first));
        end
        release_rounds++;
      end
      wait_drained();
    endtask

    task automatic test_close_bypass();
      start_bench(100, 20);
      close_bypass_rounds();
      check_final_status(0);
    endtask

    // design review O1: three low egress_ready cycles swept over one-zero pages
    task automatic test_onezero_guard();
      load_case("onezero");
      require_page_aligned();
      start_bench(100, 20);
      for (int page = 0; page < case_page_count; page++) begin
        queue_case_page(page);
      end
      trigger_kind = 2;
      wait_drained();
      check_final_status(0);
    endtask

    // register map, packets, commits in traffic, counters, extent log
    task automatic test_ring();
      bit     running;
      int          index;
      int          choice;
      int          step;
      int          commits;
      logic [27:0] bases [4];

      load_case("workload");
      require_page_aligned();
      start_bench(100, 20);
      wait_status_valid();
      check_register_map();
      check_broken_packets();
      configure_base(random_base());

      // region bases whose both halves change, one near the top of the range
      bases[0] = 28'hFFF_FF00;
      bases[1] = 28'h000_FFFF;
      bases[2] = 28'h001_0000;
      bases[3] = random_base();

      // the case twice, so that the extent-log index wraps
      for (int page = 0; page < 2 * case_page_count; page++) begin
        queue_case_page(page % case_page_count);
      end
      egress_mode    = EGRESS_RANDOM;
      egress_percent = 90;
      running        = 1'b1;
      step           = 0;
      commits        = 0;
      fork
        begin
          wait_drained();
          running = 1'b0;
        end
        begin
          while (running) begin
            choice = step % 5;
            step++;
            case (choice)
              0: begin
                // staging only, then commit with traffic running
                if (random_chance(50)) begin
                  ring_write(REG_BASE_LO, bases[commits % 4][15:0]);
                  wait_cycles(random_range(20, 200));
                  ring_write(REG_BASE_HI, {4'd0, bases[commits % 4][27:16]});
                end else begin
                  ring_write(REG_BASE_HI, {4'd0, bases[commits % 4][27:16]});
                  wait_cycles(random_range(20, 200));
                  ring_write(REG_BASE_LO, bases[commits % 4][15:0]);
                end
                wait_cycles(random_range(20, 200));
                ring_write(REG_COMMIT, random32());
                commits++;
              end
              1, 3: begin
                check_running_status();
              end
              2: begin
                index = pick_log_index();
                if (index >= 0) begin
                  check_log_record(index);
                end
              end
              default: begin
                check_register_values();
              end
            endcase
          end
        end
      join
      egress_mode = EGRESS_HIGH;
      check_final_status(0);

      // records of finished pages, each selected and read back
      for (int i = 0; i < 12; i++) begin
        index = pick_log_index();
        if (index >= 0) begin
          check_log_record(index);
        end
      end
      check_log_snapshot();

      if (rolling_run) begin
        check_rolling_counters();
      end
    endtask

    // LINES_OUT read while its low word carries into the high word
    task automatic check_rolling_counters();
      bit           running;
      logic [511:0] lines [64];
      page_t        page;

      // one random page, offered again until 65,536 egress lines have passed
      queue_generated_page(32);
      for (int line = 0; line < 64; line++) begin
        lines[line] = offer_q[line].data;
      end
      page = offer_q[0].page;
      running = 1'b1;
      fork
        begin
          while (count[COUNT_LINES_OUT] < 65536 + 1500) begin
            if (offer_q.size() < 128) begin
              requeue_page(page, lines);
            end
            @(negedge clk);
          end
          wait_drained();
          running = 1'b0;
        end
        begin
          check_counter_across_carry();
          while (running) begin
            if (count[COUNT_LINES_OUT] > 65536 - 1500 && count[COUNT_LINES_OUT] < 65536 + 1500) begin
              check_counter(REG_LINES_OUT, COUNT_LINES_OUT, "LINES_OUT", 1'b0);
            end else begin
              wait_ring_cycles(20);
            end
          end
        end
      join
      check_final_status(0);
      $display("ring: LINES_OUT carried into its high word at %0d lines", count[COUNT_LINES_OUT]);
    endtask

    // LINES_OUT low word before the carry and high word well after it: the
    // high word must come from the snapshot that the low word took
    task automatic check_counter_across_carry();
      logic [15:0] low_word;
      logic [15:0] high_word;
      bit          valid;
      bit          ignored;
      longint      from_cycle;
      longint      low;
      longint      high;
      longint      value;

      while (count[COUNT_LINES_OUT] < 65536 - 200) begin
        @(negedge clk);
      end
      from_cycle = clock_cycle;
      ring_read(REG_LINES_OUT, low_word, valid);
      while (count[COUNT_LINES_OUT] < 65536 + 200 + status_lag_cycles) begin
        @(negedge clk);
      end
      ring_read(REG_LINES_OUT_HI, high_word, ignored);
      value = {high_word, low_word};
      count_range(COUNT_LINES_OUT, from_cycle - status_lag_cycles, clock_cycle, low, high);
      if (!valid || value < low || value > high) begin
        fail($sformatf("LINES_OUT read as %04h before its carry and %04h after it, expected a value between %08h and %08h",
                       low_word, high_word, low, high));
      end
      counters_compared++;
    endtask

    task automatic check_register_values();
      logic [15:0] value;
      bit          valid;
      ring_read(REG_BASE_LO, value, valid);
      ring_read(REG_BASE_HI, value, valid);
      ring_read(REG_LOG_SEL, value, valid);
      ring_read(REG_ACT_BASE_LO, value, valid);
      ring_read(REG_ACT_BASE_HI, value, valid);
      ring_read(REG_ACT_LOG_SEL, value, valid);
    endtask

    task automatic check_register_map();
      logic [15:0] value;
      bit          valid;
      logic [7:0]  unlisted [$];
      logic [15:0] patterns [4];

      // reset values, then counters and flags at idle
      for (int address = 0; address < 8'h20; address++) begin
        ring_read(8'(address), value, valid);
        if (address >= REG_STATUS && address <= REG_DISCARDS && address != REG_STATUS && value != 0) begin
          fail($sformatf("status register %02h reads %04h before any traffic", address, value));
        end
        if (address == REG_STATUS && value != 16'h0001) begin
          fail($sformatf("STATUS reads %04h at idle, expected ingest_open only", value));
        end
      end

      // staging registers keep their named bits only
      patterns = '{16'hFFFF, 16'h0000, 16'h5555, 16'hAAAA};
      foreach (patterns[i]) begin
        ring_write(REG_BASE_LO, patterns[i]);
        ring_write(REG_BASE_HI, ~patterns[i]);
        ring_write(REG_LOG_SEL, patterns[i] ^ 16'h0F0F);
        check_register_values();
      end
      ring_write(REG_BASE_LO, 16'hA5C3);
      ring_write(REG_BASE_HI, 16'hFABC);
      ring_write(REG_LOG_SEL, 16'hFFE7);
      check_register_values();
      ring_write(REG_COMMIT, 16'h0000);
      check_register_values();
      ring_write(REG_BASE_LO, 16'h1357);
      check_register_values();
      ring_write(REG_COMMIT, 16'hFFFF);
      check_register_values();

      // read-only and unlisted addresses ignore writes, also through aliases
      unlisted = {8'h07, 8'h08, 8'h0F, 8'h1C, 8'h1F, 8'h20, 8'h23, 8'h40, 8'h44, 8'h80, 8'h83, 8'hC0, 8'hFF};
      for (int address = REG_ACT_BASE_LO; address <= REG_ACT_LOG_SEL; address++) begin
        ring_write(8'(address), 16'hFFFF);
      end
      for (int address = REG_STATUS; address <= REG_LOG_INFO; address++) begin
        ring_write(8'(address), 16'hFFFF);
      end
      foreach (unlisted[i]) begin
        ring_write(unlisted[i], 16'hFFFF);
      end
      check_register_values();
      foreach (unlisted[i]) begin
        ring_read(unlisted[i], value, valid);
      end
      for (int address = REG_STATUS; address <= REG_DISCARDS; address++) begin
        ring_read(8'(address), value, valid);
        if ((address == REG_STATUS && value != 16'h0001) || (address != REG_STATUS && value != 0)) begin
          fail($sformatf("status register %02h reads %04h after a write to it", address, value));
        end
      end
    endtask

    task automatic check_broken_packets();
      flit_t       send [$];
      flit_t       expected [$];
      logic [15:0] value;
      bit          valid;

      ring_write(REG_BASE_LO, 16'h2468);

      // write header without data, ended by a read header
      send     = {header_flit(header(1, 0, REG_BASE_LO)), header_flit(header(0, 0, REG_BASE_LO)), data_flit(16'hBEEF)};
      expected = {header_flit(header(1, 0, REG_BASE_LO) | 16'h4000), header_flit(header(0, 0, REG_BASE_LO) | 16'h6000),
                   data_flit(16'h2468)};
      ring_expect(send, expected, "write header without data");

      // a data flit that completes no packet
      send     = {data_flit(16'h1111)};
      expected = {};
      ring_expect(send, expected, "lone data flit");
      send     = {header_flit(header(1, 0, REG_LOG_SEL)), data_flit(16'h0015), data_flit(16'h002A)};
      expected = {header_flit(header(1, 0, REG_LOG_SEL) | 16'h4000), data_flit(16'h0015)};
      ring_expect(send, expected, "extra data flit");
      model_write(REG_LOG_SEL, 16'h0015);

      // packets for later nodes pass with hop counted down and do nothing
      send     = {header_flit(header(1, 1, REG_BASE_LO)), data_flit(16'h9999)};
      expected = {header_flit(header(1, 0, REG_BASE_LO)), data_flit(16'h9999)};
      ring_expect(send, expected, "write for the next node");
      send     = {header_flit(header(0, 31, REG_BASE_LO)), data_flit(16'h7777)};
      expected = {header_flit(header(0, 30, REG_BASE_LO)), data_flit(16'h7777)};
      ring_expect(send, expected, "read for a far node");

      // answered packets pass unchanged
      send     = {header_flit(header(1, 0, REG_BASE_LO) | 16'h4000), data_flit(16'h5555)};
      expected = send;
      ring_expect(send, expected, "answered write");
      send     = {header_flit(header(0, 0, REG_BASE_LO) | 16'h6000), data_flit(16'h3333)};
      expected = send;
      ring_expect(send, expected, "answered read");

      // a header alone, then a gap inside a packet
      send     = {header_flit(header(1, 0, REG_BASE_LO))};
      expected = {header_flit(header(1, 0, REG_BASE_LO) | 16'h4000)};
      ring_expect(send, expected, "write header alone");
      ring_read(REG_BASE_LO, value, valid);
      send     = {header_flit(header(1, 0, REG_BASE_HI)), gap_flit(), gap_flit(), gap_flit(), data_flit(16'h0321)};
      expected = {header_flit(header(1, 0, REG_BASE_HI) | 16'h4000), data_flit(16'h0321)};
      ring_expect(send, expected, "packet with idle cycles between its flits");
      model_write(REG_BASE_HI, 16'h0321);
      check_register_values();
    endtask

    // design review L1 and L2: rst_n alone, also with egress stuck, and rst_n
    // ending before the ring reset
    task automatic test_reset_main();
      load_case("workload");
      require_page_aligned();
      start_bench(100, 20);
      start_feeder();

      // mid-page, egress_ready high, a line offered across the release
      wait_descriptors(4);
      wait_cycles(random_range(0, 63));
      main_reset_pulse(100);
      wait_descriptors(4);
      check_running_status();

      // egress_valid high and egress_ready held low through the reset, with
      // the store full of pages that must all be lost
      egress_mode = EGRESS_LOW;
      wait_ingest_stalled(50);
      if (egress_valid !== 1'b1) begin
        fail("egress_valid low with the store full");
      end
      main_reset_pulse(64);
      wait_cycles(200);
      egress_mode      = EGRESS_AFTER_VALID;
      after_valid_wait = 1;
      wait_descriptors(4);
      egress_mode = EGRESS_HIGH;
      wait_descriptors(2);

      // both resets, rst_n ends first: ingest stays closed
      both_reset_pulse(64, 16, 1'b1);
      wait_descriptors(3);
      wait_ring_cycles(4);
      configure_base(random_base());
      wait_descriptors(3);
      both_reset_pulse(64, 40, 1'b1);
      wait_ring_cycles(4);
      configure_base(random_base());
      wait_descriptors(3);
      check_running_status();
      stop_feeder();
      check_final_status(0);
    endtask

    // ring reset alone, in traffic and in a packet
    task automatic test_reset_ring();
      flit_t       send [$];
      flit_t       received [$];
      logic [15:0] value;
      bit          valid;
      bit          answered;

      load_case("errors");
      start_bench(100, 20);
      queue_case_split();
      pages_in_flight = (LANES == 16) ? 5 : 3;
      egress_mode     = EGRESS_HIGH;

      // status with line_error set before the reset
      while (count[COUNT_LINE_ERROR] == 0) begin
        @(negedge clk);
      end
      wait_cycles(int'(status_lag_cycles));
      check_running_status();

      // ring reset in traffic, flits in the first ring_clk cycles after it
      ring_reset_pulse(20);
      ring_send_q.push_back(data_flit(16'h0001));
      ring_send_q.push_back(header_flit(header(0, 0, REG_STATUS)));
      ring_send_q.push_back(data_flit(16'h0002));
      ring_send_q.push_back(data_flit(16'h0003));
      ring_sent_q.delete();
      wait_ring_cycles(8);
      received = ring_receive_q;
      ring_receive_q.delete();
      if (received.size() != 0) begin
        // executed as the first start after the reset: dropped data flits stay dropped
        if (received.size() != 2 || received[0].start != 1'b1 || received[1].start != 1'b0
            || (received[0].data & 16'hDFFF) != (header(0, 0, REG_STATUS) | 16'h4000)) begin
          fail($sformatf("flits after the ring reset came back as%s", flit_text(received)));
        end
        if (received[0].data[13] && received[0].cycle <= ring_release_cycle + 3) begin
          fail("status_valid set in the first ring_clk cycles after the ring reset");
        end
      end
      wait_status_valid();
      check_running_status();
      check_register_values();

      // traffic now takes base 0; commit another
      wait_cycles(400);
      configure_base(random_base());

      // ring reset between a write header and its data flit, which comes
      // after the reset and must not complete the packet
      ring_write(REG_LOG_SEL, 16'h0011);
      ring_send_q.push_back(header_flit(header(1, 0, REG_BASE_LO)));
      while (ring_send_q.size() != 0) begin
        @(negedge ring_clk);
      end
      assert_ring_reset();
      wait_ring_cycles(16);
      release_ring_reset();
      ring_send_q.push_back(data_flit(16'hCAFE));
      wait_ring_cycles(4);
      ring_send_q.push_back(data_flit(16'hBEEF));
      wait_ring_cycles(4);
      if (ring_receive_q.size() != 0) begin
        fail($sformatf("data flits after a reset inside a packet came back:%s", flit_text(ring_receive_q)));
      end
      check_register_values();

      // a write in the first ring_clk cycle after the reset: done whole or not at all
      ring_reset_pulse(16);
      send = {header_flit(header(1, 0, REG_BASE_HI)), data_flit(16'h0ABC)};
      ring_exchange(send, received);
      answered = received.size() != 0;
      if (answered && (received.size() != 2 || received[0].data != (header(1, 0, REG_BASE_HI) | 16'h4000)
                       || received[1].data != 16'h0ABC)) begin
        fail($sformatf("write in the first cycle after the ring reset came back as%s", flit_text(received)));
      end
      if (answered) begin
        model_write(REG_BASE_HI, 16'h0ABC);
      end
      check_register_values();
      wait_status_valid();
      configure_base(random_base());

      // ring reset while answers are on their way back
      ring_send_q.push_back(header_flit(header(0, 0, REG_PAGES_OUT)));
      ring_send_q.push_back(data_flit(16'h0000));
      ring_send_q.push_back(header_flit(header(0, 0, REG_LINES_OUT)));
      ring_send_q.push_back(data_flit(16'h0000));
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_reset_pulse(16);
      wait_ring_cycles(4);
      wait_status_valid();
      check_running_status();
      configure_base(random_base());

      egress_mode = EGRESS_HIGH;
      check_final_status(0);

      // sticky bits and counters clear with rst_n only
      main_reset_pulse(64);
      wait_cycles(int'(status_lag_cycles) * 2);
      check_status_flags(1'b1, 0);
      check_counter(REG_PAGES_OUT, COUNT_PAGES_OUT, "PAGES_OUT", 1'b1);
      check_counter(REG_LINES_OUT, COUNT_LINES_OUT, "LINES_OUT", 1'b1);
      check_counter(REG_PAGES_IN, COUNT_PAGES_IN, "PAGES_IN", 1'b1);
    endtask

    // minimum-length resets alone and together, and rst_n swept over the
    // cycles of a mirror transfer
    task automatic traffic_and_read(input int pages, input bit full);
      logic [15:0] value;
      bit          valid;
      wait_descriptors(pages);
      if (full) begin
        check_running_status();
        ring_read(REG_ACT_BASE_LO, value, valid);
        ring_read(REG_ACT_BASE_HI, value, valid);
      end else begin
        check_counter(REG_PAGES_OUT, COUNT_PAGES_OUT, "PAGES_OUT", 1'b0);
      end
    endtask

    task automatic test_reset_min();
      load_case("workload");
      require_page_aligned();
      start_bench(64, 16);
      start_feeder();
      traffic_and_read(2, 1'b1);

      main_reset_pulse(64);
      traffic_and_read(2, 1'b1);

      ring_reset_pulse(16);
      wait_ring_cycles(4);
      traffic_and_read(1, 1'b1);
      configure_base(random_base());
      traffic_and_read(2, 1'b1);

      both_reset_pulse(64, 16, 1'b1);
      wait_ring_cycles(4);
      configure_base(random_base());
      traffic_and_read(2, 1'b1);

      // rst_n at each clk cycle of a transfer, counted from a ring_clk edge
      for (int position = 0; position < 60; position++) begin
        @(posedge ring_clk);
        wait_cycles(position);
        main_reset_pulse(64);
        traffic_and_read(1, 1'b0);
      end

      // ring_rst_n at each ring_clk cycle after the previous one
      for (int position = 0; position < 16; position++) begin
        while (ring_cycle < ring_release_cycle + 40 + position) begin
          @(negedge ring_clk);
        end
        ring_reset_pulse(16);
        wait_ring_cycles(4);
        configure_base(random_base());
        traffic_and_read(1, 1'b1);
      end
      stop_feeder();
      check_final_status(0);
    endtask

    // design review L1: a scheduler that waits for egress_valid, random pages
    task automatic test_scheduler();
      int widths [16];

      widths = '{0, 1, 3, 8, 12, 16, 20, 24, 27, 29, 30, 31, 32, 31, 5, 32};
      start_bench(100, 20);
      egress_mode    = EGRESS_AFTER_VALID;
      ingest_percent = 85;
      for (int page = 0; page < 16; page++) begin
        queue_generated_page(widths[page]);
      end
      fork
        begin
          while (offer_q.size() != 0 || expect_q.size() != 0) begin
            after_valid_wait = random_range(1, 3);
            wait_cycles(random_range(1, 20));
          end
        end
        begin
          wait_descriptors(6);
          egress_mode = EGRESS_LOW;
          while (egress_valid !== 1'b1) begin
            @(negedge clk);
          end
          wait_cycles(5);
          main_reset_pulse(64);
          wait_cycles(100);
          egress_mode = EGRESS_AFTER_VALID;
          for (int page = 0; page < 12; page++) begin
            queue_generated_page(random_range(0, 32));
          end
        end
      join
      wait_drained();
      egress_mode = EGRESS_HIGH;
      check_final_status(0);
    endtask

  endclass

  bench_steps steps = new;

  // ==========================================================================
  // Clocks, watchdog and run selection
  // ==========================================================================

  // The macro models' clock gate check sees the block clock and scan_en
  // through its package, set together with clk.
  task automatic clock_generator();
    forever begin
      #(clock_low_ps * 1ps);
      rcmp_macro_clock::scan_enable = scan_en;
      clk                           = 1'b1;
      rcmp_macro_clock::block_clock = 1'b1;
      #(clock_high_ps * 1ps);
      clk                           = 1'b0;
      rcmp_macro_clock::block_clock = 1'b0;
    end
  endtask

  task automatic ring_clock_generator();
    #(ring_phase_ps * 1ps);
    forever begin
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b0;
    end
  endtask

  task automatic watchdog();
    forever begin
      @(negedge clk);
      if (clock_cycle > cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d clk cycles", cycle_limit));
      end
      if (clock_cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("watchdog: nothing accepted or sent for %0d clk cycles (%0d lines to offer, %0d pages expected, egress_valid %b, ingest_ready %b)",
                       STALL_LIMIT, offer_q.size(), expect_q.size(), egress_valid, ingest_ready));
      end
    end
  endtask

  // Counts of the macro clock gate check, each kind of macro seen accessed
  // with its clock and idle with its clock gated
  function automatic void check_macro_clocks();
    string text;
    text = "";
    for (int kind = 0; kind < rcmp_macro_clock::KINDS; kind++) begin
      if (kind != 0) begin
        text = {text, "; "};
      end
      text = {text, $sformatf("%s %0d macros, %0d accesses clocked, %0d idle cycles gated", rcmp_macro_clock::kind_name[kind],
                              rcmp_macro_clock::macros[kind], rcmp_macro_clock::accesses[kind], rcmp_macro_clock::gated[kind])};
    end
    $display("macro clocks: %s", text);
    if (rcmp_macro_clock::failures != 0) begin
      fail($sformatf("%0d macro clock faults, the first: %s", rcmp_macro_clock::failures, rcmp_macro_clock::first_failure));
    end
    for (int kind = 0; kind < rcmp_macro_clock::KINDS; kind++) begin
      if (rcmp_macro_clock::accesses[kind] == 0 || rcmp_macro_clock::gated[kind] == 0) begin
        fail($sformatf("macro clock check saw no %s of a %s", (rcmp_macro_clock::accesses[kind] == 0) ? "access" : "idle cycle",
                       rcmp_macro_clock::kind_name[kind]));
      end
    end
  endfunction

  initial begin
    int period_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rolling=%d", rolling_run));
    period_ps         = int'(period_ns * 1000.0);
    clock_low_ps      = period_ps / 2;
    clock_high_ps     = period_ps - clock_low_ps;
    random_state      = {32'(seed), 32'h6A09_E667} ^ 64'hBB67_AE85_84CA_A73B;
    void'(random32());
    ring_phase_ps     = random_range(1, RING_PERIOD_PS - 1);
    status_lag_cycles = (STATUS_LAG_NS * 1000) / period_ps;
    settle_cycles     = (BASE_SETTLE_NS * 1000) / period_ps;
    base_history.push_back('{28'd0, 0});
    for (int counter = 0; counter < 5; counter++) begin
      count[counter] = 0;
      history.push_back('{counter, 0, 0});
    end
    for (int i = 0; i < 64; i++) begin
      log_record[i] = '{1'b0, 28'd0, 16'd0, 0, 1'b0, 0, 0};
    end
    $display("rcmp_tb: test %s, seed %0d, LANES %0d, clk %0d ps, ring_clk %0d ps from %0d ps", test_name, seed, LANES,
             period_ps, RING_PERIOD_PS, ring_phase_ps);

    fork
      clock_generator();
      ring_clock_generator();
      watchdog();
      forever begin
        @(negedge clk);
        main_cycle();
      end
      forever begin
        @(negedge ring_clk);
        ring_step();
      end
    join_none

    case (test_name)
      "workload": begin
        steps.test_workload();
      end
      "backpressure": begin
        steps.test_backpressure();
      end
      "recovery": begin
        steps.test_recovery();
      end
      "errors": begin
        steps.test_errors();
      end
      "discard": begin
        steps.test_discard();
      end
      "oneline_burst": begin
        steps.test_oneline_burst();
      end
      "close_bypass": begin
        steps.test_close_bypass();
      end
      "onezero_guard": begin
        steps.test_onezero_guard();
      end
      "ring": begin
        steps.test_ring();
      end
      "reset_main": begin
        steps.test_reset_main();
      end
      "reset_ring": begin
        steps.test_reset_ring();
      end
      "reset_min": begin
        steps.test_reset_min();
      end
      "scheduler": begin
        steps.test_scheduler();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (ring_receive_q.size() != 0) begin
      fail($sformatf("ring flits that answer no packet:%s", steps.flit_text(ring_receive_q)));
    end
    if (offer_q.size() != 0 || expect_q.size() != 0 || closed_q.size() != 0) begin
      fail($sformatf("scoreboard not empty: %0d lines to offer, %0d pages expected, %0d descriptors expected",
                     offer_q.size(), expect_q.size(), closed_q.size()));
    end
    check_macro_clocks();
    if (release_rounds != 0) begin
      $display("slot release: %0d rounds, %0d with a page waiting for the released slot", release_rounds, release_waits);
    end
    $display("summary: %0d egress lines compared, %0d of unspecified pages counted, %0d descriptors, %0d ingest lines offered while closed, %0d egress_ready patterns, %0d waiting egress offers held, %0d ring packets, %0d counter reads (status lag up to %0d of %0d cycles allowed), %0d log records, %0d main and %0d ring resets",
             lines_compared, lines_unspecified, descriptors_seen, closed_offers, triggers_fired, waiting_offers,
             packets_exchanged, counters_compared, largest_lag, status_lag_cycles, records_compared, main_resets,
             ring_resets);
    steps.print_cycles();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
