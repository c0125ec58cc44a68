// Sample and record path unit test

module path_tb;

  localparam int NUM_LANES = 4;
  localparam int FLAG_DATA = 0;
  localparam int FLAG_TICK = 6;
  localparam int FLAG_IDLE = 8;

  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("  FAIL %s (at %0.3f ns)", message, $realtime);
      end
    end
  endtask

  // Run the clocks. The sample clocks start off the core clock's edges, but
  // they drift across it, so a sample edge can fall on a core edge.
  logic clk_core  = 1'b0;
  logic clk_smp_a = 1'b0;
  logic clk_smp_b = 1'b0;
  bit   run_a     = 1;
  bit   run_b     = 1;

  // clk_core period, set by +period_ns before the first edge
  realtime core_period = 6.25;
  int      core_period_ps;

  // Split an odd period in picoseconds into two unequal halves to keep it exact.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ps = int'(core_period * 1000.0);
    $display("path: clk_core period %0.3f ns", core_period_ps / 1000.0);
    if (core_period_ps < 1000 || core_period_ps > 20000) begin
      $display("  FAIL clk_core period %0.3f ns, expected 1 to 20 ns", core_period);
      $display("PATH UNIT FAIL");
      $fatal(1);
    end
    forever begin
      #(real'(core_period_ps / 2) / 1000.0);
      clk_core = !clk_core;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      clk_core = !clk_core;
    end
  end

  initial begin
    #0.3;
    forever begin
      #7.8125;
      if (run_a) begin
        clk_smp_a = !clk_smp_a;
      end
    end
  end

  initial begin
    #1.1;
    forever begin
      #7.8;
      if (run_b) begin
        clk_smp_b = !clk_smp_b;
      end
    end
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("  FAIL watchdog: the test did not finish");
    $display("PATH UNIT FAIL");
    $fatal(1);
  end

  // Assert the resets by an edge, so that a four-state simulator starts clean.
  logic rst_core_n   = 1'b1;
  logic rst_a_n      = 1'b1;
  logic rst_a_keep_n = 1'b1;
  logic rst_b_n      = 1'b1;
  logic rst_b_keep_n = 1'b1;

  // drive random samples
  logic [15:0] smp_a_data = '0;
  logic        smp_a_valid = 1'b0;
  logic [15:0] smp_b_data = '0;
  logic        smp_b_valid = 1'b0;
  int          gap_percent = 0;
  bit          valid_a_on = 1;

  always @(negedge clk_smp_a) begin
    smp_a_data  <= 16'($urandom);
    smp_a_valid <= valid_a_on && ($urandom_range(99) >= gap_percent);
  end

  always @(negedge clk_smp_b) begin
    smp_b_data  <= 16'($urandom);
    smp_b_valid <= $urandom_range(99) >= gap_percent;
  end

  // connect the captures and time base
  logic [3:0]  ring_wr_en_a;
  logic [7:0]  ring_wr_row_a;
  logic [31:0] ring_wr_data_a;
  logic [3:0]  ring_wr_en_b;
  logic [7:0]  ring_wr_row_b;
  logic [31:0] ring_wr_data_b;
  logic [15:0] words_gray_a;
  logic [15:0] words_gray_b;
  logic [3:0]  restarts_gray_a;
  logic [3:0]  restarts_gray_b;
  logic [7:0]  gaps_gray_a;
  logic [7:0]  gaps_gray_b;
  logic        smp_a_alive;
  logic        smp_b_alive;
  logic        stamp_toggle_a;
  logic        stamp_toggle_b;
  logic [17:0] stamp_a;
  logic [17:0] stamp_b;
  logic        epoch_marker_a;
  logic        epoch_marker_b;
  logic        core_epoch = 1'b0;
  logic        core_stop = 1'b0;
  logic        lanes_running = 1'b1;
  logic        smp_a_held;
  logic        smp_b_held;
  logic [15:0] words_a;
  logic [15:0] words_b;
  logic [15:0] start_a;
  logic [15:0] start_b;
  logic [7:0]  gaps_a;
  logic [7:0]  gaps_b;
  logic        tick_accept;
  logic        tick_hold;
  logic        epoch_valid;
  logic [17:0] epoch_stamp;
  logic        ref_valid;
  logic [17:0] ref_base;
  logic        clock_event;

  cor_capture u_capture_a (
    .clk_smp      (clk_smp_a),
    .rst_n        (rst_a_n),
    .rst_keep_n   (rst_a_keep_n),
    .smp_data     (smp_a_data),
    .smp_valid    (smp_a_valid),
    .epoch_marker (epoch_marker_a),
    .wr_en        (ring_wr_en_a),
    .wr_row       (ring_wr_row_a),
    .wr_data      (ring_wr_data_a),
    .words_gray   (words_gray_a),
    .restarts_gray(restarts_gray_a),
    .gaps_gray    (gaps_gray_a),
    .alive        (smp_a_alive),
    .stamp_toggle (stamp_toggle_a),
    .stamp        (stamp_a)
  );

  cor_capture u_capture_b (
    .clk_smp      (clk_smp_b),
    .rst_n        (rst_b_n),
    .rst_keep_n   (rst_b_keep_n),
    .smp_data     (smp_b_data),
    .smp_valid    (smp_b_valid),
    .epoch_marker (epoch_marker_b),
    .wr_en        (ring_wr_en_b),
    .wr_row       (ring_wr_row_b),
    .wr_data      (ring_wr_data_b),
    .words_gray   (words_gray_b),
    .restarts_gray(restarts_gray_b),
    .gaps_gray    (gaps_gray_b),
    .alive        (smp_b_alive),
    .stamp_toggle (stamp_toggle_b),
    .stamp        (stamp_b)
  );

  // report capture resets through two core flops
  logic [1:0] held_sync_a = '0;
  logic [1:0] held_sync_b = '0;

  always @(posedge clk_core) begin
    held_sync_a <= {held_sync_a[0], !rst_a_n};
    held_sync_b <= {held_sync_b[0], !rst_b_n};
  end

  assign smp_a_held = held_sync_a[1];
  assign smp_b_held = held_sync_b[1];

  cor_timebase u_timebase (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_mode       (1'b0),
    .core_epoch      (core_epoch),
    .core_stop       (core_stop),
    .lanes_running   (lanes_running),
    .words_gray_a    (words_gray_a),
    .words_gray_b    (words_gray_b),
    .restarts_gray_a (restarts_gray_a),
    .restarts_gray_b (restarts_gray_b),
    .gaps_gray_a     (gaps_gray_a),
    .gaps_gray_b     (gaps_gray_b),
    .smp_a_held      (smp_a_held),
    .smp_b_held      (smp_b_held),
    .stamp_toggle_a  (stamp_toggle_a),
    .stamp_toggle_b  (stamp_toggle_b),
    .stamp_a         (stamp_a),
    .stamp_b         (stamp_b),
    .epoch_marker_a  (epoch_marker_a),
    .epoch_marker_b  (epoch_marker_b),
    .words_a         (words_a),
    .words_b         (words_b),
    .start_a         (start_a),
    .start_b         (start_b),
    .gaps_a          (gaps_a),
    .gaps_b          (gaps_b),
    .tick_accept     (tick_accept),
    .tick_hold       (tick_hold),
    .epoch_valid     (epoch_valid),
    .epoch_stamp     (epoch_stamp),
    .ref_valid       (ref_valid),
    .ref_base        (ref_base),
    .clock_event     (clock_event)
  );

  capture_check #(.NAME("A")) u_check_a (
    .clk_smp      (clk_smp_a),
    .rst_n        (rst_a_n),
    .rst_keep_n   (rst_a_keep_n),
    .smp_data     (smp_a_data),
    .smp_valid    (smp_a_valid),
    .epoch_marker (epoch_marker_a),
    .wr_en        (ring_wr_en_a),
    .wr_row       (ring_wr_row_a),
    .wr_data      (ring_wr_data_a),
    .alive        (smp_a_alive),
    .stamp_toggle (stamp_toggle_a),
    .stamp        (stamp_a),
    .clk_core     (clk_core),
    .words_core   (words_a)
  );

  capture_check #(.NAME("B")) u_check_b (
    .clk_smp      (clk_smp_b),
    .rst_n        (rst_b_n),
    .rst_keep_n   (rst_b_keep_n),
    .smp_data     (smp_b_data),
    .smp_valid    (smp_b_valid),
    .epoch_marker (epoch_marker_b),
    .wr_en        (ring_wr_en_b),
    .wr_row       (ring_wr_row_b),
    .wr_data      (ring_wr_data_b),
    .alive        (smp_b_alive),
    .stamp_toggle (stamp_toggle_b),
    .stamp        (stamp_b),
    .clk_core     (clk_core),
    .words_core   (words_b)
  );

  // watch the time base
  int          hold_cycles;
  int          longest_hold;
  int          epoch_count;
  int          event_count;
  int          stop_fall_age = 99;
  logic        stop_seen = 1'b0;

  always @(posedge clk_core) begin
    logic [15:0] words_before;
    logic        held_before;
    logic        ref_valid_before;
    logic [17:0] ref_base_before;
    logic        running_before;
    logic        frozen;

    words_before     = words_a;
    held_before      = smp_a_held;
    ref_valid_before = ref_valid;
    ref_base_before  = ref_base;
    running_before   = lanes_running;

    // check the frozen word counts
    if (stop_seen && !core_stop) begin
      stop_fall_age = 0;
    end else if (stop_fall_age < 99) begin
      stop_fall_age++;
    end
    frozen    = held_before || core_stop || stop_fall_age <= 2;
    stop_seen = core_stop;

    #0.5;
    if (frozen) begin
      check(words_a == words_before, "words_a moved while frozen");
    end

    // check the stamp hold and epoch_valid
    if (tick_hold) begin
      hold_cycles++;
      check(hold_cycles <= 16, "tick_hold longer than 16 cycles");
      longest_hold = hold_cycles > longest_hold ? hold_cycles : longest_hold;
    end else begin
      hold_cycles = 0;
    end
    if (epoch_valid) begin
      epoch_count++;
      check(tick_hold, "epoch_valid without tick_hold");
      check(epoch_stamp == stamp_a, $sformatf("epoch_stamp %0d, stamp_a %0d", epoch_stamp, stamp_a));
    end

    // check the reference
    if (clock_event) begin
      event_count++;
    end
    if (clock_event || !running_before) begin
      check(!ref_valid, "ref_valid not cleared");
    end else if (epoch_valid && !ref_valid_before) begin
      check(ref_valid, "ref_valid not set by the epoch");
      check(ref_base == 18'(stamp_b - stamp_a),
            $sformatf("ref_base %0d, expected %0d", ref_base, 18'(stamp_b - stamp_a)));
    end
    if (ref_valid_before && ref_valid) begin
      check(ref_base == ref_base_before, "ref_base changed while valid");
    end
    if (!epoch_valid && !ref_valid_before) begin
      check(!ref_valid, "ref_valid set without an epoch");
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic pulse_epoch();
    @(negedge clk_core);
    core_epoch = 1'b1;
    wait_core(3);
    @(negedge clk_core);
    core_epoch = 1'b0;
  endtask

  // send a tick and see it accepted and stamped
  task automatic send_tick(output bit accepted, output bit stamped);
    int epochs_before;
    logic marker_before;

    epochs_before = epoch_count;
    marker_before = epoch_marker_a;
    pulse_epoch();
    wait_core(30);
    accepted = epoch_marker_a != marker_before;
    stamped  = epoch_count == epochs_before + 1;
    check(epoch_count <= epochs_before + 1, "more than one epoch_valid for one tick");
  endtask

  task automatic check_counts(string phase);
    int saved_gaps;
    int lag_a;
    int lag_b;

    saved_gaps  = gap_percent;
    gap_percent = 0;
    wait_core(20);
    lag_a = u_check_a.writes - int'(words_a);
    lag_b = u_check_b.writes - int'(words_b);
    check(lag_a >= 0 && lag_a <= 2, $sformatf("%s: words_a %0d, %0d written", phase, words_a, u_check_a.writes));
    check(lag_b >= 0 && lag_b <= 2, $sformatf("%s: words_b %0d, %0d written", phase, words_b, u_check_b.writes));
    check(gaps_a == 8'(u_check_a.gap_count), $sformatf("%s: gaps_a %0d, expected %0d", phase, gaps_a, 8'(u_check_a.gap_count)));
    check(gaps_b == 8'(u_check_b.gap_count), $sformatf("%s: gaps_b %0d, expected %0d", phase, gaps_b, 8'(u_check_b.gap_count)));
    gap_percent = saved_gaps;
  endtask

  // connect the dump
  logic [NUM_LANES-1:0]       lane_ready = '0;
  logic [NUM_LANES-1:0]       lane_active = '0;
  logic [NUM_LANES-1:0][17:0] lane_start = '0;
  logic [NUM_LANES-1:0][11:0] lane_flags = '0;
  logic [NUM_LANES-1:0]       lane_quiet = '0;
  logic [NUM_LANES-1:0]       lane_enabled = '1;
  logic [NUM_LANES-1:0]       lane_short = '0;
  logic [NUM_LANES-1:0]       record_done;
  logic [4:0]                 record_word;
  logic [NUM_LANES-1:0][31:0] record_data;
  logic                       dump_stop = 1'b0;
  logic                       core_quiet;
  logic [1:0]                 dump_wr_en;
  logic [7:0]                 dump_wr_addr;
  logic [31:0]                dump_wr_data;
  logic [1:0]                 handoff_toggle;
  logic [1:0]                 release_toggle = '0;
  logic                       drop_toggle;
  logic                       short_toggle;

  cor_dump #(.NUM_LANES(NUM_LANES)) u_dump (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .test_mode      (1'b0),
    .core_stop      (dump_stop),
    .lane_quiet     (lane_quiet),
    .core_quiet     (core_quiet),
    .lane_enabled   (lane_enabled),
    .record_ready   (lane_ready),
    .record_active  (lane_active),
    .record_start   (lane_start),
    .record_done    (record_done),
    .record_word    (record_word),
    .record_data    (record_data),
    .lane_short     (lane_short),
    .wr_en          (dump_wr_en),
    .wr_addr        (dump_wr_addr),
    .wr_data        (dump_wr_data),
    .handoff_toggle (handoff_toggle),
    .release_toggle (release_toggle),
    .drop_toggle    (drop_toggle),
    .short_toggle   (short_toggle)
  );

  // Show junk where the dump puts its own fields, and junk lag words while
  // a lane has no record, which a status-only record must not keep.
  function automatic logic [31:0] lane_word(int lane, logic [4:0] word);
    if (word == 5'd0) begin
      return {4'hf, lane_ready[lane] ? lane_flags[lane] : 12'(1 << FLAG_IDLE), 16'hbeef};
    end else if (lane_ready[lane]) begin
      return {8'(lane), lane_start[lane][7:0], 8'(word), 8'ha5};
    end else begin
      return {16'hdead, 11'd0, word};
    end
  endfunction

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      record_data[lane] = lane_word(lane, record_word);
    end
  end

  // drop records on record_done
  int done_count [NUM_LANES];

  always @(posedge clk_core) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (record_done[lane]) begin
        check(lane_ready[lane], $sformatf("record_done for lane %0d without a record", lane));
        done_count[lane]++;
        lane_ready[lane] <= 1'b0;
        lane_active[lane] <= 1'b0;
      end
    end
  end

  // model the host side of the buffers
  logic [31:0] dump_memory [2][256];
  bit          host_owns [2];
  logic [1:0]  handoff_seen = '0;
  int          handoff_count [2];
  int          write_count;
  int          writes_after_stop;
  logic        drop_seen = 1'b0;
  int          drop_count;
  logic        short_seen = 1'b0;
  int          short_count;

  always @(posedge clk_core) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (dump_wr_en[buffer]) begin
        check(!host_owns[buffer], $sformatf("write into buffer %0d, which the host owns", buffer));
        dump_memory[buffer][dump_wr_addr] <= dump_wr_data;
        write_count++;
      end
    end
    check(!(dump_wr_en[0] && dump_wr_en[1]), "write into both buffers");
    if (dump_stop && dump_wr_en != 2'b00) begin
      writes_after_stop++;
    end
    #0.5;
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (handoff_toggle[buffer] != handoff_seen[buffer]) begin
        handoff_seen[buffer] = handoff_toggle[buffer];
        host_owns[buffer]    = 1;
        handoff_count[buffer]++;
      end
    end
    if (drop_toggle != drop_seen) begin
      drop_seen = drop_toggle;
      drop_count++;
    end
    if (short_toggle != short_seen) begin
      short_seen = short_toggle;
      short_count++;
    end
  end

  task automatic release_buffer(int buffer);
    @(negedge clk_core);
    #1.3;
    host_owns[buffer]      = 0;
    release_toggle[buffer] = !release_toggle[buffer];
  endtask

  // start and finish lane integrations
  task automatic start_lanes(logic [NUM_LANES-1:0] lanes, logic [17:0] start);
    @(negedge clk_core);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lanes[lane]) begin
        lane_active[lane] = 1'b1;
        lane_start[lane]  = start;
      end
    end
  endtask

  task automatic finish_lane(int lane, logic [11:0] flags);
    @(negedge clk_core);
    lane_flags[lane] = flags;
    lane_ready[lane] = 1'b1;
  endtask

  task automatic wait_handoff(int buffer, string phase);
    int handoffs_before;

    handoffs_before = handoff_count[buffer];
    for (int cycle = 0; cycle < 1000 && handoff_count[buffer] == handoffs_before; cycle++) begin
      @(posedge clk_core);
    end
    check(handoff_count[buffer] == handoffs_before + 1, $sformatf("%s: no hand-off of buffer %0d", phase, buffer));
    wait_core(2);
  endtask

  // compare a record with its lane
  task automatic check_record(int buffer, int lane, logic [15:0] seq, bit data, logic [17:0] start,
                              logic [11:0] flags, string phase);
    int base;
    logic [11:0] flags_expected;
    logic [31:0] expected;

    base = 22 * lane;
    flags_expected = data ? flags : 12'(1 << FLAG_IDLE);
    expected = {4'(lane), flags_expected, seq};
    check(dump_memory[buffer][base] == expected,
          $sformatf("%s: lane %0d header %h, expected %h", phase, lane, dump_memory[buffer][base], expected));
    for (int word = 1; word < 22; word++) begin
      expected = data ? {8'(lane), start[7:0], 8'(word), 8'ha5} : 32'h0;
      check(dump_memory[buffer][base + word] == expected,
            $sformatf("%s: lane %0d word %0d is %h, expected %h", phase, lane, word,
                      dump_memory[buffer][base + word], expected));
    end
  endtask

  task automatic check_done(int expected [NUM_LANES], string phase);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      check(done_count[lane] == expected[lane],
            $sformatf("%s: lane %0d record_done %0d times, expected %0d", phase, lane, done_count[lane],
                      expected[lane]));
    end
  endtask

  // run the dump cases
  task automatic dump_tests();
    logic [11:0] data_flags;
    int done_expected [NUM_LANES];
    int writes_before;
    int shorts_before;

    data_flags = 12'((1 << FLAG_DATA) | (1 << FLAG_TICK));

    // write three lanes, one late, and one idle
    $display("path: dump, first integration into buffer 0");
    start_lanes(4'b0111, 18'd100);
    wait_core(5);
    finish_lane(2, data_flags);
    wait_core(3);
    finish_lane(0, data_flags);
    wait_core(200);
    check(handoff_count[0] == 0, "dump handed off before the late lane");
    check(done_count[0] == 1 && done_count[2] == 1, "early lanes not taken");
    finish_lane(1, data_flags | 12'h010);
    wait_handoff(0, "first");
    check_record(0, 0, 16'd0, 1, 18'd100, data_flags, "first");
    check_record(0, 1, 16'd0, 1, 18'd100, data_flags | 12'h010, "first");
    check_record(0, 2, 16'd0, 1, 18'd100, data_flags, "first");
    check_record(0, 3, 16'd0, 0, 18'd100, 12'h000, "first");
    done_expected = '{1, 1, 1, 0};
    check_done(done_expected, "first");

    // write the next into buffer 1
    $display("path: dump, second integration into buffer 1");
    start_lanes(4'b1111, 18'd200);
    finish_lane(3, data_flags);
    finish_lane(1, data_flags);
    finish_lane(0, data_flags);
    finish_lane(2, data_flags);
    wait_handoff(1, "second");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      check_record(1, lane, 16'd1, 1, 18'd200, data_flags, "second");
    end
    done_expected = '{2, 2, 2, 1};
    check_done(done_expected, "second");

    // drop with both buffers held
    $display("path: dump, third integration dropped");
    writes_before = write_count;
    start_lanes(4'b0011, 18'd300);
    finish_lane(0, data_flags);
    finish_lane(1, data_flags);
    wait_core(300);
    check(drop_count == 1, $sformatf("drop_toggle flipped %0d times, expected 1", drop_count));
    check(write_count == writes_before, "dropped integration was written");
    check(handoff_count[0] == 1 && handoff_count[1] == 1, "dropped integration was handed off");
    done_expected = '{3, 3, 2, 1};
    check_done(done_expected, "third");

    // release just before the first record
    $display("path: dump, fourth integration after a late release");
    release_buffer(0);
    wait_core(10);
    start_lanes(4'b0001, 18'd400);
    finish_lane(0, data_flags);
    wait_handoff(0, "fourth");
    check_record(0, 0, 16'd3, 1, 18'd400, data_flags, "fourth");
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      check_record(0, lane, 16'd3, 0, 18'd400, 12'h000, "fourth");
    end

    // stop the clock in mid-record
    $display("path: dump, clock stop in mid-record");
    release_buffer(1);
    start_lanes(4'b1111, 18'd500);
    finish_lane(2, data_flags);
    wait (dump_wr_en != 2'b00);
    wait_core(4);
    @(negedge clk_core);
    dump_stop = 1'b1;
    writes_after_stop = 0;
    writes_before = write_count;
    wait_core(4);
    lane_quiet = '1;
    wait_core(6);
    check(core_quiet, "core_quiet not raised with lanes quiet and dump stopped");
    check(writes_after_stop <= 3, $sformatf("%0d writes after the stop", writes_after_stop));
    writes_before = write_count;
    finish_lane(0, data_flags);
    wait_core(40);
    check(write_count == writes_before, "writes while stopped");
    check(core_quiet, "core_quiet fell while stopped");
    @(negedge clk_core);
    lane_quiet = '0;
    dump_stop  = 1'b0;
    wait_core(2);
    check(!core_quiet, "core_quiet still high after the stop");
    finish_lane(1, data_flags);
    finish_lane(3, data_flags);
    wait_handoff(1, "fifth");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      check_record(1, lane, 16'd4, 1, 18'd500, data_flags, "fifth");
    end

    // count short integrations once
    $display("path: dump, short integrations");
    shorts_before = short_count;
    lane_start[0] = 18'd600;
    lane_start[1] = 18'd600;
    lane_start[2] = 18'd600;
    @(negedge clk_core);
    lane_short[0] = 1'b1;
    @(negedge clk_core);
    lane_short[0] = 1'b0;
    wait_core(3);
    @(negedge clk_core);
    lane_short[1] = 1'b1;
    lane_short[2] = 1'b1;
    @(negedge clk_core);
    lane_short[1] = 1'b0;
    lane_short[2] = 1'b0;
    wait_core(5);
    check(short_count == shorts_before + 1, "one short integration not counted once");
    lane_start[0] = 18'd700;
    @(negedge clk_core);
    lane_short[0] = 1'b1;
    @(negedge clk_core);
    lane_short[0] = 1'b0;
    wait_core(5);
    check(short_count == shorts_before + 2, "second short integration not counted");
  endtask

  // run the capture and time base cases
  task automatic timebase_tests();
    bit accepted;
    bit stamped;
    int events_before;
    logic [17:0] base_before;

    gap_percent = 10;
    wait_core(200);
    check_counts("start");

    $display("path: time base, first tick sets the reference");
    send_tick(accepted, stamped);
    check(accepted && stamped, "first tick not stamped");
    check(ref_valid, "first tick did not set the reference");
    base_before = ref_base;

    $display("path: time base, tick inside the spacing is ignored");
    wait_core(500);
    send_tick(accepted, stamped);
    check(!accepted && !stamped, "tick 500 cycles after the last was accepted");

    $display("path: time base, later tick keeps the reference");
    wait_core(8192 - 500 - 34);
    send_tick(accepted, stamped);
    check(accepted && stamped, "tick after the spacing not stamped");
    check(ref_valid && ref_base == base_before, "later tick moved the reference");
    check_counts("second tick");

    $display("path: time base, capture reset of antenna A");
    events_before = event_count;
    @(negedge clk_smp_a);
    #3.1;
    rst_a_n = 1'b0;
    repeat (30) begin
      @(posedge clk_smp_a);
    end
    @(negedge clk_smp_a);
    rst_a_n = 1'b1;
    wait_core(40);
    check(event_count == events_before + 2,
          $sformatf("capture reset gave %0d clock events, expected 2", event_count - events_before));
    check(!ref_valid, "reference survived the capture reset");
    check_counts("capture reset");

    $display("path: time base, tick after the restart sets a new reference");
    wait_core(8192);
    send_tick(accepted, stamped);
    check(accepted && stamped && ref_valid, "tick after the restart did not set the reference");

    $display("path: time base, tick with clock B stopped is abandoned");
    wait_core(8192);
    run_b = 0;
    send_tick(accepted, stamped);
    check(accepted && !stamped, "tick with a stopped clock was not abandoned");
    check(!tick_hold, "tick_hold still high after the timeout");
    check(longest_hold == 16, $sformatf("abandoned tick held the lanes %0d cycles", longest_hold));
    #77.7;
    run_b = 1;
    wait_core(40);

    $display("path: time base, clock stop");
    wait_core(8192);
    events_before = event_count;
    @(negedge clk_core);
    core_stop = 1'b1;
    wait_core(10);
    send_tick(accepted, stamped);
    check(!accepted, "tick accepted during a clock stop");
    @(negedge clk_core);
    core_stop = 1'b0;
    wait_core(10);
    check(event_count == events_before + 1, "clock stop end gave no single clock event");
    check(!ref_valid, "reference survived the clock stop");

    // Repeat short stops at varied phases, so that a freeze meets a word change.
    for (int stop = 0; stop < 8; stop++) begin
      @(negedge clk_core);
      core_stop = 1'b1;
      wait_core(5 + stop);
      @(negedge clk_core);
      core_stop = 1'b0;
      wait_core(7);
    end
    check(event_count == events_before + 9, "short clock stops not seen as clock events");

    $display("path: time base, stamp while the capture waits for valid");
    valid_a_on = 0;
    @(negedge clk_smp_a);
    rst_a_n = 1'b0;
    repeat (4) begin
      @(posedge clk_smp_a);
    end
    @(negedge clk_smp_a);
    rst_a_n = 1'b1;
    wait_core(40);
    send_tick(accepted, stamped);
    check(accepted && stamped, "tick with capture A waiting not stamped");
    check(epoch_stamp == 18'(4 * u_check_a.writes),
          $sformatf("waiting stamp %0d, expected %0d", epoch_stamp, 4 * u_check_a.writes));
    valid_a_on = 1;
    wait_core(100);
    check_counts("waiting capture");

    $display("path: time base, lanes stopped");
    @(negedge clk_core);
    lanes_running = 1'b0;
    wait_core(3);
    check(!ref_valid, "reference kept with no lane running");

    // The reset flips the markers back to 0, and the stamps that the
    // captures return for it arrive after the release.
    $display("path: time base, core reset");
    check(epoch_marker_a == 1'b1, "marker parity not as planned for the core reset");
    @(negedge clk_core);
    rst_core_n    = 1'b0;
    lanes_running = 1'b1;
    wait_core(2);
    @(negedge clk_core);
    rst_core_n   = 1'b1;
    handoff_seen = '0;
    send_tick(accepted, stamped);
    check(!accepted, "tick accepted while the time base settles");
    wait_core(20);
    send_tick(accepted, stamped);
    check(accepted && stamped && ref_valid, "first tick after the core reset did not set the reference");
    check_counts("core reset");
  endtask

  initial begin
    $display("path: reset");
    #0.1;
    rst_core_n   = 1'b0;
    rst_a_n      = 1'b0;
    rst_a_keep_n = 1'b0;
    rst_b_n      = 1'b0;
    rst_b_keep_n = 1'b0;
    #100;
    rst_a_keep_n = 1'b1;
    rst_b_keep_n = 1'b1;
    #20;
    rst_a_n    = 1'b1;
    rst_b_n    = 1'b1;
    rst_core_n = 1'b1;

    dump_tests();
    timebase_tests();

    $display("path: capture A wrote %0d words with %0d gaps and %0d stamps", u_check_a.writes,
             u_check_a.gap_count, u_check_a.stamps);
    $display("path: capture B wrote %0d words with %0d gaps and %0d stamps", u_check_b.writes,
             u_check_b.gap_count, u_check_b.stamps);
    $display("path: %0d epochs, %0d clock events, %0d dump words written", epoch_count, event_count, write_count);
    errors += u_check_a.errors + u_check_b.errors;
    checks += u_check_a.checks + u_check_b.checks;
    $display("path: %0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PATH UNIT PASS");
    end else begin
      $display("PATH UNIT FAIL");
    end
    $finish;
  end

endmodule
