diff --git a/rtl/cor_lane.sv b/rtl/cor_lane.sv
index 9059075..567a245 100644
--- a/rtl/cor_lane.sv
+++ b/rtl/cor_lane.sv
@@ -47,6 +47,8 @@ module cor_lane #(
     output logic        record_active,
     output logic [17:0] record_start,
     output logic        tick_discard,
+    output logic        next_moved,
+    output logic [17:0] moved_from,
     input  logic        discard_peer,
     input  logic        record_done,
     input  logic [4:0]  record_word,
@@ -706,6 +708,9 @@ module cor_lane #(
     // record set. A lane whose record waits moves with the running lanes of
     // its integration, and a lane that has ended its integration by length
     // moves its next start, also when an event clears its pending tick.
+    // The status-only records that wait at the discarded start move with
+    // that lane when it starts the next integration, because it may be the
+    // only lane left to take the discarded steps.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             tick_discard <= 1'b0;
@@ -722,6 +727,16 @@ module cor_lane #(
     assign start_moved      = begin_next && next_tick_known && next_short;
     assign start_next       = start_moved ? next_tick : begin_index;
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            next_moved <= 1'b0;
+        end else begin
+            next_moved <= start_moved;
+        end
+    end
+
+    assign moved_from = position_a;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             next_discard <= 1'b0;
diff --git a/rtl/traunsee_cor.sv b/rtl/traunsee_cor.sv
index b698ee7..b70d413 100644
--- a/rtl/traunsee_cor.sv
+++ b/rtl/traunsee_cor.sv
@@ -157,6 +157,8 @@ module traunsee_cor #(
     logic [NUM_LANES-1:0] lane_short;
     logic [NUM_LANES-1:0] tick_discard;
     logic [NUM_LANES-1:0] discard_peer;
+    logic [NUM_LANES-1:0] next_moved;
+    logic [NUM_LANES-1:0][17:0] moved_from;
     logic                 lanes_on_h;
 
     // lane records to dump
@@ -433,6 +435,8 @@ module traunsee_cor #(
             .record_active    (record_active[lane]),
             .record_start       (record_start[lane]),
             .tick_discard     (tick_discard[lane]),
+            .next_moved       (next_moved[lane]),
+            .moved_from       (moved_from[lane]),
             .discard_peer     (discard_peer[lane]),
             .record_done      (record_done[lane]),
             .record_word      (record_word),
@@ -468,6 +472,9 @@ module traunsee_cor #(
                 if (other != lane && tick_discard[other] && record_start[other] == record_start[lane]) begin
                     discard_peer[lane] = 1'b1;
                 end
+                if (other != lane && next_moved[other] && moved_from[other] == record_start[lane]) begin
+                    discard_peer[lane] = 1'b1;
+                end
             end
         end
     end
