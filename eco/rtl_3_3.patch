diff --git a/rtl/cor_ahb_slave.sv b/rtl/cor_ahb_slave.sv
index 68f43df..23822e9 100644
--- a/rtl/cor_ahb_slave.sv
+++ b/rtl/cor_ahb_slave.sv
@@ -28,6 +28,7 @@ module cor_ahb_slave #(
     output logic                       soft_reset_smp_a,
     output logic                       soft_reset_smp_b,
     output logic [NUM_LANES-1:0]       lane_enable,
+    output logic                       lanes_on,
     output logic [18:0]                integ_len,
     output logic [3:0]                 threshold_a,
     output logic [6:0]                 threshold_b,
@@ -70,6 +71,7 @@ module cor_ahb_slave #(
 
     // registers
     logic [NUM_LANES-1:0]          lane_enable_q;
+    logic                          lanes_on_q;
     logic [2:0]                    soft_reset_q;
     logic [5:0]                    irq_status;
     logic [5:0]                    irq_enable;
@@ -352,6 +354,7 @@ module cor_ahb_slave #(
     always_ff @(posedge hclk or negedge rst_n) begin
         if (!rst_n) begin
             lane_enable_q <= '0;
+            lanes_on_q <= 1'b0;
             soft_reset_q <= '0;
             irq_status <= '0;
             irq_enable <= '0;
@@ -362,6 +365,7 @@ module cor_ahb_slave #(
             short_count <= '0;
         end else begin
             lane_enable_q <= lane_enable_next;
+            lanes_on_q <= lane_enable_next != '0;
             soft_reset_q <= soft_reset_next;
             irq_status <= irq_status_next;
             irq_enable <= irq_enable_next;
@@ -439,6 +443,7 @@ module cor_ahb_slave #(
     assign soft_reset_smp_a = soft_reset_q[1];
     assign soft_reset_smp_b = soft_reset_q[2];
     assign lane_enable = lane_enable_q;
+    assign lanes_on = lanes_on_q;
     assign integ_len = integ_len_q;
     assign threshold_a = threshold_a_q;
     assign threshold_b = threshold_b_q;
diff --git a/rtl/cor_clock_reset.sv b/rtl/cor_clock_reset.sv
index e36d499..7a3caba 100644
--- a/rtl/cor_clock_reset.sv
+++ b/rtl/cor_clock_reset.sv
@@ -114,7 +114,8 @@ module cor_clock_reset (
         // reset synchronizer has released on the sample clock.
         assign lost_next = ~alive_change & (lost_flag | (quiet_count == 3'd3));
         assign loss_event[antenna] = lost_next & ~lost_flag;
-        assign lost[antenna] = lost_flag;
+        // STATUS reads the flag after this edge, as IRQ_STATUS reads the event
+        assign lost[antenna] = lost_next;
 
         always_ff @(posedge hclk or negedge rst_hclk_n) begin
             if (!rst_hclk_n) begin
diff --git a/rtl/cor_dump.sv b/rtl/cor_dump.sv
index 01c43a5..32fa4cd 100644
--- a/rtl/cor_dump.sv
+++ b/rtl/cor_dump.sv
@@ -13,6 +13,8 @@ module cor_dump #(
     input  logic [NUM_LANES-1:0]       record_ready,
     input  logic [NUM_LANES-1:0]       record_active,
     input  logic [NUM_LANES-1:0][17:0] record_start,
+    input  logic [NUM_LANES-1:0]       tick_discard,
+    input  logic [17:0]                epoch_stamp,
     output logic [NUM_LANES-1:0]       record_done,
     output logic [4:0]                 record_word,
     input  logic [NUM_LANES-1:0][31:0] record_data,
@@ -128,6 +130,24 @@ module cor_dump #(
     assign open_now    = (state == IDLE) & !core_stop & (|can_open);
     assign handoff_now = (state == HANDOFF) & !core_stop & pipeline_empty;
 
+    // A tick that discards the open integration moves the record set to the
+    // next integration, in the cycle in which its running lanes move.
+    logic [17:0]          open_start;
+    logic [17:0]          set_start;
+    logic [NUM_LANES-1:0] set_lanes;
+    logic                 set_moves;
+
+    assign open_start = record_start[lowest_lane(can_open)];
+    assign set_start  = open_now ? open_start : current_start;
+
+    always_comb begin
+        for (int lane = 0; lane < NUM_LANES; lane++) begin
+            set_lanes[lane] = record_start[lane] == set_start;
+        end
+    end
+
+    assign set_moves  = (open_now || state != IDLE) && |(tick_discard & set_lanes);
+
     // Gate the banks that load at an integration's start, a record word,
     // a buffer write and a discarded integration. The gates open in reset,
     // because a zero-delay simulation that starts in reset clears a flop
@@ -167,16 +187,25 @@ module cor_dump #(
         .gclk      (short_clk)
     );
 
-    // start and sequence number of the integration
-    always_ff @(posedge open_clk or negedge rst_n) begin
+    // Keep the start on the ungated clock, because a move compares the
+    // lanes' starts and would be too late for a clock gate's enable.
+    always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             current_start <= '0;
-            current_seq   <= '0;
-            next_seq      <= '0;
+        end else if (set_moves) begin
+            current_start <= epoch_stamp;
+        end else if (open_now) begin
+            current_start <= open_start;
+        end
+    end
+
+    always_ff @(posedge open_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            current_seq <= '0;
+            next_seq    <= '0;
         end else begin
-            current_start <= start_seen[lowest_lane(can_open)];
-            current_seq   <= next_seq;
-            next_seq      <= next_seq + 16'd1;
+            current_seq <= next_seq;
+            next_seq    <= next_seq + 16'd1;
         end
     end
 
diff --git a/rtl/cor_lane.sv b/rtl/cor_lane.sv
index ac1f869..9059075 100644
--- a/rtl/cor_lane.sv
+++ b/rtl/cor_lane.sv
@@ -46,6 +46,8 @@ module cor_lane #(
     output logic        record_ready,
     output logic        record_active,
     output logic [17:0] record_start,
+    output logic        tick_discard,
+    input  logic        discard_peer,
     input  logic        record_done,
     input  logic [4:0]  record_word,
     output logic [31:0] record_data,
@@ -95,6 +97,12 @@ module cor_lane #(
     lane_state_t state_next;
     end_kind_t   end_kind;
 
+    // Tick inside the first 1,024 steps of an integration. INTEG_LEN is at
+    // least 4,096, so such a tick always comes before the integration's end.
+    function automatic logic in_short_window(input logic [17:0] distance);
+        in_short_window = (distance[17:10] == '0) && (distance[9:0] != '0);
+    endfunction
+
     // enable, clock gate and model copy on the core clock
     logic arm_sync;
     logic pending_valid;
@@ -238,6 +246,15 @@ module cor_lane #(
     logic        switched;
     logic [31:0] header_delay;
     logic [31:0] header_phase;
+    logic        follow;
+    logic        next_discard;
+    logic        next_discard_set;
+    logic        next_tick_known;
+    logic [17:0] next_tick;
+    logic        next_short;
+    logic        start_moved;
+    logic [17:0] start_next;
+    logic        moved_before;
 
     // fetch and correlator connections
     logic        fetch_enable_a;
@@ -521,7 +538,9 @@ module cor_lane #(
     logic tick_load;
     logic tick_clk;
 
-    assign tick_load = (clock_en && tick_mark && !tick_clear) || !rst_n;
+    // Load the index at every mark, also one that an event clears at once,
+    // because a lane that waits for the dump may still move its next start.
+    assign tick_load = (clock_en && tick_mark) || !rst_n;
 
     cor_clock_gate u_tick_gate (
         .clk       (clk_core),
@@ -680,24 +699,48 @@ module cor_lane #(
         end
     end
 
-    // start of the integration
-    logic start_load;
-    logic start_clk;
+    // A tick inside the first 1,024 steps of an integration discards it, and
+    // the discarded steps count as part of the next integration. Move the
+    // record start to the tick one cycle after it is accepted, so that a
+    // status-only record of the discarded integration goes into the next
+    // record set. A lane whose record waits moves with the running lanes of
+    // its integration, and a lane that has ended its integration by length
+    // moves its next start, also when an event clears its pending tick.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tick_discard <= 1'b0;
+        end else begin
+            tick_discard <= epoch_valid && in_progress && in_short_window(epoch_stamp - record_start);
+        end
+    end
 
-    assign start_load = (clock_en && (begin_active || begin_next)) || !rst_n;
+    assign follow           = discard_peer && ending_status && !record_done;
+    assign next_tick_known  = tick_pending || next_discard || epoch_valid;
+    assign next_tick        = (tick_pending || next_discard) ? tick_index : epoch_stamp;
+    assign next_short       = in_short_window(next_tick - position_a);
+    assign next_discard_set = (epoch_valid || tick_pending) && ending_data && next_short;
+    assign start_moved      = begin_next && next_tick_known && next_short;
+    assign start_next       = start_moved ? next_tick : begin_index;
 
-    cor_clock_gate u_start_gate (
-        .clk       (clk_core),
-        .enable    (start_load),
-        .test_mode (test_mode),
-        .gclk      (start_clk)
-    );
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            next_discard <= 1'b0;
+        end else if (begin_next || begin_active || !ending_data) begin
+            next_discard <= 1'b0;
+        end else if (next_discard_set) begin
+            next_discard <= 1'b1;
+        end
+    end
 
-    always_ff @(posedge start_clk or negedge rst_n) begin
+    // Keep the start on the lane clock, because a move compares the starts
+    // of the lanes and would be too late for a clock gate's enable.
+    always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             record_start <= '0;
-        end else begin
-            record_start <= begin_index;
+        end else if (begin_active || begin_next) begin
+            record_start <= start_next;
+        end else if (tick_discard || follow) begin
+            record_start <= epoch_stamp;
         end
     end
 
@@ -741,12 +784,19 @@ module cor_lane #(
         end
     end
 
-    // discarded short integration
+    // Report a discarded short integration when the lane reaches the tick,
+    // and also when an event ends it in the discarded steps, because then
+    // no lane may reach the tick.
+    assign moved_before = tick_pending && (record_start == tick_index) && (position_a != tick_index);
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             short_discard <= 1'b0;
         end else begin
-            short_discard <= (state == LANE_DRAIN) && (end_kind == END_SHORT) && !busy;
+            short_discard <= ((state == LANE_DRAIN) && (end_kind == END_SHORT) && !busy)
+                           || (event_hit && in_progress && moved_before)
+                           || (tick_discard && (event_hit || ending_status))
+                           || (start_moved && (event_pending | event_new) != '0);
         end
     end
 
diff --git a/rtl/traunsee_cor.sv b/rtl/traunsee_cor.sv
index 645ad04..b698ee7 100644
--- a/rtl/traunsee_cor.sv
+++ b/rtl/traunsee_cor.sv
@@ -155,6 +155,9 @@ module traunsee_cor #(
     logic [NUM_LANES-1:0] lane_enabled;
     logic [NUM_LANES-1:0] lane_quiet;
     logic [NUM_LANES-1:0] lane_short;
+    logic [NUM_LANES-1:0] tick_discard;
+    logic [NUM_LANES-1:0] discard_peer;
+    logic                 lanes_on_h;
 
     // lane records to dump
     logic [NUM_LANES-1:0]       record_ready;
@@ -429,6 +432,8 @@ module traunsee_cor #(
             .record_ready     (record_ready[lane]),
             .record_active    (record_active[lane]),
             .record_start       (record_start[lane]),
+            .tick_discard     (tick_discard[lane]),
+            .discard_peer     (discard_peer[lane]),
             .record_done      (record_done[lane]),
             .record_word      (record_word),
             .record_data      (record_data[lane]),
@@ -445,7 +450,27 @@ module traunsee_cor #(
         assert property (@(posedge clk_core) disable iff (!rst_core_north_n) $past(rst_core_north_n) && (word_valid_b[lane]) |-> $past(grant_b[lane], 2));
     end
 
-    assign lanes_running = |lane_enabled;
+    // A write that swaps the enabled lanes keeps the reference, so the time
+    // base takes one bit for any enabled lane from a register of its own. The
+    // lanes' bits cross one by one and can leave a core cycle without any.
+    cor_sync u_lanes_on_sync (
+        .clk   (clk_core),
+        .rst_n (rst_core_east_n),
+        .d     (lanes_on_h),
+        .q     (lanes_running)
+    );
+
+    // lanes that a tick moves into the next integration together
+    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_discard_peer
+        always_comb begin
+            discard_peer[lane] = 1'b0;
+            for (int other = 0; other < NUM_LANES; other++) begin
+                if (other != lane && tick_discard[other] && record_start[other] == record_start[lane]) begin
+                    discard_peer[lane] = 1'b1;
+                end
+            end
+        end
+    end
 
     // dump sequencer and ping-pong buffers
     cor_dump #(.NUM_LANES(NUM_LANES)) u_dump (
@@ -459,6 +484,8 @@ module traunsee_cor #(
         .record_ready   (record_ready),
         .record_active  (record_active),
         .record_start     (record_start),
+        .tick_discard   (tick_discard),
+        .epoch_stamp    (epoch_stamp),
         .record_done    (record_done),
         .record_word    (record_word),
         .record_data    (record_data),
@@ -513,6 +540,7 @@ module traunsee_cor #(
         .soft_reset_smp_a (soft_reset_smp_a),
         .soft_reset_smp_b (soft_reset_smp_b),
         .lane_enable      (lane_enable_h),
+        .lanes_on         (lanes_on_h),
         .integ_len        (integ_len),
         .threshold_a      (threshold_a),
         .threshold_b      (threshold_b),
