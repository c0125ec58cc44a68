diff --git a/tb/run.sh b/tb/run.sh
index 19595d6..4b6d5cb 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -9,9 +9,10 @@ build=${BENCH_BUILD:-build/bench}
 # Take the clk_core period from the first argument, 7.5 ns by default
 period=${1:-7.5}
 if ! [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
-  echo "usage: tb/run.sh [PERIOD_NS]"
+  echo "usage: tb/run.sh [PERIOD_NS [TEST ...]]"
   exit 2
 fi
+[ $# -gt 0 ] && shift
 logs="$build/logs"
 [ "$period" = "7.5" ] || logs="$build/logs_${period}ns"
 mkdir -p "$logs"
@@ -26,7 +27,8 @@ echo "building the testbench in $build"
 start=$(date +%s)
 if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
     -Itb --top-module traunsee_cor_tb -Mdir "$build/obj" \
-    model/cor_model_pkg.sv $rtl_files ${BENCH_EXTRA_FILES:-} $models tb/traunsee_cor_tb.sv > "$build/build.log" 2>&1; then
+    model/cor_model_pkg.sv $rtl_files ${BENCH_EXTRA_FILES:-} $models tb/traunsee_cor_tb.sv tb/traunsee_cor_tb_skew.sv \
+    > "$build/build.log" 2>&1; then
   grep -m 20 "%Error" "$build/build.log"
   echo "build failed, see $build/build.log"
   echo "0 passed, 1 failed"
@@ -49,6 +51,14 @@ runs=(
   "+test=loss +seed=2"
 )
 
+# Run only the tests named after the period, if any, for example ticks and loss
+if [ $# -gt 0 ]; then
+  runs=()
+  for test in "$@"; do
+    runs+=("+test=$test")
+  done
+fi
+
 # Run each test and judge it by its last line
 echo "running at a clk_core period of $period ns"
 passed=0
@@ -57,7 +67,7 @@ start=$(date +%s)
 for run in "${runs[@]}"; do
   name=$(echo "$run" | sed 's/+verilator[^ ]*//g; s/^+//; s/ *+/,/g; s/ *$//')
   log="$logs/${name//[=,]/_}.log"
-  "$build/obj/Vtraunsee_cor_tb" $run +period_ns=$period > "$log" 2>&1
+  "$build/obj/Vtraunsee_cor_tb" $run +period_ns=$period +skew > "$log" 2>&1
   # Judge the last line that the bench printed, ahead of the simulator's own summary
   if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
     passed=$((passed + 1))
diff --git a/tb/traunsee_cor_tb.sv b/tb/traunsee_cor_tb.sv
index 622eab1..2977120 100644
--- a/tb/traunsee_cor_tb.sv
+++ b/tb/traunsee_cor_tb.sv
@@ -82,6 +82,12 @@ module traunsee_cor_tb;
   bit      finished = 1'b0;
   realtime run_limit_ns = 1_500_000.0;
 
+  // Label that a group of checks puts in front of its failures
+  string   check_tag = "";
+  bit      enable_hold = 1'b0;
+  bit      enable_held = 1'b0;
+  bit      skew_required = 1'b0;
+
   int      figure_stop_ack = -1;
   int      stop_ack_latest = -1;
   int      figure_loss_flag = -1;
@@ -93,7 +99,7 @@ module traunsee_cor_tb;
 
   function automatic void fail(string message);
     error_count++;
-    $display("[%10.3f us] BENCH FAIL: %s", $realtime / 1000.0, message);
+    $display("[%10.3f us] BENCH FAIL: %s%s", $realtime / 1000.0, check_tag, message);
   endfunction
 
   task automatic finish_run();
@@ -103,7 +109,7 @@ module traunsee_cor_tb;
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
+      $display("BENCH FAIL: %s%0d errors in test %s", check_tag, error_count, test_name);
       $error("bench failed");
     end
     $finish;
@@ -675,6 +681,7 @@ module traunsee_cor_tb;
   int            grid_origin = 0;
   int            ticks_accepted = 0;
   int            gap_free_sequence = -1;
+  record_set     record_log [$];
 
   // Lanes 0 and 1 end an integration about 82 core cycles before the hand-off irq, the dump takes
   // the record of lane 1 about 33 cycles before it, and a gap reaches the lanes 70 ns after its
@@ -899,12 +906,15 @@ module traunsee_cor_tb;
     hypothesis_t hypotheses [$];
     hypothesis_t chosen;
     hypothesis_t kept [$];
+    record_set logged;
     logic [11:0] base_flags;
     logic [11:0] care;
     string summary;
 
     record_sequence = words[0][15:0];
     records_checked++;
+    logged = new(words, handoff_time);
+    record_log.push_back(logged);
 
     // Headers
     any_data = 1'b0;
@@ -1300,6 +1310,7 @@ module traunsee_cor_tb;
   endtask
 
   task automatic set_lanes(logic [4:0] lanes);
+    if (ctrl_shadow[4:0] == 5'b0 && lanes != 5'b0) reference_needed = 1'b1;
     for (int lane = 0; lane < lane_count; lane++) begin
       if (lanes[lane] && lane_mode[lane] == LANE_OFF) lane_mode[lane] = LANE_IDLE;
       if (!lanes[lane] && lane_mode[lane] == LANE_IDLE) lane_mode[lane] = LANE_OFF;
@@ -1506,8 +1517,12 @@ module traunsee_cor_tb;
     if (status[antenna] !== 1'b1) fail($sformatf("STATUS.LOST_%s not set", antenna ? "B" : "A"));
     expect_register(REG_IRQ_STATUS, 32'(1 << antenna), 32'(1 << antenna), "IRQ_STATUS.LOSS during the loss");
     #(length_ns);
+    restore_sample_clock(antenna);
+  endtask
 
-    // Restart and wait for the loss to clear
+  // Restart a lost sample clock and wait for the loss to clear
+  task automatic restore_sample_clock(int antenna);
+    logic [31:0] status;
     sample_clock_enable[antenna] = 1'b1;
     start_capture(antenna, 64);
     while (sample_clock_held[antenna]) @(posedge hclk);
@@ -3755,6 +3770,615 @@ module traunsee_cor_tb;
     while (capture_state[antenna] != CAPTURE_RUNNING) @(posedge hclk);
   endtask
 
+  // Events inside a discarded short integration
+
+  task automatic read_count(logic [12:0] address, output int count);
+    logic [31:0] data;
+    reg_read(address, data);
+    count = int'(data[15:0]);
+  endtask
+
+  task automatic wait_writer(int index);
+    while (index_distance(index & INDEX_MASK, sample_index[0]) >= INDEX_SPAN / 2) @(negedge clk_core);
+  endtask
+
+  // Compare the sets logged from entry first on with the expected ones, numbered from first_sequence.
+  // A lane expected with DATA must hold a whole integration, any other lane exactly the flags given.
+  function automatic void check_sets(int first, int first_sequence, lane_flags_t expected[$]);
+    record_set set;
+    logic [11:0] flags;
+    int count;
+    int number;
+    count = record_log.size() - first;
+    if (count != expected.size()) begin
+      fail($sformatf("%0d record sets from set %0d on, expected %0d", count, first_sequence & 16'hFFFF,
+                     expected.size()));
+    end
+    for (int i = 0; i < count; i++) begin
+      set = record_log[first+i];
+      number = set.sequence_number();
+      if (i >= expected.size()) begin
+        fail($sformatf("extra record set %0d: %s", number, set.summary(lane_count)));
+        continue;
+      end
+      if (number != ((first_sequence + i) & 16'hFFFF)) begin
+        fail($sformatf("record set %0d in place of set %0d", number, (first_sequence + i) & 16'hFFFF));
+      end
+      for (int lane = 0; lane < lane_count; lane++) begin
+        flags = set.flags(lane);
+        if (expected[i][lane][0]) begin
+          if (!flags[0] || flags[8]) begin
+            fail($sformatf("record set %0d lane %0d reads %s, expected DATA", number, lane, flag_names(flags)));
+          end else if (set.steps(lane) != integ_len) begin
+            fail($sformatf("record set %0d lane %0d holds %0d steps, expected %0d", number, lane, set.steps(lane),
+                           integ_len));
+          end
+        end else if (flags !== expected[i][lane]) begin
+          fail($sformatf("record set %0d lane %0d reads %s, expected %s", number, lane, flag_names(flags),
+                         flag_names(expected[i][lane])));
+        end
+      end
+    end
+  endfunction
+
+  // Wait for a set, from log entry first on, in which the lane holds sums
+  task automatic wait_data_set(int first, int lane, realtime limit_ns, output int found);
+    realtime deadline;
+    logic [11:0] flags;
+    deadline = $realtime + limit_ns;
+    found = -1;
+    while (found < 0 && $realtime < deadline) begin
+      #(500.0);
+      for (int i = first; i < record_log.size() && found < 0; i++) begin
+        flags = record_log[i].flags(lane);
+        if (flags[0]) found = i;
+      end
+    end
+  endtask
+
+  // Case A: three lanes end an integration by its length at A index b, lane 2 ends about 300 samples
+  // later, and lanes 0 and 1 discard at a tick about 600 samples after b. One record set must follow,
+  // from the tick's index, with lane 2's status record in it.
+  task automatic discard_case_a(bit overrun);
+    lane_flags_t expected [$];
+    lane_flags_t flags;
+    int first;
+    int first_sequence;
+    int boundary;
+    int shorts_before;
+    int shorts_after;
+    int drops_before;
+    int drops_after;
+    int count;
+    int found;
+    int countdown;
+    int ahead;
+    int crossing;
+    real start_delay;
+
+    check_tag = overrun ? "DISCARD case A, overrun: " : "DISCARD case A, disable: ";
+    note(overrun ? "case A: lane 2 overruns inside a discarded integration" :
+                   "case A: lane 2 disabled inside a discarded integration");
+    sky_delay = 3.0;
+    power_on(200.0, 1'b0);
+    configure(4096, IRQ_READY | IRQ_DROP);
+    set_lanes(5'b00111);
+    count = records_checked;
+
+    // Hold A's valid low 1,280 cycles past the reference tick, which puts B about 2,552 samples ahead
+    // of BASE. Lane 2 then sweeps K down 0.4 samples a step, and its B words leave the ring about 250
+    // samples after b, where K reaches about 2,552 - 4,028.
+    countdown = 1280;
+    start_delay = (2.0 * countdown - 8.0) - 4028.0 + 0.4 * (2 * integ_len + 250);
+    if (overrun) begin
+      host_pause();
+      reg_write(REG_CTRL, ctrl_shadow | 32'h200);
+      stop_capture(0, 4);
+      lanes_end_all(FLAG_CLOCK);
+      bus_idle(1);
+      reg_write(REG_CTRL, ctrl_shadow);
+      start_capture(0, 1_000_000);
+      host_enabled = 1'b1;
+    end
+
+    // Start every lane at one tick
+    arm_lane(0, delay_value(3.0), '0, 32'h1000_0000, turns_per_sample(350.0));
+    arm_lane(1, delay_value(3.3), '0, 32'h2000_0000, turns_per_sample(-420.0));
+    if (overrun) arm_lane(2, delay_value(start_delay), -32'sd1_717_986_918, 32'h3000_0000, turns_per_sample(510.0));
+    else arm_lane(2, delay_value(3.6), '0, 32'h3000_0000, turns_per_sample(510.0));
+    tick_before_a_start = overrun;
+    issue_tick(1'b1, -1);
+    tick_before_a_start = 1'b0;
+    if (overrun) start_countdown[0] = countdown;
+    wait_records(count + 1, 100_000.0);
+    if (!position_known) begin
+      fail("bench: no integration grid after the first record set");
+      return;
+    end
+    boundary = (next_start + integ_len) & INDEX_MASK;
+    first = record_log.size();
+    first_sequence = expected_sequence;
+    note($sformatf("integrations end by length at A index %0d (b)", boundary));
+
+    // Check where lane 2 will leave the ring
+    if (overrun) begin
+      ahead = (sample_index[1] - sample_index[0] - base_value) & INDEX_MASK;
+      if (ahead >= INDEX_SPAN / 2) ahead -= INDEX_SPAN;
+      crossing = int'((start_delay - (ahead - 4028.0)) / 0.4) - 2 * integ_len;
+      note($sformatf("B runs %0d samples ahead of BASE, lane 2 leaves the ring about %0d samples after b", ahead,
+                     crossing));
+      if (crossing < 100 || crossing > 450) fail($sformatf("bench: lane 2 would overrun %0d samples after b", crossing));
+      lane_event[2] = FLAG_OVERRUN;
+      lane_grace[2] = 1;
+    end
+    read_count(REG_DROP_COUNT, drops_before);
+
+    // Disable lane 2 about 300 samples after b, and tick about 600 samples after b
+    wait_writer(boundary + 300);
+    read_count(REG_SHORT_COUNT, shorts_before);
+    if (!overrun) begin
+      set_lanes(5'b00011);
+      note("lane 2 disabled about 300 samples after b");
+    end
+    issue_tick(1'b1, 590);
+    note($sformatf("short tick about %0d samples after b", index_distance(boundary, latest_tick.first_index[0])));
+
+    // Collect the sets up to the first one with sums after b
+    wait_data_set(first + 1, 0, 60_000.0, found);
+    if (found < 0) fail("no record set with sums after the short tick");
+    #(2000.0);
+
+    // Expect the set that ends at b, then one set from the tick's index
+    flags = '0;
+    for (int lane = 0; lane < 3; lane++) flags[lane] = FLAG_DATA;
+    expected.push_back(flags);
+    flags[2] = overrun ? FLAG_OVERRUN : FLAG_DISABLED;
+    expected.push_back(flags);
+    check_sets(first, first_sequence, expected);
+    if (found >= 0 && record_log[found].sequence_number() != ((first_sequence + 1) & 16'hFFFF)) begin
+      fail($sformatf("the integration from the tick's index is set %0d, expected %0d, as a discarded one takes no number",
+                     record_log[found].sequence_number(), (first_sequence + 1) & 16'hFFFF));
+    end
+    read_count(REG_SHORT_COUNT, shorts_after);
+    if (shorts_after != shorts_before + 1) begin
+      fail($sformatf("SHORT_COUNT went from %0d to %0d over one discarded integration", shorts_before, shorts_after));
+    end
+    read_count(REG_DROP_COUNT, drops_after);
+    if (drops_after != drops_before) fail($sformatf("DROP_COUNT went from %0d to %0d", drops_before, drops_after));
+    note("case A checked");
+  endtask
+
+  // Case B: lanes 0, 1 and 2 at K = +1,500, -1,500 and +200 trail the A writer by about 1,550, 50 and
+  // 250 samples. A tick about 200 samples after b ends a short integration of lane 1 while lane 0 is
+  // still short of b, and every lane is disabled before lane 2 reaches the tick's index. After the set
+  // that ends at b, one set from the tick's index must follow, every lane DISABLED, and none dropped.
+  task automatic discard_case_b();
+    lane_flags_t expected [$];
+    lane_flags_t flags;
+    int first;
+    int first_sequence;
+    int boundary;
+    int tick_index;
+    int shorts_before;
+    int shorts_after;
+    int drops_before;
+    int drops_after;
+    int drop_irqs;
+    int count;
+
+    check_tag = "DISCARD case B, disable: ";
+    note("case B: lanes split around a short tick and disabled");
+    sky_delay = 200.0;
+    power_on(200.0, 1'b0);
+    configure(4096, IRQ_READY | IRQ_DROP);
+    set_lanes(5'b00111);
+    arm_lane(0, delay_value(1500.0), '0, 32'h1000_0000, turns_per_sample(350.0));
+    arm_lane(1, delay_value(-1500.0), '0, 32'h2000_0000, turns_per_sample(-420.0));
+    arm_lane(2, delay_value(200.0), '0, 32'h3000_0000, turns_per_sample(510.0));
+
+    // Let B fill 1,500 samples of history, then start the lanes
+    #(16_000.0);
+    count = records_checked;
+    issue_tick(1'b1, -1);
+    wait_records(count + 1, 100_000.0);
+    if (!position_known) begin
+      fail("bench: no integration grid after the first record set");
+      return;
+    end
+    boundary = (next_start + integ_len) & INDEX_MASK;
+    first = record_log.size();
+    first_sequence = expected_sequence;
+    read_count(REG_DROP_COUNT, drops_before);
+    drop_irqs = drop_irq_count;
+    note($sformatf("integrations end by length at A index %0d (b)", boundary));
+
+    // Tick about 200 samples after b
+    wait_writer(boundary + 100);
+    read_count(REG_SHORT_COUNT, shorts_before);
+    issue_tick(1'b1, 200);
+    tick_index = (latest_tick.first_index[0] + 8) & INDEX_MASK;
+    note($sformatf("short tick about %0d samples after b", index_distance(boundary, tick_index)));
+
+    // Disable every lane between lane 1 and lane 2 passing the tick's index
+    wait_writer(tick_index + 136);
+    set_lanes(5'b00000);
+    note("every lane disabled");
+    #(25_000.0);
+
+    // Expect the set that ends at b, then one set from the tick's index
+    flags = '0;
+    flags[0] = FLAG_DISABLED;
+    flags[1] = FLAG_DATA;
+    flags[2] = FLAG_DATA;
+    expected.push_back(flags);
+    for (int lane = 0; lane < 3; lane++) flags[lane] = FLAG_DISABLED;
+    expected.push_back(flags);
+    check_sets(first, first_sequence, expected);
+    read_count(REG_DROP_COUNT, drops_after);
+    if (drops_after != drops_before) fail($sformatf("DROP_COUNT went from %0d to %0d", drops_before, drops_after));
+    if (drop_irq_count != drop_irqs) fail("IRQ_STATUS.DROP was set");
+    read_count(REG_SHORT_COUNT, shorts_after);
+    if (shorts_after != shorts_before + 1) begin
+      fail($sformatf("SHORT_COUNT went from %0d to %0d over one discarded integration", shorts_before, shorts_after));
+    end
+    note("case B checked");
+  endtask
+
+  // Cases C, D and E: lanes 0, 1 and 2 end an integration by its length at A index b, and the dump
+  // takes their DATA records in lane order, so lane 2's waits longest. In case C a tick about 90 samples
+  // after b reaches the lanes while lane 2's record waits, in case D a tick about 36 samples after b
+  // reaches them before lane 2 reaches b. Lane 2 is disabled while its record waits, or in case C before
+  // it reaches the tick's index. Its status record must go with the others into one set from the tick's
+  // index. In case E a tick about 53 samples after b reaches the lanes before they reach b, and every
+  // lane is disabled after lane 0 has started at b and before it reaches the tick's index, so that
+  // every status record belongs to the set from the tick's index.
+  task automatic discard_case_c(int variant);
+    lane_flags_t expected [$];
+    lane_flags_t flags;
+    int first;
+    int first_sequence;
+    int boundary;
+    int tick_index;
+    int shorts_before;
+    int shorts_after;
+    int drops_before;
+    int drops_after;
+    int count;
+    int found;
+
+    check_tag = variant == 2 ? "DISCARD case E, disable: " : variant == 1 ? "DISCARD case D, disable: "
+                                                                          : "DISCARD case C, disable: ";
+    note(variant == 2 ? "case E: every lane disabled between b and a short tick's index"
+       : variant == 1 ? "case D: lane 2 disabled while its DATA record waits, after a short tick"
+                      : "case C: lane 2 disabled while a short tick meets its waiting DATA record");
+    sky_delay = 3.0;
+    power_on(200.0, 1'b0);
+    configure(4096, IRQ_READY | IRQ_DROP);
+    set_lanes(5'b00111);
+    count = records_checked;
+
+    // Start every lane at one tick
+    arm_lane(0, delay_value(3.0), '0, 32'h1000_0000, turns_per_sample(350.0));
+    arm_lane(1, delay_value(3.3), '0, 32'h2000_0000, turns_per_sample(-420.0));
+    arm_lane(2, delay_value(3.6), '0, 32'h3000_0000, turns_per_sample(510.0));
+    issue_tick(1'b1, -1);
+    wait_records(count + 1, 100_000.0);
+    if (!position_known) begin
+      fail("bench: no integration grid after the first record set");
+      return;
+    end
+    boundary = (next_start + integ_len) & INDEX_MASK;
+    first = record_log.size();
+    first_sequence = expected_sequence;
+    read_count(REG_DROP_COUNT, drops_before);
+    note($sformatf("integrations end by length at A index %0d (b)", boundary));
+
+    // Tick about 90 samples after b, then disable lane 2 with the A writer 100 samples past b.
+    // The lanes trail the writer by about 70 samples here, so the stamps reach the lanes at least 18
+    // core cycles after lane 2 reaches b and at least 24 before the dump takes its record (6.25 and 7.5 ns).
+    // Pause the host meanwhile, because a buffer read ahead of the disable write would delay it past
+    // the tick's index.
+    wait_writer(boundary - 200);
+    read_count(REG_SHORT_COUNT, shorts_before);
+    host_pause();
+    issue_tick(1'b1, variant == 2 ? 45 : variant == 1 ? 28 : 90);
+    tick_index = (latest_tick.first_index[0] + 8) & INDEX_MASK;
+    note($sformatf("short tick about %0d samples after b", index_distance(boundary, tick_index)));
+    wait_writer(boundary + 100);
+    set_lanes(variant == 2 ? 5'b00000 : 5'b00011);
+    host_enabled = 1'b1;
+    note($sformatf("lane 2 disabled with the A writer %0d samples after b", index_distance(boundary, sample_index[0])));
+
+    // Collect the sets up to the first one with sums after b, or in case E wait for the sets
+    if (variant == 2) begin
+      #(25_000.0);
+    end else begin
+      wait_data_set(first + 1, 0, 60_000.0, found);
+      if (found < 0) fail("no record set with sums after the short tick");
+      #(2000.0);
+    end
+
+    // Expect the set that ends at b, then one set from the tick's index
+    flags = '0;
+    for (int lane = 0; lane < 3; lane++) flags[lane] = FLAG_DATA;
+    expected.push_back(flags);
+    flags[2] = FLAG_DISABLED;
+    if (variant == 2) begin
+      flags[0] = FLAG_DISABLED;
+      flags[1] = FLAG_DISABLED;
+    end
+    expected.push_back(flags);
+    check_sets(first, first_sequence, expected);
+    read_count(REG_SHORT_COUNT, shorts_after);
+    if (shorts_after != shorts_before + 1) begin
+      fail($sformatf("SHORT_COUNT went from %0d to %0d over one discarded integration", shorts_before, shorts_after));
+    end
+    read_count(REG_DROP_COUNT, drops_after);
+    if (drops_after != drops_before) fail($sformatf("DROP_COUNT went from %0d to %0d", drops_before, drops_after));
+    note(variant == 2 ? "case E checked" : variant == 1 ? "case D checked" : "case C checked");
+  endtask
+
+  task automatic run_discard();
+    discard_case_a(1'b0);
+    discard_case_a(1'b1);
+    discard_case_b();
+    discard_case_c(0);
+    discard_case_c(1);
+    discard_case_c(2);
+    check_tag = "DISCARD: ";
+  endtask
+
+  // Loss flag and loss interrupt on one edge
+
+  // Read one register on every hclk edge while a sample clock stops. The read whose address phase is
+  // sampled on the edge on which irq rises must show the loss, and the read before it must not.
+  task automatic loss_read_edge(int antenna, bit hold_high, logic [12:0] address);
+    string name;
+    string clock;
+    string level;
+    int rise;
+    name = (address == REG_STATUS) ? "STATUS.LOST" : "IRQ_STATUS.LOSS";
+    name = {name, antenna ? "_B" : "_A"};
+    clock = antenna ? "clk_smp_b" : "clk_smp_a";
+    level = "low";
+    if (hold_high) level = "high";
+    check_tag = {"LOST ", clock, " held ", level, ", ", name, ": "};
+    if (irq !== 1'b0) fail("bench: irq is high before the clock stops");
+
+    // Stop the clock after the third read
+    burst_add(1'b0, address, '0);
+    fork
+      run_burst(80);
+      begin
+        repeat (3) @(posedge hclk);
+        sample_hold_level[antenna] = hold_high;
+        sample_clock_enable[antenna] = 1'b0;
+        while (!sample_clock_held[antenna]) @(posedge hclk);
+        stop_capture(antenna, 2);
+        lanes_end_all(FLAG_CLOCK);
+      end
+    join
+
+    // Compare the reads on either side of the edge
+    rise = burst_rise;
+    if (rise < 0) begin
+      fail($sformatf("irq did not rise over %0d reads", burst_read.size()));
+    end else if (rise == 0) begin
+      fail("bench: irq was high when the reads began");
+    end else begin
+      if (burst_read[rise][antenna] !== 1'b1) begin
+        fail($sformatf("the read sampled on edge %0d, on which irq rose, returns %b, expected 1", rise,
+                       burst_read[rise][antenna]));
+      end
+      if (burst_read[rise-1][antenna] !== 1'b0) begin
+        fail($sformatf("the read sampled on edge %0d, before irq rose, returns %b, expected 0", rise - 1,
+                       burst_read[rise-1][antenna]));
+      end
+      if (burst_read[rise][1-antenna] !== 1'b0) fail("the other antenna reads lost");
+      note($sformatf("%s and irq rise on edge %0d of the reads", name, rise));
+    end
+
+    // Run the clock again and clear the cause
+    restore_sample_clock(antenna);
+    bus_idle(2);
+    if (irq !== 1'b0) fail("irq stays high after the loss was cleared");
+  endtask
+
+  task automatic run_lost();
+    check_tag = "LOST: ";
+    power_on(200.0, 1'b0);
+    configure(4096, IRQ_LOSS_A | IRQ_LOSS_B);
+    host_pause();
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      loss_read_edge(antenna, 1'b0, REG_STATUS);
+      loss_read_edge(antenna, 1'b1, REG_STATUS);
+    end
+    loss_read_edge(0, 1'b0, REG_IRQ_STATUS);
+    loss_read_edge(1, 1'b1, REG_IRQ_STATUS);
+    check_tag = "LOST: ";
+  endtask
+
+  // BASE over changes of the enabled lanes
+
+  // Run B fast until it has gained the given number of samples on A, so that a BASE taken from
+  // later stamps differs from the one in force
+  task automatic advance_b(real samples);
+    real kept;
+    kept = sample_period[1];
+    sample_period[1] = 14.0;
+    #(samples / (2.0 / 14.0 - 2.0 / kept));
+    sample_period[1] = kept;
+    note($sformatf("B moved about %0.0f samples ahead of A", samples));
+  endtask
+
+  function automatic bit lane_record_matches(record_set set, int lane, tick_info tick, int start, int base);
+    cor_lane_model model;
+    cor_sums_t sums;
+    model = new(threshold_a, threshold_b);
+    model.activate();
+    model.load(tick.model[lane][0], tick.model[lane][1], tick.model[lane][2], tick.model[lane][3]);
+    step_lane(model, start, set.steps(lane), base);
+    sums = model.take();
+    for (int word = 1; word < RECORD_LENGTH; word++) begin
+      if (record_word(sums, word, lane, FLAG_DATA, '0) != set.words[RECORD_LENGTH*lane+word]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Match the first record of a lane started at a tick with the old BASE and with every BASE that the
+  // tick's stamp windows allow. A window BASE equal to the old one counts as an overlap, because the
+  // record cannot tell the two apart.
+  function automatic void match_base(record_set set, int lane, tick_info tick, int kept, output bit kept_match,
+                                     output bit new_match, output int new_base, output bit overlap);
+    int start;
+    int base;
+    kept_match = 1'b0;
+    new_match = 1'b0;
+    new_base = -1;
+    overlap = 1'b0;
+    for (int ca = tick.low_cycle[0]; ca <= tick.high_cycle[0]; ca++) begin
+      start = tick.stamp(0, ca);
+      if (lane_record_matches(set, lane, tick, start, kept)) kept_match = 1'b1;
+      for (int cb = tick.low_cycle[1]; cb <= tick.high_cycle[1]; cb++) begin
+        base = (tick.stamp(1, cb) - start) & INDEX_MASK;
+        if (base == kept) begin
+          overlap = 1'b1;
+        end else if (lane_record_matches(set, lane, tick, start, base)) begin
+          new_match = 1'b1;
+          new_base = base;
+        end
+      end
+    end
+  endfunction
+
+  // Disable every lane, and wait for the status record of one that was active
+  task automatic disable_lanes();
+    int count;
+    bit active;
+    active = 1'b0;
+    for (int lane = 0; lane < lane_count; lane++) active |= (lane_mode[lane] == LANE_ACTIVE);
+    count = records_checked;
+    set_lanes(5'b00000);
+    if (active) wait_records(count + 1, 60_000.0);
+  endtask
+
+  // Lane 0 alone, taking BASE at the next tick
+  task automatic base_start_lane_0();
+    int first;
+    int found;
+    disable_lanes();
+    bus_idle(50);
+    set_lanes(5'b00001);
+    arm_lane(0, delay_value(3.0), 32'd17, 32'h1234_0000, turns_per_sample(390.0));
+    first = record_log.size();
+    issue_tick(1'b1, -1);
+    wait_data_set(first, 0, 80_000.0, found);
+    if (found < 0 || !base_known) fail("bench: lane 0 took no BASE");
+    else note($sformatf("lane 0 alone, BASE %0d", base_value));
+  endtask
+
+  // Move B, pass LANE_ENABLE from 0b001 to 0b010, start lane 1 at the next tick and find the BASE of
+  // its first record. Through 0 the tick must take a new BASE. In one write it must keep the old one,
+  // with lane 1's enable held back to cross one core cycle after lane 0's.
+  task automatic base_case(bit through_empty);
+    tick_info tick;
+    int kept;
+    int new_base;
+    int first;
+    int found;
+    int number;
+    bit kept_match;
+    bit new_match;
+    bit overlap;
+
+    check_tag = "BASE 0b001 -> 0b010, lane 1 a cycle late: ";
+    if (through_empty) check_tag = "BASE 0b001 -> 0 -> 0b010: ";
+    if (!base_known) fail("bench: no BASE known before the change");
+    kept = base_value;
+    advance_b(60.0);
+    if (through_empty) begin
+      disable_lanes();
+      bus_idle(50);
+      set_lanes(5'b00010);
+      note("LANE_ENABLE 0b001, 0, then 0b010");
+    end else begin
+      // Hold lane 1's enable back until the first core edge that samples the write has passed. A
+      // zero-delay simulation crosses both bits on one edge, and two synchronizers in silicon need
+      // not. The hold comes from tb/traunsee_cor_tb_skew.sv, which tb/run.sh adds to the build.
+      enable_held = 1'b0;
+      enable_hold = 1'b1;
+      set_lanes(5'b00010);
+      @(posedge hclk);
+      @(posedge clk_core);
+      @(negedge clk_core);
+      enable_hold = 1'b0;
+      if (enable_held) begin
+        note("LANE_ENABLE 0b001 to 0b010 in one write, lane 1 one core cycle late");
+      end else if (skew_required) begin
+        fail("lane 1's enable was not held back, the skew module is missing from the build");
+      end else begin
+        note("LANE_ENABLE 0b001 to 0b010 in one write, both bits on one core edge (no skew module)");
+      end
+    end
+
+    // Start lane 1 at the next tick
+    arm_lane(1, delay_value(3.5), 32'd41, 32'h2345_0000, turns_per_sample(-470.0));
+    first = record_log.size();
+    issue_tick(1'b1, -1);
+    tick = latest_tick;
+    wait_data_set(first, 1, 80_000.0, found);
+    if (found < 0) begin
+      fail("no record with sums from lane 1 after the tick");
+      return;
+    end
+
+    // Find the BASE that lane 1 ran on
+    number = record_log[found].sequence_number();
+    match_base(record_log[found], 1, tick, kept, kept_match, new_match, new_base, overlap);
+    if (overlap) fail($sformatf("bench: a BASE taken at the tick could equal the old BASE %0d", kept));
+    if (through_empty) begin
+      if (kept_match) begin
+        fail($sformatf("lane 1 record set %0d runs on the old BASE %0d, expected one taken at the tick", number,
+                       kept));
+      end else if (!new_match) begin
+        fail($sformatf("lane 1 record set %0d runs on no BASE that the tick's stamps allow", number));
+      end else begin
+        note($sformatf("lane 1 takes BASE %0d at the tick, the old one was %0d", new_base, kept));
+      end
+    end else begin
+      if (new_match && !kept_match) begin
+        fail($sformatf("lane 1 record set %0d runs on BASE %0d taken at the tick after the write, expected the kept BASE %0d",
+                       number, new_base, kept));
+      end else if (!kept_match) begin
+        fail($sformatf("lane 1 record set %0d runs neither on the kept BASE %0d nor on one taken at the tick",
+                       number, kept));
+      end else begin
+        note($sformatf("lane 1 keeps BASE %0d", kept));
+      end
+    end
+  endtask
+
+  task automatic run_base();
+    check_tag = "BASE: ";
+
+    // Let the lag peak move, because the cases below shift B against A on purpose
+    check_peaks = 1'b0;
+    sky_delay = 3.0;
+    power_on(200.0, 1'b0);
+    configure(4096, IRQ_READY | IRQ_DROP);
+
+    // Through no enabled lane, then in one write
+    base_start_lane_0();
+    base_case(1'b1);
+    check_tag = "BASE: ";
+    base_start_lane_0();
+    base_case(1'b0);
+
+    // Let lane 1 end
+    check_tag = "BASE: ";
+    disable_lanes();
+  endtask
+
   // Main
 
   // Each test runs in a process of its own, started by the main process once the clocks run,
@@ -3774,6 +4398,7 @@ module traunsee_cor_tb;
     wait (tests_start);
     if (test_name == "epochs") begin
       run_epochs();
+      run_base();
       test_done = 1'b1;
     end
   end
@@ -3798,6 +4423,7 @@ module traunsee_cor_tb;
     wait (tests_start);
     if (test_name == "loss") begin
       run_loss();
+      run_lost();
       test_done = 1'b1;
     end
   end
@@ -3838,6 +4464,7 @@ module traunsee_cor_tb;
     wait (tests_start);
     if (test_name == "ticks") begin
       run_ticks();
+      run_discard();
       test_done = 1'b1;
     end
   end
@@ -3863,6 +4490,7 @@ module traunsee_cor_tb;
     bus_trace = $test$plusargs("trace_bus");
     if ($value$plusargs("period_ns=%f", period)) core_period = period;
     if ($value$plusargs("por_release_ns=%f", period)) por_release_ns = period;
+    skew_required = $test$plusargs("skew");
     if ($value$plusargs("error_limit=%d", limit)) error_limit = limit;
     random_state = 64'(seed) * 64'h1000_0001 + 64'h77;
     data_seed = mix64(64'(seed) + 64'h1234);
diff --git a/tb/traunsee_cor_tb_pkg.svh b/tb/traunsee_cor_tb_pkg.svh
index 76530ec..7e1167c 100644
--- a/tb/traunsee_cor_tb_pkg.svh
+++ b/tb/traunsee_cor_tb_pkg.svh
@@ -143,6 +143,51 @@ package traunsee_cor_tb_pkg;
     endfunction
   endclass
 
+  // Flags of every lane in one record set
+  typedef logic [MAX_LANES-1:0][11:0] lane_flags_t;
+
+  function automatic string flag_names(logic [11:0] flags);
+    string names [10] = '{"DATA", "OVERRUN", "CLOCK", "STOP", "CLAMPED", "GAP", "TICK", "SWITCH", "IDLE", "DISABLED"};
+    string text;
+    text = "";
+    for (int flag = 0; flag < 10; flag++) begin
+      if (flags[flag]) text = (text == "") ? names[flag] : {text, "|", names[flag]};
+    end
+    return (text == "") ? "no flag" : text;
+  endfunction
+
+  // One record set as the host read it
+  class record_set;
+    logic [31:0] words [];
+    realtime     handoff_time;
+
+    function new(logic [31:0] words[], realtime handoff_time);
+      this.words = words;
+      this.handoff_time = handoff_time;
+    endfunction
+
+    function int sequence_number();
+      return int'(words[0][15:0]);
+    endfunction
+
+    function logic [11:0] flags(int lane);
+      return words[RECORD_LENGTH*lane][27:16];
+    endfunction
+
+    function int steps(int lane);
+      return int'(words[RECORD_LENGTH*lane+1]);
+    endfunction
+
+    function string summary(int lanes);
+      string text;
+      text = "";
+      for (int lane = 0; lane < lanes; lane++) begin
+        text = {text, (lane == 0) ? "" : ", ", $sformatf("lane %0d %s", lane, flag_names(flags(lane)))};
+      end
+      return text;
+    endfunction
+  endclass
+
   // Forward distance from one sample index to another, modulo the index span
   function automatic int index_distance(int from, int to);
     return (to - from) & INDEX_MASK;
diff --git a/tb/traunsee_cor_tb_skew.sv b/tb/traunsee_cor_tb_skew.sv
new file mode 100644
index 0000000..98cd409
--- /dev/null
+++ b/tb/traunsee_cor_tb_skew.sv
@@ -0,0 +1,18 @@
+// Lane enable skew
+
+module traunsee_cor_tb_skew;
+
+  // Hold lane 1's enable low while the bench asks for it, so that it crosses a core cycle after
+  // lane 0's. Only tb/run.sh builds this module, because it reaches inside the design.
+  always @(traunsee_cor_tb.enable_hold) begin
+    if (traunsee_cor_tb.enable_hold) begin
+      force traunsee_cor_tb.dut.g_lane[1].u_lane.enable_h = 1'b0;
+      traunsee_cor_tb.enable_held = 1'b1;
+    end else begin
+      release traunsee_cor_tb.dut.g_lane[1].u_lane.enable_h;
+    end
+  end
+
+endmodule
+
+bind traunsee_cor_tb traunsee_cor_tb_skew u_skew ();
