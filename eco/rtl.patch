--- a/rtl/cor_ahb_slave.sv
+++ b/rtl/cor_ahb_slave.sv
@@ -399,17 +399,13 @@
         if (!rst_n) begin
             data_write_global <= 1'b0;
             data_write_lane <= 1'b0;
-            data_write_integ_len <= 1'b0;
             data_index <= '0;
             data_read_buffer <= 1'b0;
             data_buffer_index <= 1'b0;
             read_data <= '0;
-            error_first <= 1'b0;
-            error_second <= 1'b0;
         end else begin
             data_write_global <= accept_ok && hwrite && global_page;
             data_write_lane <= accept_ok && hwrite && lane_page;
-            data_write_integ_len <= accept_ok && hwrite && global_page && (page_index == REG_INTEG_LEN);
             data_read_buffer <= accept_ok && !hwrite && buffer_page;
             if (access) begin
                 data_index <= page_index;
@@ -420,14 +416,20 @@
             end else begin
                 read_data <= '0;
             end
-            error_first <= accept_error;
-            error_second <= error_first || data_error;
         end
     end
 
-    // Hold hreadyout low while in reset, so that an access in the first
-    // cycles after por_n rises waits instead of being lost.
-    assign hreadyout = rst_n && !(error_first || data_error);
+    // The response flops have no reset, so that an access sampled while the
+    // slave is in reset still gets ERROR, and a response under way when
+    // por_n falls ends as it began. An idle bus clears them in two edges.
+    always_ff @(posedge hclk) begin
+        data_write_integ_len <= rst_n && accept_ok && hwrite && global_page && (page_index == REG_INTEG_LEN);
+        error_first <= accept_error || (access && !rst_n);
+        error_second <= error_first || data_error;
+    end
+
+    // response
+    assign hreadyout = !(error_first || data_error);
     assign hresp = error_first || data_error || error_second;
     assign hrdata = data_read_buffer ? dump_rd_data[data_buffer_index] : read_data;
 
@@ -451,6 +453,9 @@
         assign model_phase_rate[lane] = model[lane][3];
     end
 
+    // an access sampled in reset gets ERROR
+    a_error_in_reset : assert property (@(posedge hclk) (access && !rst_n) |=> (!hreadyout && hresp));
+
     // an ERROR response lasts exactly two cycles
     a_error_two_cycles : assert property (@(posedge hclk) disable iff (!rst_n)
         $past(rst_n) && (error_first) |=> (error_second && !error_first));
