--- a/rtl/cor_ahb_slave.sv
+++ b/rtl/cor_ahb_slave.sv
@@ -71,8 +71,8 @@
     // registers
     logic [NUM_LANES-1:0]          lane_enable_q;
     logic [2:0]                    soft_reset_q;
-    logic [4:0]                    irq_status;
-    logic [4:0]                    irq_enable;
+    logic [5:0]                    irq_status;
+    logic [5:0]                    irq_enable;
     logic [18:0]                   integ_len_q;
     logic [3:0]                    threshold_a_q;
     logic [6:0]                    threshold_b_q;
@@ -117,13 +117,13 @@
     logic [1:0]                    handoff_event;
     logic                          drop_event;
     logic                          short_event;
-    logic [4:0]                    irq_event;
+    logic [5:0]                    irq_event;
 
     // next state
     logic [NUM_LANES-1:0]          lane_enable_next;
     logic [2:0]                    soft_reset_next;
-    logic [4:0]                    irq_status_next;
-    logic [4:0]                    irq_enable_next;
+    logic [5:0]                    irq_status_next;
+    logic [5:0]                    irq_enable_next;
     logic [18:0]                   integ_len_next;
     logic [3:0]                    threshold_a_next;
     logic [6:0]                    threshold_b_next;
@@ -210,7 +210,7 @@
     assign handoff_event = handoff_sync ^ handoff_last;
     assign drop_event = count_sync[0] ^ count_last[0];
     assign short_event = count_sync[1] ^ count_last[1];
-    assign irq_event = {drop_event, handoff_event, smp_b_loss_event, smp_a_loss_event};
+    assign irq_event = {short_event, drop_event, handoff_event, smp_b_loss_event, smp_a_loss_event};
 
     // compute the next register values
     always_comb begin
@@ -223,13 +223,13 @@
 
         irq_status_next = irq_status;
         if (write_irq_status) begin
-            irq_status_next = irq_status & ~hwdata[4:0];
+            irq_status_next = irq_status & ~hwdata[5:0];
         end
         irq_status_next = irq_status_next | irq_event;
 
         irq_enable_next = irq_enable;
         if (write_irq_enable) begin
-            irq_enable_next = hwdata[4:0];
+            irq_enable_next = hwdata[5:0];
         end
 
         integ_len_next = integ_len_q;
@@ -327,8 +327,8 @@
                 REG_CTRL: read_value = {21'd0, soft_reset_next, 3'd0, 5'(lane_enable_next)};
                 REG_STATUS: read_value = {19'd0, 5'(armed_next), 2'd0, host_owns_next, 1'b0,
                                           core_ready_h, smp_b_lost, smp_a_lost};
-                REG_IRQ_STATUS: read_value = {27'd0, irq_status_next};
-                REG_IRQ_ENABLE: read_value = {27'd0, irq_enable_next};
+                REG_IRQ_STATUS: read_value = {26'd0, irq_status_next};
+                REG_IRQ_ENABLE: read_value = {26'd0, irq_enable_next};
                 REG_INTEG_LEN: read_value = {13'd0, integ_len_next};
                 REG_THRESHOLD: read_value = {17'd0, threshold_b_next, 4'd0, threshold_a_next};
                 REG_DROP_COUNT: read_value = {16'd0, drop_count_next};
