// ============================================================================
// status_clear_tb.sv : status counters and sticky flag clears
// ============================================================================

module status_clear_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk                     = 1'b0;
  logic         rst                     = 1'b1;
  logic         ev_page_in              = 1'b0;
  logic         ev_page_error           = 1'b0;
  logic         ev_discard              = 1'b0;
  logic         ev_desc                 = 1'b0;
  logic         ev_line_out             = 1'b0;
  logic         ingest_open             = 1'b0;
  logic [5:0]   log_rec_index           = '0;
  logic [27:0]  log_rec_offset          = '0;
  logic [15:0]  log_rec_tag             = '0;
  logic [5:0]   log_rec_zeros           = '0;
  logic         log_rec_error           = 1'b0;
  logic         clear_taken             = 1'b0;
  logic [2:0]   clear_line_error_number = '0;
  logic [2:0]   clear_discard_number    = '0;
  logic         clear_line_error_valid  = 1'b0;
  logic         clear_discard_valid     = 1'b0;
  logic [5:0]   clear_line_error_count  = '0;
  logic [5:0]   clear_discard_count     = '0;
  logic [183:0] status;

  rcmp_status dut (
    .clk                     (clk),
    .rst                     (rst),
    .ev_page_in              (ev_page_in),
    .ev_page_error           (ev_page_error),
    .ev_discard              (ev_discard),
    .ev_desc                 (ev_desc),
    .ev_line_out             (ev_line_out),
    .ingest_open             (ingest_open),
    .log_rec_index           (log_rec_index),
    .log_rec_offset          (log_rec_offset),
    .log_rec_tag             (log_rec_tag),
    .log_rec_zeros           (log_rec_zeros),
    .log_rec_error           (log_rec_error),
    .clear_taken             (clear_taken),
    .clear_line_error_number (clear_line_error_number),
    .clear_discard_number    (clear_discard_number),
    .clear_line_error_valid  (clear_line_error_valid),
    .clear_discard_valid     (clear_discard_valid),
    .clear_line_error_count  (clear_line_error_count),
    .clear_discard_count     (clear_discard_count),
    .status                  (status)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int          seed   = 1;
  int          cycles = 20000;
  logic [31:0] random_state;

  // A local generator gives both simulators the same stimulus for a seed.
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  bit running = 1'b1;

  initial begin
    while (running) begin
      #500ps;
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    logic [5:0] events;
    logic [5:0] acknowledged;
    logic [2:0] number;
  } flag_model_t;

  // Model state
  flag_model_t line_error_model;
  flag_model_t discard_model;
  bit          first_transfer_done;
  logic [31:0] pages_in_model;
  logic [31:0] pages_out_model;
  logic [31:0] lines_out_model;
  logic [15:0] discards_model;

  // An event input sampled on one edge counts on the next, so an event
  // driven one cycle ahead of clear_taken meets that clear on one edge.
  bit          page_in_delayed;
  bit          page_error_delayed;
  bit          discard_delayed;
  bit          desc_delayed;
  bit          line_out_delayed;

  // Run statistics
  int          cycle;
  int          line_error_collisions;
  int          discard_collisions;
  int          line_error_limit_collisions;
  int          discard_limit_collisions;
  int          line_error_lost_events;
  int          discard_lost_events;
  int          directed_line_error_collisions;
  int          directed_discard_collisions;
  int          random_line_error_collisions;
  int          random_discard_collisions;
  int          transfers_taken;
  int          clears_applied;
  int          resets;

  function automatic bit flag_set(flag_model_t flag);
    return flag.events != flag.acknowledged;
  endfunction

  function automatic bit in_window(flag_model_t flag, logic [5:0] count);
    logic [5:0] above   = count - flag.acknowledged;
    logic [5:0] waiting = flag.events - flag.acknowledged;
    return above <= waiting;
  endfunction

  function automatic bit event_counted(flag_model_t flag);
    logic [5:0] waiting = flag.events - flag.acknowledged;
    return waiting != 6'd63;
  endfunction

  function automatic bit clear_applies(flag_model_t flag, logic [2:0] number, logic valid,
                                       logic [5:0] count);
    return number != flag.number && valid && in_window(flag, count);
  endfunction

  task automatic model_reset();
    line_error_model    = '{events: '0, acknowledged: '0, number: '0};
    discard_model       = '{events: '0, acknowledged: '0, number: '0};
    first_transfer_done = 1'b0;
    pages_in_model      = '0;
    pages_out_model     = '0;
    lines_out_model     = '0;
    discards_model      = '0;
  endtask

  // Event and clear of one edge both see the counts held before the edge,
  // for the 63 limit and for the window alike.
  task automatic model_edge();
    flag_model_t line_error_next = line_error_model;
    flag_model_t discard_next    = discard_model;
    bit          line_error_counts;
    bit          discard_counts;
    bit          line_error_applies = 1'b0;
    bit          discard_applies    = 1'b0;

    // Model reset
    if (rst) begin
      model_reset();
      page_in_delayed    = 1'b0;
      page_error_delayed = 1'b0;
      discard_delayed    = 1'b0;
      desc_delayed       = 1'b0;
      line_out_delayed   = 1'b0;
      return;
    end

    // Events at the limit
    line_error_counts = page_error_delayed && event_counted(line_error_model);
    discard_counts    = discard_delayed && event_counted(discard_model);
    line_error_lost_events += int'(page_error_delayed && !line_error_counts);
    discard_lost_events    += int'(discard_delayed && !discard_counts);

    // Clear transfer
    if (clear_taken) begin
      transfers_taken++;
      if (first_transfer_done) begin
        line_error_applies = clear_applies(line_error_model, clear_line_error_number,
                                           clear_line_error_valid, clear_line_error_count);
        discard_applies    = clear_applies(discard_model, clear_discard_number,
                                           clear_discard_valid, clear_discard_count);
      end
      first_transfer_done        = 1'b1;
      line_error_next.number     = clear_line_error_number;
      discard_next.number        = clear_discard_number;
      if (line_error_applies) begin
        line_error_next.acknowledged = clear_line_error_count;
      end
      if (discard_applies) begin
        discard_next.acknowledged = clear_discard_count;
      end
      clears_applied += int'(line_error_applies) + int'(discard_applies);
    end

    // Event counts
    if (line_error_counts) begin
      line_error_next.events++;
    end
    if (discard_counts) begin
      discard_next.events++;
    end
    pages_in_model  += 32'(page_in_delayed);
    pages_out_model += 32'(desc_delayed);
    lines_out_model += 32'(line_out_delayed);
    discards_model  += 16'(discard_delayed);

    // Collision counts
    if (line_error_applies && page_error_delayed) begin
      line_error_collisions++;
      line_error_limit_collisions += int'(!line_error_counts);
    end
    if (discard_applies && discard_delayed) begin
      discard_collisions++;
      discard_limit_collisions += int'(!discard_counts);
    end

    // Next state
    line_error_model   = line_error_next;
    discard_model      = discard_next;
    page_in_delayed    = ev_page_in;
    page_error_delayed = ev_page_error;
    discard_delayed    = ev_discard;
    desc_delayed       = ev_desc;
    line_out_delayed   = ev_line_out;
  endtask

  function automatic logic [183:0] expected_status();
    return {discard_model.events,
            line_error_model.events,
            log_rec_error,
            log_rec_zeros,
            log_rec_tag,
            log_rec_offset,
            log_rec_index,
            discards_model,
            lines_out_model,
            pages_out_model,
            pages_in_model,
            flag_set(discard_model),
            flag_set(line_error_model),
            ingest_open};
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Field table
  typedef struct {
    string name;
    int    msb;
    int    lsb;
  } field_t;

  field_t fields [14] = '{
    '{"discard_events",    183, 178},
    '{"line_error_events", 177, 172},
    '{"log_rec_error",     171, 171},
    '{"log_rec_zeros",     170, 165},
    '{"log_rec_tag",       164, 149},
    '{"log_rec_offset",    148, 121},
    '{"log_rec_index",     120, 115},
    '{"discards",          114,  99},
    '{"lines_out",          98,  67},
    '{"pages_out",          66,  35},
    '{"pages_in",           34,   3},
    '{"discard",             2,   2},
    '{"line_error",          1,   1},
    '{"ingest_open",         0,   0}
  };

  string case_name = "reset";

  // Failure report
  task automatic fail(string what, logic [183:0] expected, logic [183:0] got);
    $display("BENCH FAIL: %s in case \"%s\", cycle %0d, expected 0x%0h, got 0x%0h",
             what, case_name, cycle, expected, got);
    $fatal(1, "status check failed");
  endtask

  function automatic logic [183:0] field_of(logic [183:0] value, field_t field);
    logic [183:0] mask = (184'(1) << (field.msb - field.lsb + 1)) - 184'(1);
    return (value >> field.lsb) & mask;
  endfunction

  task automatic check_status();
    logic [183:0] expected = expected_status();

    if (status === expected) begin
      return;
    end
    foreach (fields[i]) begin
      if (field_of(status, fields[i]) !== field_of(expected, fields[i])) begin
        fail({"status.", fields[i].name}, field_of(expected, fields[i]), field_of(status, fields[i]));
      end
    end
    fail("status", expected, status);
  endtask

  task automatic expect_value(string what, int got, int expected);
    if (got != expected) begin
      fail(what, 184'(expected), 184'(got));
    end
  endtask

  // Shown values
  function automatic logic [5:0] shown_line_error_count();
    return status[177:172];
  endfunction

  function automatic logic [5:0] shown_discard_count();
    return status[183:178];
  endfunction

  task automatic expect_flags(bit line_error, bit discard);
    expect_value("line_error flag", int'(status[1]), int'(line_error));
    expect_value("discard flag",    int'(status[2]), int'(discard));
  endtask

  task automatic expect_counts(logic [5:0] line_error, logic [5:0] discard);
    expect_value("line_error count", int'(shown_line_error_count()), int'(line_error));
    expect_value("discard count",    int'(shown_discard_count()),    int'(discard));
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================

  // Ring-side clear state
  logic [2:0] ring_line_error_number = '0;
  logic [2:0] ring_discard_number    = '0;
  logic       ring_line_error_valid  = 1'b0;
  logic       ring_discard_valid     = 1'b0;
  logic [5:0] ring_line_error_count  = '0;
  logic [5:0] ring_discard_count     = '0;

  task automatic begin_case(string name);
    case_name = name;
    $display("case: %s", name);
  endtask

  task automatic step();
    @(posedge clk);
    cycle++;
    model_edge();
    @(negedge clk);
    check_status();

    // Release pulses
    ev_page_in              = 1'b0;
    ev_page_error           = 1'b0;
    ev_discard              = 1'b0;
    ev_desc                 = 1'b0;
    ev_line_out             = 1'b0;
    clear_taken             = 1'b0;

    // Drive noise on the clear fields outside a transfer, to show that
    // they are ignored without clear_taken.
    clear_line_error_number = 3'(random_word());
    clear_discard_number    = 3'(random_word());
    clear_line_error_valid  = 1'(random_word());
    clear_discard_valid     = 1'(random_word());
    clear_line_error_count  = 6'(random_word());
    clear_discard_count     = 6'(random_word());

    // Pass-through inputs
    ingest_open             = 1'(random_word());
    log_rec_index           = 6'(random_word());
    log_rec_offset          = 28'(random_word());
    log_rec_tag             = 16'(random_word());
    log_rec_zeros           = 6'(random_word());
    log_rec_error           = 1'(random_word());
  endtask

  task automatic idle(int count);
    repeat (count) step();
  endtask

  task automatic reset(int count);
    rst = 1'b1;
    resets++;
    repeat (count) step();
    rst = 1'b0;
  endtask

  task automatic pulse_events(int line_errors, int discards);
    for (int i = 0; i < line_errors || i < discards; i++) begin
      ev_page_error = i < line_errors;
      ev_discard    = i < discards;
      step();
    end
  endtask

  // Driver write to STATUS
  task automatic write_status(bit line_error, bit discard, logic [5:0] line_error_count,
                              logic [5:0] discard_count);
    if (line_error) begin
      ring_line_error_number++;
      ring_line_error_valid = 1'b1;
      ring_line_error_count = line_error_count;
    end
    if (discard) begin
      ring_discard_number++;
      ring_discard_valid = 1'b1;
      ring_discard_count = discard_count;
    end
  endtask

  task automatic write_shown(bit line_error, bit discard);
    write_status(line_error, discard, shown_line_error_count(), shown_discard_count());
  endtask

  task automatic drive_transfer();
    clear_taken             = 1'b1;
    clear_line_error_number = ring_line_error_number;
    clear_discard_number    = ring_discard_number;
    clear_line_error_valid  = ring_line_error_valid;
    clear_discard_valid     = ring_discard_valid;
    clear_line_error_count  = ring_line_error_count;
    clear_discard_count     = ring_discard_count;
  endtask

  task automatic transfer();
    drive_transfer();
    step();
  endtask

  // The event is driven one cycle ahead, so that it counts on the edge
  // where the transfer is taken.
  task automatic transfer_meeting(bit line_error, bit discard);
    ev_page_error = line_error;
    ev_discard    = discard;
    step();
    transfer();
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  logic [5:0]  line_error_base;
  logic [5:0]  discard_base;
  logic [5:0]  line_error_first;
  logic [5:0]  discard_first;
  logic [15:0] discards_before;

  task automatic clear_both();
    write_shown(1'b1, 1'b1);
    transfer();
    expect_flags(1'b0, 1'b0);
  endtask

  task automatic directed_cases();
    begin_case("first transfer after rst applies nothing");
    pulse_events(3, 2);
    idle(2);
    expect_counts(6'd3, 6'd2);
    expect_flags(1'b1, 1'b1);
    write_status(1'b1, 1'b1, 6'd3, 6'd2);
    transfer();
    idle(2);
    expect_flags(1'b1, 1'b1);

    begin_case("plain clear of both flags");
    write_shown(1'b1, 1'b1);
    transfer();
    expect_flags(1'b0, 1'b0);
    expect_counts(6'd3, 6'd2);

    begin_case("counters count their events");
    for (int i = 0; i < 9; i++) begin
      ev_page_in  = i < 5;
      ev_desc     = i < 3;
      ev_line_out = 1'b1;
      step();
    end
    idle(2);
    expect_value("pages_in",  int'(status[34:3]),  5);
    expect_value("pages_out", int'(status[66:35]), 3);
    expect_value("lines_out", int'(status[98:67]), 9);
    expect_value("discards",  int'(status[114:99]), 2);

    begin_case("same write number repeated");
    pulse_events(2, 2);
    idle(2);
    ring_line_error_count = shown_line_error_count();
    ring_discard_count    = shown_discard_count();
    transfer();
    idle(1);
    expect_flags(1'b1, 1'b1);

    begin_case("count not valid");
    write_shown(1'b1, 1'b1);
    ring_line_error_valid = 1'b0;
    ring_discard_valid    = 1'b0;
    transfer();
    expect_flags(1'b1, 1'b1);
    ring_line_error_valid = 1'b1;
    ring_discard_valid    = 1'b1;
    transfer();
    expect_flags(1'b1, 1'b1);
    clear_both();

    begin_case("count outside the window");
    line_error_base = shown_line_error_count();
    discard_base    = shown_discard_count();
    pulse_events(4, 4);
    idle(2);

    // Above the event count
    write_status(1'b1, 1'b1, line_error_base + 6'd5, discard_base + 6'd5);
    transfer();
    expect_flags(1'b1, 1'b1);

    // Below the acknowledged count
    write_status(1'b1, 1'b1, line_error_base - 6'd1, discard_base - 6'd1);
    transfer();
    expect_flags(1'b1, 1'b1);

    // Inside the window
    write_status(1'b1, 1'b1, line_error_base + 6'd2, discard_base + 6'd2);
    transfer();
    expect_flags(1'b1, 1'b1);

    // Older read
    write_status(1'b1, 1'b1, line_error_base, discard_base);
    transfer();
    expect_flags(1'b1, 1'b1);
    clear_both();

    begin_case("clear meets a line_error event");
    pulse_events(2, 2);
    idle(2);
    line_error_base = shown_line_error_count();
    discard_base    = shown_discard_count();
    write_shown(1'b1, 1'b0);
    transfer_meeting(1'b1, 1'b0);
    expect_counts(line_error_base + 6'd1, discard_base);
    expect_flags(1'b1, 1'b1);
    clear_both();

    begin_case("clear meets a discard event");
    pulse_events(2, 2);
    idle(2);
    line_error_base = shown_line_error_count();
    discard_base    = shown_discard_count();
    write_shown(1'b0, 1'b1);
    transfer_meeting(1'b0, 1'b1);
    expect_counts(line_error_base, discard_base + 6'd1);
    expect_flags(1'b1, 1'b1);
    clear_both();

    begin_case("clear meets events of both flags");
    pulse_events(3, 5);
    idle(2);
    line_error_base = shown_line_error_count();
    discard_base    = shown_discard_count();
    write_shown(1'b1, 1'b1);
    transfer_meeting(1'b1, 1'b1);
    expect_counts(line_error_base + 6'd1, discard_base + 6'd1);
    expect_flags(1'b1, 1'b1);
    clear_both();

    begin_case("write naming one flag");
    pulse_events(2, 2);
    idle(2);
    write_shown(1'b1, 1'b0);
    transfer();
    expect_flags(1'b0, 1'b1);
    write_shown(1'b0, 1'b1);
    transfer();
    expect_flags(1'b0, 1'b0);

    begin_case("63 waiting events, then a 64th");
    line_error_base = shown_line_error_count();
    discard_base    = shown_discard_count();
    pulse_events(63, 63);
    idle(2);
    expect_counts(line_error_base + 6'd63, discard_base + 6'd63);
    expect_flags(1'b1, 1'b1);

    // DISCARDS still counts
    discards_before = status[114:99];
    pulse_events(1, 1);
    idle(2);
    expect_counts(line_error_base + 6'd63, discard_base + 6'd63);
    expect_flags(1'b1, 1'b1);
    expect_value("discards", int'(status[114:99]), int'(discards_before + 16'd1));

    begin_case("clear meets the 64th event");

    // Part of the window
    write_status(1'b1, 1'b1, line_error_base + 6'd10, discard_base + 6'd10);
    transfer_meeting(1'b1, 1'b1);
    expect_counts(line_error_base + 6'd63, discard_base + 6'd63);
    expect_flags(1'b1, 1'b1);
    pulse_events(10, 10);
    idle(2);
    expect_counts(line_error_base + 6'd9, discard_base + 6'd9);

    // All that was shown
    write_shown(1'b1, 1'b1);
    transfer_meeting(1'b1, 1'b1);
    expect_counts(line_error_base + 6'd9, discard_base + 6'd9);
    expect_flags(1'b0, 1'b0);

    begin_case("two clears in a row");
    pulse_events(5, 5);
    idle(2);
    line_error_first = shown_line_error_count();
    discard_first    = shown_discard_count();
    pulse_events(3, 3);
    idle(2);
    write_status(1'b1, 1'b1, line_error_first, discard_first);
    transfer();
    idle(3);
    expect_flags(1'b1, 1'b1);
    write_shown(1'b1, 1'b1);
    transfer();
    expect_flags(1'b0, 1'b0);

    begin_case("two clears in consecutive cycles");
    pulse_events(4, 4);
    idle(2);
    line_error_first = shown_line_error_count();
    discard_first    = shown_discard_count();
    pulse_events(2, 2);
    idle(2);
    write_status(1'b1, 1'b1, line_error_first, discard_first);
    transfer();
    write_shown(1'b1, 1'b1);
    transfer();
    expect_flags(1'b0, 1'b0);

    // Older read again
    write_status(1'b1, 1'b1, line_error_first, discard_first);
    transfer();
    expect_flags(1'b0, 1'b0);

    // The held write carries the counts that the flags reach after the
    // reset, so it would clear them if it were applied.
    begin_case("rst in the middle, then a held clear");
    pulse_events(6, 6);
    idle(2);
    write_status(1'b1, 1'b1, 6'd2, 6'd2);
    reset(3);
    expect_counts(6'd0, 6'd0);
    expect_flags(1'b0, 1'b0);
    expect_value("pages_in", int'(status[34:3]), 0);
    pulse_events(2, 2);
    idle(2);
    expect_flags(1'b1, 1'b1);
    transfer();
    expect_flags(1'b1, 1'b1);
    idle(2);
    transfer();
    expect_flags(1'b1, 1'b1);
    clear_both();
    expect_counts(6'd2, 6'd2);

    begin_case("DISCARDS wraps at 16 bits");
    discards_before = status[114:99];
    for (int i = 0; i < 65536 + 3; i++) begin
      ev_discard = 1'b1;
      if (i % 48 == 47) begin
        write_shown(1'b0, 1'b1);
        drive_transfer();
      end
      step();
    end
    idle(2);
    expect_value("discards", int'(status[114:99]), int'(discards_before + 16'd3));
  endtask

  // ==========================================================================
  // Random phase
  // ==========================================================================

  int          segment_left;
  int          line_error_percent;
  int          discard_percent;
  int          counter_percent;
  int          transfer_percent;
  int          write_percent;
  int          pair_percent;
  int          read_percent;
  int          reset_left;
  bit          paired_transfer;
  bit          paired_line_error;
  bit          paired_discard;
  logic [5:0]  read_line_error_count = '0;
  logic [5:0]  read_discard_count    = '0;

  function automatic int pick(int first, int second, int third, int fourth, int fifth);
    case (random_below(5))
      0:       return first;
      1:       return second;
      2:       return third;
      3:       return fourth;
      default: return fifth;
    endcase
  endfunction

  task automatic new_segment();
    // Segment rates
    segment_left       = 100 + random_below(900);
    line_error_percent = pick(0, 3, 15, 40, 80);
    discard_percent    = pick(0, 3, 15, 40, 80);
    counter_percent    = random_below(60);
    transfer_percent   = pick(0, 2, 8, 25, 60);
    write_percent      = pick(0, 5, 20, 50, 50);
    pair_percent       = pick(0, 30, 70, 70, 100);
    read_percent       = pick(2, 10, 40, 40, 100);

    // Rare clears under a steady stream of events hold both flags at the
    // 63 limit, so that clears meet events that are not counted.
    if (chance(20)) begin
      line_error_percent = 90;
      discard_percent    = 90;
      transfer_percent   = 1;
      pair_percent       = 3;
    end
  endtask

  function automatic logic [5:0] write_count(logic [5:0] read, logic [5:0] shown);
    int         choice = random_below(10);
    logic [5:0] noise  = 6'(random_word());

    case (choice)
      0, 1:    return noise;
      2, 3:    return shown;
      default: return read;
    endcase
  endfunction

  // Every draw is taken in its own statement, so that both simulators use
  // the generator in the same order for a seed.
  task automatic random_cycle();
    bit         reset_starts;
    bit         ring_resets;
    bit         reads;
    bit         writes;
    bit         names_line_error;
    bit         names_discard;
    bit         transfer_draw;
    bit         valid_noise;
    bit         number_noise;
    bit         pair_draw;
    logic [5:0] line_error_count;
    logic [5:0] discard_count;

    if (segment_left == 0) begin
      new_segment();
    end
    segment_left--;

    // Main reset
    reset_starts = random_below(2500) == 0;
    if (reset_left == 0 && reset_starts) begin
      reset_left = 1 + random_below(4);
      resets++;
    end
    if (reset_left > 0) begin
      reset_left--;
      rst             = 1'b1;
      paired_transfer = 1'b0;
      step();
      rst = 1'b0;
      return;
    end

    // Ring side
    ring_resets = random_below(3000) == 0;
    if (ring_resets) begin
      ring_line_error_number = '0;
      ring_discard_number    = '0;
      ring_line_error_valid  = 1'b0;
      ring_discard_valid     = 1'b0;
    end
    reads = chance(read_percent);
    if (reads) begin
      read_line_error_count = shown_line_error_count();
      read_discard_count    = shown_discard_count();
    end
    writes           = chance(write_percent);
    names_line_error = chance(60);
    names_discard    = chance(60);
    line_error_count = write_count(read_line_error_count, shown_line_error_count());
    discard_count    = write_count(read_discard_count, shown_discard_count());
    if (writes) begin
      write_status(names_line_error, names_discard, line_error_count, discard_count);
    end

    // Clear transfer
    transfer_draw    = chance(transfer_percent);
    names_line_error = chance(80);
    names_discard    = chance(80);
    if (paired_transfer) begin
      write_status(paired_line_error && names_line_error, paired_discard && names_discard,
                   shown_line_error_count(), shown_discard_count());
      drive_transfer();
    end else if (transfer_draw) begin
      drive_transfer();
    end
    valid_noise  = chance(10);
    number_noise = chance(5);
    if (clear_taken && valid_noise) begin
      clear_line_error_valid = 1'(random_word());
      clear_discard_valid    = 1'(random_word());
    end
    if (clear_taken && number_noise) begin
      clear_line_error_number = 3'(random_word());
      clear_discard_number    = 3'(random_word());
    end

    // Event pulses
    ev_page_error     = chance(line_error_percent);
    ev_discard        = chance(discard_percent);
    ev_page_in        = chance(counter_percent);
    ev_desc           = chance(counter_percent);
    ev_line_out       = chance(counter_percent);
    pair_draw         = chance(pair_percent);
    paired_line_error = ev_page_error;
    paired_discard    = ev_discard;
    paired_transfer   = (ev_page_error || ev_discard) && pair_draw;

    step();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    // Run plusargs
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h6C8E_9CF5;
    if (random_state == '0) begin
      random_state = 32'h1;
    end
    $display("status clear: seed %0d, %0d random cycles", seed, cycles);

    // Initial reset
    model_reset();
    @(negedge clk);
    reset(4);

    directed_cases();

    begin_case("random");
    directed_line_error_collisions = line_error_collisions;
    directed_discard_collisions    = discard_collisions;
    for (int i = 0; i < cycles; i++) begin
      random_cycle();
    end
    idle(2);
    random_line_error_collisions = line_error_collisions - directed_line_error_collisions;
    random_discard_collisions    = discard_collisions - directed_discard_collisions;

    // Run summary
    $display("collisions of a clear and an event of the same flag: line_error %0d, discard %0d (random %0d, %0d)",
             line_error_collisions, discard_collisions,
             random_line_error_collisions, random_discard_collisions);
    $display("collisions at the 63 limit: line_error %0d, discard %0d",
             line_error_limit_collisions, discard_limit_collisions);
    $display("events lost at the 63 limit: line_error %0d, discard %0d",
             line_error_lost_events, discard_lost_events);
    $display("cycles %0d, transfers %0d, clears applied %0d, resets %0d",
             cycle, transfers_taken, clears_applied, resets);

    // Collision coverage
    if (random_line_error_collisions == 0 || random_discard_collisions == 0) begin
      $display("BENCH FAIL: random collisions of a clear and an event, cycle %0d, expected at least 1 per flag, got line_error %0d, discard %0d",
               cycle, random_line_error_collisions, random_discard_collisions);
      $fatal(1, "collision coverage missing");
    end

    $display("BENCH PASS");
    running = 1'b0;
    $finish;
  end

endmodule
