--- a/tests/lockstep/lockstep_tb.sv
+++ b/tests/lockstep/lockstep_tb.sv
@@ -52,6 +52,7 @@
 
     int errors = 0;
     int compares = 0;
+    int masked = 0;
     int record_words = 0;
     int irq_rises = 0;
     int ack_rises = 0;
@@ -149,6 +150,7 @@
     endtask
 
     logic read_buffer = 1'b0;
+    logic read_irq_register = 1'b0;
 
     always @(negedge hclk) begin
         if (compare_on) begin
@@ -156,8 +158,18 @@
             if (readyout_new !== readyout_old || resp_new !== resp_old) begin
                 mismatch($sformatf("hreadyout %b/%b hresp %b/%b", readyout_new, readyout_old, resp_new, resp_old));
             end
+
+            // Release 3.2 adds the SHORT bit (5) of IRQ_STATUS and IRQ_ENABLE, which release 2.1
+            // reads as 0. Accept hrdata[5] at 1 against 0, with every other bit equal, only in the
+            // data phase of a read of either register, and count each such compare as masked. The
+            // irq output needs no mask and is compared exactly, because the stimulus never sets
+            // IRQ_ENABLE[5].
             if (rdata_new !== rdata_old) begin
-                mismatch($sformatf("hrdata %h, release 2.1 %h", rdata_new, rdata_old));
+                if (read_irq_register && (rdata_new ^ rdata_old) === 32'h20 && rdata_new[5] === 1'b1) begin
+                    masked++;
+                end else begin
+                    mismatch($sformatf("hrdata %h, release 2.1 %h", rdata_new, rdata_old));
+                end
             end
             if (irq_new !== irq_old) begin
                 mismatch($sformatf("irq %b, release 2.1 %b", irq_new, irq_old));
@@ -179,6 +191,7 @@
     always @(posedge hclk) begin
         if (readyout_new) begin
             read_buffer <= hsel && htrans[1] && !hwrite && haddr[12];
+            read_irq_register <= hsel && htrans[1] && !hwrite && (haddr == ADDR_IRQ_STATUS || haddr == ADDR_IRQ_ENABLE);
         end
         irq_last <= irq_new;
         if (irq_new && !irq_last) begin
@@ -461,8 +474,8 @@
         end
 
         repeat (20) @(posedge hclk);
-        $display("lockstep: %0d compares, %0d errors, %0d nonzero dump words read, %0d interrupts, %0d stop acknowledges",
-                 compares, errors, record_words, irq_rises, ack_rises);
+        $display("lockstep: %0d compares, %0d errors, %0d masked, %0d nonzero dump words read, %0d interrupts, %0d stop acknowledges",
+                 compares, errors, masked, record_words, irq_rises, ack_rises);
         if (errors == 0 && compares > 1000 && record_words > 100 && ack_rises > 0) begin
             $display("BENCH PASS");
         end else begin
