diff --git a/tb/run.sh b/tb/run.sh
index 4b6d5cb..1efecb7 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -67,7 +67,7 @@ start=$(date +%s)
 for run in "${runs[@]}"; do
   name=$(echo "$run" | sed 's/+verilator[^ ]*//g; s/^+//; s/ *+/,/g; s/ *$//')
   log="$logs/${name//[=,]/_}.log"
-  "$build/obj/Vtraunsee_cor_tb" $run +period_ns=$period +skew > "$log" 2>&1
+  "$build/obj/Vtraunsee_cor_tb" $run +period_ns=$period +skew ${BENCH_ARGS:-} > "$log" 2>&1
   # Judge the last line that the bench printed, ahead of the simulator's own summary
   if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
     passed=$((passed + 1))
diff --git a/tb/traunsee_cor_tb.sv b/tb/traunsee_cor_tb.sv
index 2977120..a297373 100644
--- a/tb/traunsee_cor_tb.sv
+++ b/tb/traunsee_cor_tb.sv
@@ -87,6 +87,8 @@ module traunsee_cor_tb;
   bit      enable_hold = 1'b0;
   bit      enable_held = 1'b0;
   bit      skew_required = 1'b0;
+  bit      tick_watch = 1'b0;
+  bit      tick_met_record = 1'b0;
 
   int      figure_stop_ack = -1;
   int      stop_ack_latest = -1;
@@ -4118,6 +4120,241 @@ module traunsee_cor_tb;
     note(variant == 2 ? "case E checked" : variant == 1 ? "case D checked" : "case C checked");
   endtask
 
+  // Case F: lane 0 at K = +1,500 trails the other lanes at K = -1,500 by about 1,500 samples. The others
+  // are disabled about 300 samples after b, while lane 0 is still short of b, and a tick about 600
+  // samples after b comes before lane 0 reaches b. Lane 0 takes the discarded steps, so the status
+  // records at b must go into the set from the tick's index, and no set or number may be given to b.
+  task automatic discard_case_f();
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
+
+    check_tag = "DISCARD case F, disable: ";
+    note("case F: the lanes at b disabled while a lane behind has not reached b");
+    sky_delay = 200.0;
+    power_on(200.0, 1'b0);
+    configure(4096, IRQ_READY | IRQ_DROP);
+    set_lanes(5'((1 << lane_count) - 1));
+    arm_lane(0, delay_value(1500.0), '0, 32'h1000_0000, turns_per_sample(350.0));
+    for (int lane = 1; lane < lane_count; lane++) begin
+      arm_lane(lane, delay_value(-1500.0), '0, 32'h1000_0000 * (lane + 1), turns_per_sample(-420.0 + 310.0 * lane));
+    end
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
+    note($sformatf("integrations end by length at A index %0d (b)", boundary));
+
+    // Disable every lane but lane 0 about 300 samples after b, and tick about 600 samples after b
+    wait_writer(boundary + 300);
+    read_count(REG_SHORT_COUNT, shorts_before);
+    set_lanes(5'b00001);
+    note($sformatf("every lane but lane 0 disabled with the A writer %0d samples after b",
+                   index_distance(boundary, sample_index[0])));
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
+    for (int lane = 0; lane < lane_count; lane++) flags[lane] = FLAG_DATA;
+    expected.push_back(flags);
+    for (int lane = 1; lane < lane_count; lane++) flags[lane] = FLAG_DISABLED;
+    expected.push_back(flags);
+    check_sets(first, first_sequence, expected);
+    read_count(REG_SHORT_COUNT, shorts_after);
+    if (shorts_after != shorts_before + 1) begin
+      fail($sformatf("SHORT_COUNT went from %0d to %0d over one discarded integration", shorts_before, shorts_after));
+    end
+    read_count(REG_DROP_COUNT, drops_after);
+    if (drops_after != drops_before) fail($sformatf("DROP_COUNT went from %0d to %0d", drops_before, drops_after));
+    note("case F checked");
+  endtask
+
+  // Case G: lane 2 at K = +100 trails lanes 0 and 1 at K = -100 by about 200 samples. Lanes 0 and 1 are
+  // disabled about 100 samples after b, and a tick about 156 samples after b reaches lane 2 while its
+  // DATA record of the integration that ends at b waits for the dump. Lane 2 takes the discarded steps,
+  // so the status records at b must go into the set from the tick's index.
+  task automatic discard_case_g();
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
+
+    check_tag = "DISCARD case G, disable: ";
+    note("case G: the lanes at b disabled, and a tick meets the DATA record of a lane behind at b");
+    sky_delay = 200.0;
+    power_on(200.0, 1'b0);
+    configure(4096, IRQ_READY | IRQ_DROP);
+    set_lanes(5'b00111);
+    arm_lane(0, delay_value(-100.0), '0, 32'h1000_0000, turns_per_sample(350.0));
+    arm_lane(1, delay_value(-100.0), '0, 32'h2000_0000, turns_per_sample(-420.0));
+    arm_lane(2, delay_value(100.0), '0, 32'h3000_0000, turns_per_sample(510.0));
+
+    // Let B fill 100 samples of history, then start the lanes
+    #(2_000.0);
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
+    note($sformatf("integrations end by length at A index %0d (b)", boundary));
+
+    // Disable lanes 0 and 1 about 100 samples after b, and tick as lane 2 reaches b
+    wait_writer(boundary + 100);
+    read_count(REG_SHORT_COUNT, shorts_before);
+    host_pause();
+    set_lanes(5'b00100);
+    note($sformatf("lanes 0 and 1 disabled with the A writer %0d samples after b",
+                   index_distance(boundary, sample_index[0])));
+    // The tick's stamps reach lane 2 while its record waits with ticks 155 to 166 samples (at
+    // 6.25 ns) or 158 to 170 samples (at 7.5 ns) into the grid. Only tb/run.sh builds the module that
+    // sees the lane, tb/traunsee_cor_tb_skew.sv, because it reaches inside the design.
+    tick_met_record = 1'b0;
+    tick_watch = 1'b1;
+    issue_tick(1'b1, 162);
+    host_enabled = 1'b1;
+    note($sformatf("short tick about %0d samples after b", index_distance(boundary, latest_tick.first_index[0])));
+    #(1000.0);
+    tick_watch = 1'b0;
+    if (tick_met_record) begin
+      note("the tick reached lane 2 while its DATA record waited");
+    end else if (skew_required) begin
+      fail("bench: the tick did not reach lane 2 while its DATA record waited");
+    end
+
+    // Collect the sets up to the first one with sums after b
+    wait_data_set(first + 1, 2, 60_000.0, found);
+    if (found < 0) fail("no record set with sums after the short tick");
+    #(2000.0);
+
+    // Expect the set that ends at b, then one set from the tick's index
+    flags = '0;
+    for (int lane = 0; lane < 3; lane++) flags[lane] = FLAG_DATA;
+    expected.push_back(flags);
+    flags[0] = FLAG_DISABLED;
+    flags[1] = FLAG_DISABLED;
+    expected.push_back(flags);
+    check_sets(first, first_sequence, expected);
+    read_count(REG_SHORT_COUNT, shorts_after);
+    if (shorts_after != shorts_before + 1) begin
+      fail($sformatf("SHORT_COUNT went from %0d to %0d over one discarded integration", shorts_before, shorts_after));
+    end
+    read_count(REG_DROP_COUNT, drops_after);
+    if (drops_after != drops_before) fail($sformatf("DROP_COUNT went from %0d to %0d", drops_before, drops_after));
+    note("case G checked");
+  endtask
+
+  // Case H: lane 2 at K = +1,500 trails lanes 0 and 1 at K = -1,500 by about 1,500 samples, so the set
+  // that ends at b stays open. Lane 0 is disabled about 300 samples after b and its status record waits,
+  // a tick about 600 samples after b discards lane 1's integration, and lane 2 is disabled before it
+  // reaches b. Lane 0's record must move with lane 1 into the set from the tick's index.
+  task automatic discard_case_h();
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
+
+    check_tag = "DISCARD case H, disable: ";
+    note("case H: a status record at b moves with a running lane while the set before stays open");
+    sky_delay = 200.0;
+    power_on(200.0, 1'b0);
+    configure(4096, IRQ_READY | IRQ_DROP);
+    set_lanes(5'b00111);
+    arm_lane(0, delay_value(-1500.0), '0, 32'h1000_0000, turns_per_sample(350.0));
+    arm_lane(1, delay_value(-1500.0), '0, 32'h2000_0000, turns_per_sample(-420.0));
+    arm_lane(2, delay_value(1500.0), '0, 32'h3000_0000, turns_per_sample(510.0));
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
+    note($sformatf("integrations end by length at A index %0d (b)", boundary));
+
+    // Disable lane 0 about 300 samples after b, tick about 600 samples after b, then disable lane 2
+    wait_writer(boundary + 300);
+    read_count(REG_SHORT_COUNT, shorts_before);
+    set_lanes(5'b00110);
+    note($sformatf("lane 0 disabled with the A writer %0d samples after b", index_distance(boundary, sample_index[0])));
+    issue_tick(1'b1, 590);
+    note($sformatf("short tick about %0d samples after b", index_distance(boundary, latest_tick.first_index[0])));
+    set_lanes(5'b00010);
+    note($sformatf("lane 2 disabled with the A writer %0d samples after b", index_distance(boundary, sample_index[0])));
+
+    // Collect the sets up to the first one with sums after b
+    wait_data_set(first + 1, 1, 60_000.0, found);
+    if (found < 0) fail("no record set with sums after the short tick");
+    #(2000.0);
+
+    // Expect the set that ends at b, then one set from the tick's index
+    flags = '0;
+    flags[0] = FLAG_DATA;
+    flags[1] = FLAG_DATA;
+    flags[2] = FLAG_DISABLED;
+    expected.push_back(flags);
+    flags[0] = FLAG_DISABLED;
+    expected.push_back(flags);
+    check_sets(first, first_sequence, expected);
+    read_count(REG_SHORT_COUNT, shorts_after);
+    if (shorts_after != shorts_before + 1) begin
+      fail($sformatf("SHORT_COUNT went from %0d to %0d over one discarded integration", shorts_before, shorts_after));
+    end
+    read_count(REG_DROP_COUNT, drops_after);
+    if (drops_after != drops_before) fail($sformatf("DROP_COUNT went from %0d to %0d", drops_before, drops_after));
+    note("case H checked");
+  endtask
+
   task automatic run_discard();
     discard_case_a(1'b0);
     discard_case_a(1'b1);
@@ -4125,6 +4362,9 @@ module traunsee_cor_tb;
     discard_case_c(0);
     discard_case_c(1);
     discard_case_c(2);
+    discard_case_f();
+    discard_case_g();
+    discard_case_h();
     check_tag = "DISCARD: ";
   endtask
 
@@ -4501,7 +4741,7 @@ module traunsee_cor_tb;
     end
     if (test_name == "stops") run_limit_ns = 6_000_000.0;
     if (test_name == "core_reset") run_limit_ns = 4_000_000.0;
-    if (test_name == "ticks") run_limit_ns = 3_000_000.0;
+    if (test_name == "ticks") run_limit_ns = 4_000_000.0;
     if (test_name == "workload") run_limit_ns = 3_000_000.0;
     note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));
 
diff --git a/tb/traunsee_cor_tb_skew.sv b/tb/traunsee_cor_tb_skew.sv
index 98cd409..8881000 100644
--- a/tb/traunsee_cor_tb_skew.sv
+++ b/tb/traunsee_cor_tb_skew.sv
@@ -1,4 +1,4 @@
-// Lane enable skew
+// Bench probes inside the design
 
 module traunsee_cor_tb_skew;
 
@@ -13,6 +13,15 @@ module traunsee_cor_tb_skew;
     end
   end
 
+
+  // Tell case G whether a tick reached lane 2 while its DATA record waited for the dump
+  always @(posedge traunsee_cor_tb.dut.clk_core) begin
+    if (traunsee_cor_tb.tick_watch && traunsee_cor_tb.dut.g_lane[2].u_lane.epoch_valid
+        && traunsee_cor_tb.dut.g_lane[2].u_lane.ending_data) begin
+      traunsee_cor_tb.tick_met_record = 1'b1;
+    end
+  end
+
 endmodule
 
 bind traunsee_cor_tb traunsee_cor_tb_skew u_skew ();
