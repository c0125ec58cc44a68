--- a/tb/traunsee_cor_tb.sv
+++ b/tb/traunsee_cor_tb.sv
@@ -613,13 +613,15 @@
 
   int          lane_count = 4;
   logic [31:0] ctrl_shadow = '0;
-  logic [4:0]  irq_enable_shadow = '0;
+  logic [5:0]  irq_enable_shadow = '0;
   int          integ_len = 4096;
   int          threshold_a = 2;
   int          threshold_b = 14;
 
   int          irq_rise_count = 0;
   realtime     irq_rise_time = 0.0;
+  localparam logic [5:0] IRQ_SHORT = 6'h20;
+  bit          short_set = 1'b0;
   bit          por_done = 1'b0;
 
   always @(posedge irq) begin
@@ -1164,7 +1166,7 @@
 
   task automatic host_service();
     ahb_result_t result;
-    logic [4:0] status_bits;
+    logic [5:0] status_bits;
     logic [31:0] status;
     logic [31:0] count;
     logic [31:0] words [2][];
@@ -1175,7 +1177,7 @@
 
     // Read and clear the interrupt causes
     ahb_transfer(1'b0, REG_IRQ_STATUS, '0, 3'd2, result);
-    status_bits = result.data[4:0];
+    status_bits = result.data[5:0];
     if (result.irq !== |(status_bits & irq_enable_shadow)) begin
       fail($sformatf("irq %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", result.irq, status_bits, irq_enable_shadow));
     end
@@ -1665,7 +1667,7 @@
       case (index % 3)
         0: script_read(REG_CTRL, ctrl_mask, ctrl_shadow | reset_bits, 1'b0, "CTRL read during the reset");
         1: script_write(REG_IRQ_ENABLE, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE write during the reset");
-        default: script_read(REG_IRQ_ENABLE, 32'h1F, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE read during the reset");
+        default: script_read(REG_IRQ_ENABLE, 32'h3F, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE read during the reset");
       endcase
       index++;
     end
@@ -1892,7 +1894,8 @@
   // Power-on reset with transfers back to back around it. Each transfer sampled in reset takes the two
   // cycles of an ERROR, so the edge after por_n rises that gets a transfer, the first or the second, is
   // set by the number of transfers while por_n is low.
-  task automatic power_on(realtime low_ns, bit arm_first, reset_cut_e cut = CUT_NONE, int tested_edge = 1);
+  task automatic power_on(realtime low_ns, bit arm_first, reset_cut_e cut = CUT_NONE, int tested_edge = 1,
+                          bit irq_first = 1'b0);
     logic [31:0] config_value;
     logic [12:0] address;
     logic [31:0] data;
@@ -1976,6 +1979,10 @@
       script_write(lane_register(0, LANE_ARM), 32'h1, 1'b1, {"ARM on the ", tested, " edge after por_n rises"});
       script_write(lane_register(0, LANE_ARM), 32'h1, 1'b1, {"ARM on the ", served, " edge after por_n rises"});
       script_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0, "ID after por_n rises");
+    end else if (irq_first) begin
+      script_read(REG_ID, 32'hFFFF_FFFF, 32'h0, 1'b1, {"ID on the ", tested, " edge after por_n rises"});
+      script_read(REG_IRQ_STATUS, 32'h3F, 32'h0, 1'b0, {"IRQ_STATUS on the ", served, " edge after por_n rises"});
+      script_read(REG_IRQ_ENABLE, 32'h3F, 32'h0, 1'b0, "IRQ_ENABLE after por_n rises");
     end else begin
       script_read(REG_ID, 32'hFFFF_FFFF, 32'h0, 1'b1, {"ID on the ", tested, " edge after por_n rises"});
       script_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0, {"ID on the ", served, " edge after por_n rises"});
@@ -2720,7 +2727,7 @@
 
   // Core soft reset after odd and even counts of hand-offs and arms
   task automatic core_reset(int hold_cycles, bit early_tick = 1'b0, bit arm_inside = 1'b0, bit clock_stopped = 1'b0,
-                            int fall_edge = 0, int again_edge = 0);
+                            int fall_edge = 0, int again_edge = 0, bit irq_first = 1'b0);
     logic [31:0] ready_before;
     logic [31:0] data;
     logic [31:0] delay_kept;
@@ -2751,7 +2758,13 @@
     script_write(REG_CTRL, ctrl_shadow, 1'b0, "CTRL write that clears SOFT_RESET_CORE");
     if (early_tick) script[$].hook = HOOK_EARLY_TICK;
     watch_last = script[$].planned + 1;
-    script_write(lane_register(0, LANE_ARM), 32'h1, 1'b1, "ARM in the first cycle after the core reset");
+    if (irq_first) begin
+      script_read(REG_IRQ_STATUS, 32'(IRQ_SHORT), short_set ? 32'(IRQ_SHORT) : 32'h0, 1'b0,
+                  "IRQ_STATUS.SHORT in the first cycle after the core reset");
+      script_read(REG_IRQ_ENABLE, 32'h3F, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE after the core reset");
+    end else begin
+      script_write(lane_register(0, LANE_ARM), 32'h1, 1'b1, "ARM in the first cycle after the core reset");
+    end
     script_read(lane_register(1, LANE_DELAY), 32'hFFFF_FFFF, delay_kept, 1'b0, "model register after the core reset");
     run_script();
 
@@ -2936,7 +2949,7 @@
   endtask
 
   // Each reset alone in mid-traffic, at its minimum length, and all together
-  task automatic capture_reset(logic [1:0] antennas, int hold_cycles);
+  task automatic capture_reset(logic [1:0] antennas, int hold_cycles, bit irq_first = 1'b0);
     logic [31:0] delay_written;
     int clear_edge;
     host_pause();
@@ -2946,7 +2959,7 @@
     if (antennas == 2'b01) script_begin("SOFT_RESET_A");
     else if (antennas == 2'b10) script_begin("SOFT_RESET_B");
     else script_begin("SOFT_RESET_A and _B");
-    script_read(REG_IRQ_ENABLE, 32'h1F, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE read before the capture reset");
+    script_read(REG_IRQ_ENABLE, 32'h3F, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE read before the capture reset");
     script_write(REG_CTRL, ctrl_shadow | (32'(antennas) << 9), 1'b0, "CTRL write that sets the capture reset");
     script[$].hook = HOOK_CAPTURE_STOP;
     hook_antennas = antennas;
@@ -2956,7 +2969,13 @@
     fill_served(clear_edge, 32'(antennas) << 9);
     script_write(REG_CTRL, ctrl_shadow, 1'b0, "CTRL write that clears the capture reset");
     watch_last = script[$].planned + 1;
-    script_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0, "ID in the first cycle after a capture reset");
+    if (irq_first) begin
+      script_read(REG_IRQ_STATUS, 32'(IRQ_SHORT), short_set ? 32'(IRQ_SHORT) : 32'h0, 1'b0,
+                  "IRQ_STATUS.SHORT in the first cycle after a capture reset");
+      script_read(REG_IRQ_ENABLE, 32'h3F, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE after a capture reset");
+    end else begin
+      script_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0, "ID in the first cycle after a capture reset");
+    end
     script_read(lane_register(lane_count - 1, LANE_DELAY), 32'hFFFF_FFFF, delay_written, 1'b0,
                 "model register after a capture reset");
     run_script();
@@ -3149,6 +3168,235 @@
 
     // The first discarded integration after a core reset ends at A index 0
     short_at_index_zero();
+
+    // SHORT and its interrupt
+    short_interrupt();
+  endtask
+
+  // Transfers back to back, driven with the host paused. burst_irq[i] holds irq 1 ns after edge i,
+  // the edge that samples address phase i and ends data phase i - 1, and burst_read[i] the data read in
+  // data phase i. With a limit the last transfer repeats until irq has been high for two edges.
+  bit          burst_write [$];
+  logic [12:0] burst_address [$];
+  logic [31:0] burst_data [$];
+  logic [31:0] burst_sent [$];
+  logic [31:0] burst_read [$];
+  logic        burst_irq [$];
+  int          burst_rise;
+
+  function automatic void burst_add(bit write, logic [12:0] address, logic [31:0] data);
+    burst_write.push_back(write);
+    burst_address.push_back(address);
+    burst_data.push_back(data);
+  endfunction
+
+  // A repeated write sends 0 once irq has been seen high, so that only the writes whose data phases end
+  // up to the edge on which irq rises carry their data
+  task automatic run_burst(int limit);
+    int index;
+    int count;
+    bit write;
+    bit more;
+    logic [31:0] data;
+    count = burst_write.size();
+    burst_sent.delete();
+    burst_read.delete();
+    burst_irq.delete();
+    burst_rise = -1;
+    index = 0;
+    @(negedge hclk);
+    drive_address(burst_write[0], burst_address[0], 3'd2);
+    forever begin
+      @(posedge hclk);
+      #(1.0);
+      burst_irq.push_back(irq);
+      if (irq === 1'b1 && burst_rise < 0) burst_rise = burst_irq.size() - 1;
+      if (index < 0) break;
+
+      // Data phase of this transfer, and the next address phase
+      @(negedge hclk);
+      write = burst_write[(index < count) ? index : count - 1];
+      data = burst_data[(index < count) ? index : count - 1];
+      if (index >= count - 1 && limit > 0 && burst_rise >= 0) data = '0;
+      more = index + 1 < count || (index + 1 < limit && (burst_rise < 0 || index + 1 < burst_rise + 2));
+      if (!more) drive_idle();
+      else if (index + 1 < count) drive_address(burst_write[index+1], burst_address[index+1], 3'd2);
+      else drive_address(burst_write[count-1], burst_address[count-1], 3'd2);
+      hwdata = write ? data : 32'(random_word());
+      #(hclk_period / 2.0 - 0.5);
+      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
+        fail($sformatf("%s 0x%03h in a burst: hreadyout %b hresp %b", write ? "write" : "read",
+                       burst_address[(index < count) ? index : count - 1], hreadyout, hresp));
+      end
+      burst_sent.push_back(write ? data : 32'hx);
+      burst_read.push_back(hrdata);
+      index = more ? index + 1 : -1;
+    end
+    burst_write.delete();
+    burst_address.delete();
+    burst_data.delete();
+  endtask
+
+  // Write a register and read one back to back, and check irq on either side of the write's last edge
+  task automatic irq_write_check(logic [12:0] address, logic [31:0] data, logic [12:0] read_address,
+                                 logic [31:0] mask, logic [31:0] value, logic irq_before, logic irq_after,
+                                 string what);
+    burst_add(1'b1, address, data);
+    burst_add(1'b0, read_address, '0);
+    run_burst(0);
+    if (burst_irq[0] !== irq_before || burst_irq[1] !== irq_after) begin
+      fail($sformatf("%s: irq %b before the edge that ends the write and %b after it, expected %b and %b", what,
+                     burst_irq[0], burst_irq[1], irq_before, irq_after));
+    end
+    if ((burst_read[1] & mask) !== (value & mask)) begin
+      fail($sformatf("%s: read 0x%08h right after the write, expected 0x%08h under mask 0x%08h", what, burst_read[1],
+                     value, mask));
+    end
+  endtask
+
+  // Tick where it ends a discarded short integration. The lanes trail the writer by the sky delay and
+  // reach the tick's index about 860 samples after it, and the hand-off of the integration before comes
+  // about 600 samples earlier. The host serves that hand-off first and is then paused, with SHORT the
+  // only interrupt enabled, so that irq shows the edge of the event.
+  task automatic short_tick(int served, output logic [31:0] count_before);
+    logic [31:0] count;
+    reg_read(REG_SHORT_COUNT, count_before);
+
+    // Give the tick a model, so that the bench keeps the integration grid that places the next tick
+    arm_lane(0, delay_value(803.5), '0, 32'h2468_0000, turns_per_sample(-520.0));
+    issue_tick(1'b1, 700);
+    wait_records(served, 40_000.0);
+    host_pause();
+    reg_read(REG_SHORT_COUNT, count);
+    if (count[15:0] != count_before[15:0]) fail("bench: the discarded integration came before the host was paused");
+    irq_enable_shadow = IRQ_SHORT;
+    reg_write(REG_IRQ_ENABLE, 32'(IRQ_SHORT));
+    expect_register(REG_IRQ_ENABLE, 32'h3F, 32'(IRQ_SHORT), "IRQ_ENABLE.SHORT");
+    if (irq !== 1'b0) fail("irq high before the discarded integration");
+  endtask
+
+  // Hand back to the host, with the interrupts it serves
+  task automatic short_resume();
+    irq_enable_shadow = IRQ_READY | IRQ_DROP | (short_set ? 6'h0 : IRQ_SHORT);
+    reg_write(REG_IRQ_ENABLE, 32'(irq_enable_shadow));
+    host_irq_rises = irq_rise_count;
+    host_enabled = 1'b1;
+  endtask
+
+  // Keep the counts that the records showed, because both counters run on over a core reset
+  task automatic short_core_reset();
+    int drops;
+    int shorts;
+    drops = drops_inferred;
+    shorts = shorts_inferred;
+    core_reset(4, 1'b0, 1'b0, 1'b0, 0, 0, 1'b1);
+    drops_inferred = drops;
+    shorts_inferred = shorts;
+  endtask
+
+  // IRQ_STATUS.SHORT against SHORT_COUNT and irq, a write of 1 meeting the event, and SHORT over every reset
+  task automatic short_interrupt();
+    logic [31:0] count_before;
+    logic [31:0] data;
+    int count;
+    int counted;
+    int rise;
+
+    // Set by the integration that the tick at A index 0 discarded, and cleared by a write of 1
+    expect_register(REG_IRQ_STATUS, 32'(IRQ_SHORT), 32'(IRQ_SHORT),
+                    "IRQ_STATUS.SHORT after a discarded integration");
+    reg_write(REG_IRQ_STATUS, 32'(IRQ_SHORT));
+    short_set = 1'b0;
+    expect_register(REG_IRQ_STATUS, 32'(IRQ_SHORT), 32'h0, "IRQ_STATUS.SHORT after a write of 1");
+
+    // No soft reset raises SHORT, here after an odd count of discarded integrations since the last core reset
+    irq_enable_shadow = IRQ_READY | IRQ_DROP | IRQ_SHORT;
+    reg_write(REG_IRQ_ENABLE, 32'(irq_enable_shadow));
+    capture_reset(2'b01, 4, 1'b1);
+    capture_reset(2'b10, 4, 1'b1);
+    short_core_reset();
+    expect_register(REG_IRQ_STATUS, 32'(IRQ_SHORT), 32'h0, "IRQ_STATUS.SHORT after the soft resets");
+    arm_all(803.0, 2);
+    count = records_checked;
+    issue_tick(1'b1, -1);
+
+    // SHORT and irq rise on the edge on which SHORT_COUNT counts, read in every cycle
+    short_tick(count + 1, count_before);
+    burst_add(1'b0, REG_SHORT_COUNT, '0);
+    run_burst(600);
+    counted = -1;
+    foreach (burst_read[i]) begin
+      if (counted < 0 && burst_read[i][15:0] != count_before[15:0]) counted = i;
+    end
+    short_set = 1'b1;
+    if (counted < 0) begin
+      fail($sformatf("SHORT_COUNT stays at %0d over %0d reads after a short tick", count_before[15:0],
+                     burst_read.size()));
+    end else if (burst_read[counted][15:0] != count_before[15:0] + 16'd1) begin
+      fail($sformatf("SHORT_COUNT went from %0d to %0d", count_before[15:0], burst_read[counted][15:0]));
+    end
+    if (burst_rise < 0) begin
+      fail($sformatf("irq did not rise with SHORT enabled, SHORT_COUNT counted on edge %0d of the reads", counted));
+    end else if (burst_rise == 0) begin
+      fail("bench: irq was high when the SHORT_COUNT reads began");
+    end else if (burst_rise != counted) begin
+      fail($sformatf("irq rose on edge %0d of the reads, SHORT_COUNT counted on edge %0d", burst_rise, counted));
+    end else begin
+      note($sformatf("SHORT_COUNT and irq moved on edge %0d of the reads", counted));
+    end
+    expect_register(REG_IRQ_STATUS, 32'h3F, 32'(IRQ_SHORT), "IRQ_STATUS after a discarded short integration");
+
+    // A write of 1 clears SHORT, and irq falls on the edge that ends the write
+    irq_write_check(REG_IRQ_STATUS, 32'(IRQ_SHORT), REG_IRQ_STATUS, 32'(IRQ_SHORT), 32'h0, 1'b1, 1'b0,
+                    "write of 1 to IRQ_STATUS.SHORT");
+    short_set = 1'b0;
+    short_resume();
+
+    // Writes of 1 in every cycle until irq rises, so that the write whose data phase ends on that edge
+    // meets the event and must lose
+    short_tick(count + 2, count_before);
+    burst_add(1'b1, REG_IRQ_STATUS, 32'(IRQ_SHORT));
+    run_burst(600);
+    rise = burst_rise;
+    short_set = 1'b1;
+    if (rise < 0) begin
+      fail($sformatf("irq did not rise over %0d writes of 1 to IRQ_STATUS.SHORT", burst_sent.size()));
+    end else if (rise == 0) begin
+      fail("bench: irq was high when the writes of 1 began");
+    end else begin
+      if (burst_sent[rise-1] !== 32'(IRQ_SHORT)) fail("bench: no write of 1 ended on the edge on which irq rose");
+      for (int i = rise; i < burst_irq.size(); i++) begin
+        if (burst_irq[i] !== 1'b1) fail($sformatf("irq fell %0d edges after the event that met a write of 1", i - rise));
+      end
+      note($sformatf("SHORT set on edge %0d of the writes, which ends a write of 1", rise));
+    end
+    expect_register(REG_IRQ_STATUS, 32'(IRQ_SHORT), 32'(IRQ_SHORT),
+                    "IRQ_STATUS.SHORT after an event and a write of 1 in one cycle");
+    reg_read(REG_SHORT_COUNT, data);
+    if (data[15:0] != count_before[15:0] + 16'd1) begin
+      fail($sformatf("SHORT_COUNT went from %0d to %0d over one discarded integration", count_before[15:0],
+                     data[15:0]));
+    end
+
+    // irq follows IRQ_ENABLE.SHORT on the edge that ends its write
+    irq_write_check(REG_IRQ_ENABLE, 32'h0, REG_IRQ_ENABLE, 32'h3F, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE.SHORT cleared");
+    irq_write_check(REG_IRQ_ENABLE, 32'(IRQ_SHORT), REG_IRQ_ENABLE, 32'h3F, 32'(IRQ_SHORT), 1'b0, 1'b1,
+                    "IRQ_ENABLE.SHORT set");
+    short_resume();
+
+    // SHORT and its enable kept over capture resets and a core reset
+    irq_enable_shadow = IRQ_READY | IRQ_DROP | IRQ_SHORT;
+    reg_write(REG_IRQ_ENABLE, 32'(irq_enable_shadow));
+    capture_reset(2'b01, 4, 1'b1);
+    capture_reset(2'b10, 4, 1'b1);
+    short_core_reset();
+    expect_register(REG_IRQ_STATUS, 32'(IRQ_SHORT), 32'(IRQ_SHORT), "IRQ_STATUS.SHORT kept over the soft resets");
+    if (irq !== 1'b1) fail("irq low after the soft resets with SHORT set and enabled");
+
+    // por_n clears both
+    power_on(100.0, 1'b0, CUT_NONE, 1, 1'b1);
+    short_set = 1'b0;
+    if (irq !== 1'b0) fail("irq high after por_n");
   endtask
 
   // Power-on resets released at several offsets after an hclk edge, with both sample clocks running.
@@ -3404,6 +3652,16 @@
     expect_register(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE");
     reg_write(REG_IRQ_ENABLE, 32'h0);
     irq_enable_shadow = 5'h0;
+
+    // SHORT enable, and a write of 1 to SHORT without its event
+    host_pause();
+    irq_write_check(REG_IRQ_ENABLE, 32'(IRQ_SHORT), REG_IRQ_ENABLE, 32'h3F, 32'(IRQ_SHORT), 1'b0, 1'b0,
+                    "IRQ_ENABLE.SHORT alone");
+    irq_write_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, REG_IRQ_ENABLE, 32'h3F, 32'h3F, 1'b0, 1'b0, "IRQ_ENABLE of all ones");
+    irq_write_check(REG_IRQ_STATUS, 32'(IRQ_SHORT), REG_IRQ_STATUS, 32'h3F, 32'h0, 1'b0, 1'b0,
+                    "write of 1 to IRQ_STATUS.SHORT without its event");
+    irq_write_check(REG_IRQ_ENABLE, 32'h0, REG_IRQ_ENABLE, 32'h3F, 32'h0, 1'b0, 1'b0, "IRQ_ENABLE cleared");
+    host_enabled = 1'b1;
     reg_write(REG_INTEG_LEN, 32'd262144);
     expect_register(REG_INTEG_LEN, 32'h7FFFF, 32'd262144, "INTEG_LEN at its maximum");
     expect_access(1'b1, REG_INTEG_LEN, 32'd4095, 3'd2, 1'b1, "INTEG_LEN below its range");
