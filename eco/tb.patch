--- a/tb/traunsee_cor_tb.sv
+++ b/tb/traunsee_cor_tb.sv
@@ -110,8 +110,10 @@
   endtask
 
   // Stop early once the log has shown enough
+  int      error_limit = 12;
+
   always @(error_count) begin
-    if (error_count >= 12) finish_run();
+    if (error_count >= error_limit) finish_run();
   end
 
   // Bench random numbers, independent of the simulator
@@ -1463,32 +1465,440 @@
     if (!status[STATUS_CORE_READY]) fail("STATUS.CORE_READY stays 0");
   endtask
 
-  // Power-on reset, with an access in the first cycle after por_n rises
-  task automatic power_on(realtime low_ns, bit arm_first);
-    ahb_result_t result;
+  // Transfers around a reset
+
+  typedef enum int {
+    CUT_NONE,
+    CUT_ADDRESS,
+    CUT_READ,
+    CUT_ERROR_FIRST,
+    CUT_ERROR_SECOND
+  } reset_cut_e;
+
+  typedef enum int {
+    HOOK_NONE,
+    HOOK_CORE_RESET,
+    HOOK_CAPTURE_STOP,
+    HOOK_EARLY_TICK
+  } step_hook_e;
+
+  class bus_step;
+    bit          write;
+    logic [12:0] address;
+    logic [31:0] wdata;
+    logic [31:0] mask;
+    logic [31:0] value;
+    bit          error;
+    int          waits;
+    string       what;
+    step_hook_e  hook;
+    int          planned;
+    int          taken;
+    int          got_waits;
+    bit          hook_done;
+  endclass
+
+  // Edges are counted from the first address phase of the sequence
+  bus_step     script [$];
+  string       script_name;
+  bit          script_shifted;
+  int          watch_first;
+  int          watch_last;
+  int          fall_edge;
+  reset_cut_e  fall_cut;
+  int          release_edge;
+  realtime     release_ns;
+  real         por_release_ns = 10.0;
+  logic [1:0]  hook_antennas;
+
+  function automatic void script_begin(string name);
+    script.delete();
+    script_name = name;
+    script_shifted = 1'b0;
+    watch_first = 0;
+    watch_last = -1;
+    fall_edge = -1;
+    fall_cut = CUT_NONE;
+    release_edge = -1;
+  endfunction
+
+  // An ERROR response holds the next address phase for one cycle
+  function automatic void script_add(bit write, logic [12:0] address, logic [31:0] data, logic [31:0] mask,
+                                     logic [31:0] value, bit error, string what);
+    bus_step step;
+    step = new();
+    step.write = write;
+    step.address = address;
+    step.wdata = data;
+    step.mask = mask;
+    step.value = value;
+    step.error = error;
+    step.waits = error ? 1 : 0;
+    step.what = what;
+    step.hook = HOOK_NONE;
+    step.planned = (script.size() == 0) ? 0 : script[$].planned + 1 + script[$].waits;
+    step.taken = -1;
+    step.got_waits = 0;
+    step.hook_done = 1'b0;
+    script.push_back(step);
+  endfunction
+
+  function automatic void script_write(logic [12:0] address, logic [31:0] data, bit error, string what);
+    script_add(1'b1, address, data, '0, '0, error, what);
+  endfunction
+
+  function automatic void script_read(logic [12:0] address, logic [31:0] mask, logic [31:0] value, bit error,
+                                      string what);
+    script_add(1'b0, address, '0, mask, value, error, what);
+  endfunction
+
+  function automatic int script_next_edge();
+    return (script.size() == 0) ? 0 : script[$].planned + 1 + script[$].waits;
+  endfunction
+
+  // Fill a soft reset up to its clearing write with accesses to registers on hclk, which are served as usual
+  function automatic void fill_served(int clear_edge, logic [31:0] reset_bits);
+    logic [31:0] ctrl_mask;
+    int index;
+    ctrl_mask = 32'h700 | ((lane_count >= 5) ? 32'h1F : 32'((1 << lane_count) - 1));
+    index = 0;
+    while (script_next_edge() < clear_edge) begin
+      case (index % 3)
+        0: script_read(REG_CTRL, ctrl_mask, ctrl_shadow | reset_bits, 1'b0, "CTRL read during the reset");
+        1: script_write(REG_IRQ_ENABLE, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE write during the reset");
+        default: script_read(REG_IRQ_ENABLE, 32'h1F, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE read during the reset");
+      endcase
+      index++;
+    end
+    if (script_next_edge() != clear_edge) fail($sformatf("bench: the transfers in %s overrun its hold", script_name));
+  endfunction
+
+  function automatic string edge_name(int at);
+    if (release_edge >= 0 && at > release_edge) return $sformatf("edge %0d after por_n rose", at - release_edge);
+    if (fall_edge >= 0 && at > fall_edge) return $sformatf("edge %0d after por_n fell", at - fall_edge);
+    return $sformatf("edge %0d of the sequence", at);
+  endfunction
+
+  function automatic void script_check(bus_step step, logic response, logic [31:0] data);
+    string label;
+    string expected;
+    label = {script_name, ", ", step.what};
+    expected = step.error ? "ERROR" : "OKAY";
+    if (step.taken != step.planned && !script_shifted) begin
+      script_shifted = 1'b1;
+      fail($sformatf("%s: address phase taken on %s, planned on %s", label, edge_name(step.taken),
+                     edge_name(step.planned)));
+    end
+    if (response !== step.error) begin
+      fail($sformatf("%s: expected %s, got hresp %b", label, expected, response));
+    end
+    if (step.got_waits != step.waits) begin
+      fail($sformatf("%s: %0d cycles with hreadyout low, expected %0d", label, step.got_waits, step.waits));
+    end
+    if (!step.write && ((data ^ step.value) & step.mask) !== 32'h0) begin
+      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", label, data, step.value, step.mask));
+    end
+  endfunction
+
+  // Update the checker as the bench did after the write that starts a reset
+  task automatic run_hook(step_hook_e hook);
+    case (hook)
+      HOOK_CORE_RESET: begin
+        checker_reset_core();
+        for (int buffer = 0; buffer < 2; buffer++) host_owns[buffer] = 1'b0;
+        last_written_buffer = -1;
+      end
+      HOOK_CAPTURE_STOP: begin
+        for (int antenna = 0; antenna < 2; antenna++) begin
+          if (hook_antennas[antenna]) stop_capture(antenna, 4);
+        end
+        lanes_end_all(FLAG_CLOCK);
+      end
+      HOOK_EARLY_TICK: begin
+        fork
+          tick_after_core_reset();
+        join_none
+      end
+      default: ;
+    endcase
+  endtask
+
+  // Drive the sequence back to back, holding an address phase while hready is low, as a master must.
+  // The response is sampled half a nanosecond before each edge, since the slave answers in the same cycle.
+  task automatic run_script();
+    int address_step;
+    int data_step;
+    int next_step;
+    int at;
+    int low_edges;
+    logic ready;
+    logic response;
+    logic [31:0] data;
+    logic first_cycle;
+    bit under_way;
+    int bad_edges;
+
+    at = -1;
+    bad_edges = 0;
+    low_edges = 0;
+    first_cycle = 1'b0;
+    data_step = -1;
+
+    // Start on an idle bus, after any ERROR still under way
+    for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
+      @(negedge hclk);
+      if (hreadyout === 1'b1 && hresp === 1'b0) break;
+    end
+    address_step = 0;
+    next_step = 1;
+    drive_address(script[0].write, script[0].address, 3'd2);
+    forever begin
+      #(1.0);
+      if (data_step >= 0 && !script[data_step].hook_done) begin
+        script[data_step].hook_done = 1'b1;
+        run_hook(script[data_step].hook);
+      end
+      #(hclk_period / 2.0 - 1.5);
+      trace_bus("sequence");
+      ready = hreadyout;
+      response = hresp;
+      data = hrdata;
+      @(posedge hclk);
+      at++;
+
+      // Check that every edge of the reset is ready and OKAY outside an ERROR
+      if (at >= watch_first && at <= watch_last) begin
+        if (!((ready === 1'b1 && response === first_cycle) ||
+              (ready === 1'b0 && response === 1'b1 && first_cycle === 1'b0))) begin
+          if (bad_edges == 0) fail($sformatf("%s: hreadyout %b hresp %b on %s, inside the reset", script_name, ready,
+                                             response, edge_name(at)));
+          bad_edges++;
+        end
+      end
+      first_cycle = (ready === 1'b0 && response === 1'b1);
+
+      // End the data phase and take the next address phase
+      if (ready === 1'b1) begin
+        low_edges = 0;
+        if (data_step >= 0) script_check(script[data_step], response, data);
+        if (address_step >= 0) script[address_step].taken = at;
+        data_step = address_step;
+        address_step = -1;
+        if (next_step < script.size()) begin
+          address_step = next_step;
+          next_step++;
+        end
+      end else begin
+        low_edges++;
+        if (data_step >= 0) script[data_step].got_waits++;
+        if (low_edges > 40) begin
+          fail($sformatf("%s: hreadyout stays low", script_name));
+          @(negedge hclk);
+          drive_idle();
+          break;
+        end
+      end
+
+      // Pull por_n low 3 ns after this edge, once the transfer that it meets is seen under way
+      if (at == fall_edge) begin
+        #(2.0);
+        case (fall_cut)
+          CUT_ADDRESS: under_way = hreadyout === 1'b1 && hresp === 1'b0;
+          CUT_READ: under_way = hreadyout === 1'b1 && hresp === 1'b0 && hrdata === ID_VALUE;
+          CUT_ERROR_FIRST: under_way = hreadyout === 1'b0 && hresp === 1'b1;
+          default: under_way = hreadyout === 1'b1 && hresp === 1'b1;
+        endcase
+        if (!under_way) fail($sformatf("bench: the transfer that por_n cuts is not under way (hreadyout %b hresp %b)",
+                                       hreadyout, hresp));
+        #(1.0);
+        por_n = 1'b0;
+        checker_reset_por();
+      end
+      if (at == release_edge) begin
+        fork
+          begin
+            #(release_ns);
+            por_n = 1'b1;
+          end
+        join_none
+      end
+      if (data_step < 0 && address_step < 0) break;
+
+      // Present the next address phase and the write data, or hold both
+      @(negedge hclk);
+      if (ready === 1'b1) begin
+        if (address_step >= 0) drive_address(script[address_step].write, script[address_step].address, 3'd2);
+        else drive_idle();
+        if (data_step >= 0) hwdata = script[data_step].write ? script[data_step].wdata : 32'(random_word());
+      end
+    end
+    if (bad_edges > 1) note($sformatf("%s: %0d edges inside the reset failed", script_name, bad_edges));
+    note($sformatf("%s: %0d transfers around the reset checked", script_name, script.size()));
+  endtask
+
+  // A write that gets ERROR in reset, and the reset value that shows it had no effect
+  function automatic void ignored_write(int index, output logic [12:0] address, output logic [31:0] data,
+                                        output logic [31:0] mask, output logic [31:0] value, output string name);
+    mask = 32'hFFFF_FFFF;
+    value = 32'h0;
+    case (index % 6)
+      0: begin
+        address = REG_IRQ_ENABLE;
+        data = 32'h1F;
+        mask = 32'h1F;
+        name = "IRQ_ENABLE";
+      end
+      1: begin
+        address = REG_THRESHOLD;
+        data = 32'h0505;
+        mask = 32'h7F0F;
+        value = 32'h0E02;
+        name = "THRESHOLD";
+      end
+      2: begin
+        address = lane_register(1, LANE_DELAY);
+        data = 32'h1234_5678;
+        name = "lane 1 DELAY";
+      end
+      3: begin
+        address = REG_INTEG_LEN;
+        data = 32'd8192;
+        mask = 32'h7FFFF;
+        value = 32'd4096;
+        name = "INTEG_LEN";
+      end
+      4: begin
+        address = lane_register(0, LANE_PHASE_RATE);
+        data = 32'h1357_2468;
+        name = "lane 0 PHASE_RATE";
+      end
+      default: begin
+        address = lane_register(2, LANE_DELAY_RATE);
+        data = 32'h0000_7777;
+        name = "lane 2 DELAY_RATE";
+      end
+    endcase
+  endfunction
+
+  // A read in reset, of a register that is not 0 after reset
+  function automatic logic [12:0] ignored_read(int index);
+    case (index % 4)
+      0: return REG_ID;
+      1: return REG_CONFIG;
+      2: return REG_INTEG_LEN;
+      default: return REG_THRESHOLD;
+    endcase
+  endfunction
+
+  // Power-on reset with transfers back to back around it. Each transfer sampled in reset takes the two
+  // cycles of an ERROR, so the edge after por_n rises that gets a transfer, the first or the second, is
+  // set by the number of transfers while por_n is low.
+  task automatic power_on(realtime low_ns, bit arm_first, reset_cut_e cut = CUT_NONE, int tested_edge = 1);
     logic [31:0] config_value;
+    logic [12:0] address;
+    logic [31:0] data;
+    logic [31:0] mask;
+    logic [31:0] value;
+    string       name;
+    logic [12:0] kept_address [$];
+    logic [31:0] kept_mask [$];
+    logic [31:0] kept_value [$];
+    string       kept_name [$];
+    string       tested;
+    string       served;
+    int          release_min;
+    int          index;
     host_pause();
     por_done = 1'b0;
     bus_check_idle = 1'b0;
-    por_n = 1'b0;
-    checker_reset_por();
-    #(low_ns);
-    @(posedge hclk);
-    #(1.0);
-    por_n = 1'b1;
+    if (cut == CUT_NONE) script_begin("power-on reset");
+    else script_begin("power-on reset in mid-traffic");
+
+    // Traffic up to the transfer that the fall of por_n meets, or por_n low at once
+    if (cut == CUT_NONE) begin
+      por_n = 1'b0;
+      checker_reset_por();
+      release_min = int'($ceil(low_ns / hclk_period));
+    end else begin
+      script_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0, "ID read before por_n falls");
+      script_read(REG_CONFIG, 32'hF, 32'(lane_count), 1'b0, "CONFIG read before por_n falls");
+      fall_cut = cut;
+      case (cut)
+        CUT_ADDRESS: begin
+          script[$].mask = '0;
+          script[$].what = "CONFIG read under way when por_n falls";
+          script_read(REG_ID, 32'hFFFF_FFFF, 32'h0, 1'b1, "ID read whose address phase meets the fall of por_n");
+          fall_edge = script[$].planned - 1;
+        end
+        CUT_READ: begin
+          script_read(REG_ID, '0, '0, 1'b0, "ID read under way when por_n falls");
+          fall_edge = script[$].planned;
+        end
+        CUT_ERROR_FIRST: begin
+          script_write(REG_ID, 32'h0, 1'b1, "write to ID in its first ERROR cycle when por_n falls");
+          fall_edge = script[$].planned;
+        end
+        default: begin
+          script_write(REG_ID, 32'h0, 1'b1, "write to ID in its second ERROR cycle when por_n falls");
+          fall_edge = script[$].planned + 1;
+        end
+      endcase
+      watch_first = fall_edge + 1;
+      release_min = fall_edge + int'($ceil(low_ns / hclk_period));
+    end
+
+    // Writes and reads while por_n is low, up to the edge before the one to be tested
+    index = 0;
+    while (script_next_edge() < release_min + tested_edge) begin
+      if (index % 2 == 0) begin
+        ignored_write(index / 2, address, data, mask, value, name);
+        script_write(address, data, 1'b1, {name, " write while por_n is low"});
+        kept_address.push_back(address);
+        kept_mask.push_back(mask);
+        kept_value.push_back(value);
+        kept_name.push_back(name);
+      end else begin
+        script_read(ignored_read(index / 2), 32'hFFFF_FFFF, 32'h0, 1'b1, "read while por_n is low");
+      end
+      index++;
+    end
+    release_edge = script_next_edge() - tested_edge;
+    release_ns = por_release_ns;
+
+    // A transfer on the first or second edge after por_n rises gets ERROR, the next one is served with
+    // CORE_READY still 0
+    tested = "first";
+    served = "third";
+    if (tested_edge == 2) begin
+      tested = "second";
+      served = "fourth";
+    end
     if (arm_first) begin
-      ahb_transfer(1'b1, lane_register(0, LANE_ARM), 32'h1, 3'd2, result);
-      if (!result.error) fail("ARM in the first cycle after por_n was accepted");
+      script_write(lane_register(0, LANE_ARM), 32'h1, 1'b1, {"ARM on the ", tested, " edge after por_n rises"});
+      script_write(lane_register(0, LANE_ARM), 32'h1, 1'b1, {"ARM on the ", served, " edge after por_n rises"});
+      script_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0, "ID after por_n rises");
     end else begin
-      ahb_transfer(1'b0, REG_ID, '0, 3'd2, result);
-      if (result.error || result.data !== ID_VALUE) fail($sformatf("ID in the first cycle after por_n: 0x%08h", result.data));
+      script_read(REG_ID, 32'hFFFF_FFFF, 32'h0, 1'b1, {"ID on the ", tested, " edge after por_n rises"});
+      script_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0, {"ID on the ", served, " edge after por_n rises"});
     end
+    script_write(REG_THRESHOLD, 32'h0303, 1'b0, "THRESHOLD write after por_n rises");
+    script_read(REG_THRESHOLD, 32'h7F0F, 32'h0303, 1'b0, "THRESHOLD after the write served after por_n");
+    script_write(REG_THRESHOLD, 32'h0E02, 1'b0, "THRESHOLD write back to its reset value");
+    watch_last = release_edge + tested_edge + 2;
+
+    // Every write answered with ERROR left its register at the reset value
+    foreach (kept_address[i]) begin
+      script_read(kept_address[i], kept_mask[i], kept_value[i], 1'b0, {kept_name[i], " after the write in reset"});
+    end
+    run_script();
+    note($sformatf("por_n released %0.1f ns after an hclk edge", release_ns));
     expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after por_n");
     por_done = 1'b1;
     bus_check_idle = 1'b1;
     start_capture(0, 20);
     start_capture(1, 20);
     wait_core_ready();
+    if (arm_first) expect_register(REG_STATUS, 32'h1F00, 32'h0, "ARMED after the ARM writes around por_n");
     reg_read(REG_CONFIG, config_value);
     lane_count = int'(config_value[3:0]);
     if (lane_count < 3 || lane_count > 5) begin
@@ -1936,32 +2346,40 @@
   endtask
 
   // Core soft reset after odd and even counts of hand-offs and arms
-  task automatic core_reset(int hold_cycles, bit early_tick = 1'b0);
+  task automatic core_reset(int hold_cycles, bit early_tick = 1'b0, bit arm_inside = 1'b0);
     logic [31:0] ready_before;
     logic [31:0] data;
-    ahb_result_t result;
+    logic [31:0] delay_kept;
+    int clear_edge;
     host_pause();
     reg_read(REG_IRQ_STATUS, ready_before);
-    reg_write(REG_CTRL, ctrl_shadow | 32'h100);
-    checker_reset_core();
-    for (int buffer = 0; buffer < 2; buffer++) host_owns[buffer] = 1'b0;
-    last_written_buffer = -1;
 
-    // Each rejected access spends three cycles of the hold, and a write ends three cycles after the last request
-    if (hold_cycles >= 8) begin
-      expect_access(1'b1, REG_RELEASE, 32'h1, 3'd2, 1'b1, "RELEASE during a core reset");
-      expect_access(1'b1, lane_register(1, LANE_DELAY), 32'h1, 3'd2, 1'b1, "model write during a core reset");
-      if (hold_cycles >= 9) bus_idle(hold_cycles - 9);
+    // Set the bit in a stream of transfers, fill its hold, clear it and access on the next edge
+    delay_kept = 32'h0246_8000 + 32'(hold_cycles);
+    script_begin("SOFT_RESET_CORE");
+    script_write(lane_register(1, LANE_DELAY), delay_kept, 1'b0, "model write before the core reset");
+    script_write(REG_CTRL, ctrl_shadow | 32'h100, 1'b0, "CTRL write that sets SOFT_RESET_CORE");
+    script[$].hook = HOOK_CORE_RESET;
+    watch_first = script[$].planned + 1;
+    clear_edge = script[$].planned + hold_cycles;
+    if (hold_cycles >= 9) begin
+      script_write(REG_RELEASE, 32'h1, 1'b1, "RELEASE during a core reset");
+      script_write(lane_register(1, LANE_DELAY), ~delay_kept, 1'b1, "model write during a core reset");
+      script_read(REG_BUFFER_BASE + 13'h400, '0, '0, 1'b1, "buffer 1 read during a core reset");
+      script_read(REG_STATUS, 32'h4, 32'h0, 1'b0, "STATUS.CORE_READY during a core reset");
+    end else if (arm_inside) begin
+      script_write(lane_register(2, LANE_ARM), 32'h1, 1'b1, "ARM during a core reset");
     end else begin
-      bus_idle(hold_cycles - 3);
+      script_read(REG_STATUS, 32'h4, 32'h4, 1'b0, "STATUS on the edge that starts the core reset");
+      script_read(REG_BUFFER_BASE, '0, '0, 1'b1, "buffer 0 read during a core reset");
     end
-    reg_write(REG_CTRL, ctrl_shadow);
-    if (early_tick) begin
-      fork
-        tick_after_core_reset();
-      join_none
-    end
-    expect_access(1'b1, lane_register(0, LANE_ARM), 32'h1, 3'd2, 1'b1, "ARM in the first cycle after the core reset");
+    fill_served(clear_edge, 32'h100);
+    script_write(REG_CTRL, ctrl_shadow, 1'b0, "CTRL write that clears SOFT_RESET_CORE");
+    if (early_tick) script[$].hook = HOOK_EARLY_TICK;
+    watch_last = script[$].planned + 1;
+    script_write(lane_register(0, LANE_ARM), 32'h1, 1'b1, "ARM in the first cycle after the core reset");
+    script_read(lane_register(1, LANE_DELAY), 32'hFFFF_FFFF, delay_kept, 1'b0, "model register after the core reset");
+    run_script();
     wait_core_ready();
     reg_read(REG_STATUS, data);
     if (data[5:4] != 2'b00 || data[12:8] != 5'b0) fail($sformatf("STATUS after the core reset: 0x%08h", data));
@@ -2076,15 +2494,29 @@
 
   // Each reset alone in mid-traffic, at its minimum length, and all together
   task automatic capture_reset(logic [1:0] antennas, int hold_cycles);
+    logic [31:0] delay_written;
+    int clear_edge;
     host_pause();
-    reg_write(REG_CTRL, ctrl_shadow | (32'(antennas) << 9));
-    for (int antenna = 0; antenna < 2; antenna++) begin
-      if (antennas[antenna]) stop_capture(antenna, 4);
-    end
-    lanes_end_all(FLAG_CLOCK);
-    bus_idle(hold_cycles - 3);
-    reg_write(REG_CTRL, ctrl_shadow);
-    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first cycle after a capture reset");
+
+    // Set the bits in a stream of transfers, fill the hold, clear them and read on the next edge
+    delay_written = 32'h0135_7000 + 32'(antennas);
+    if (antennas == 2'b01) script_begin("SOFT_RESET_A");
+    else if (antennas == 2'b10) script_begin("SOFT_RESET_B");
+    else script_begin("SOFT_RESET_A and _B");
+    script_read(REG_IRQ_ENABLE, 32'h1F, 32'(irq_enable_shadow), 1'b0, "IRQ_ENABLE read before the capture reset");
+    script_write(REG_CTRL, ctrl_shadow | (32'(antennas) << 9), 1'b0, "CTRL write that sets the capture reset");
+    script[$].hook = HOOK_CAPTURE_STOP;
+    hook_antennas = antennas;
+    watch_first = script[$].planned + 1;
+    clear_edge = script[$].planned + hold_cycles;
+    script_write(lane_register(lane_count - 1, LANE_DELAY), delay_written, 1'b0, "model write during a capture reset");
+    fill_served(clear_edge, 32'(antennas) << 9);
+    script_write(REG_CTRL, ctrl_shadow, 1'b0, "CTRL write that clears the capture reset");
+    watch_last = script[$].planned + 1;
+    script_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, 1'b0, "ID in the first cycle after a capture reset");
+    script_read(lane_register(lane_count - 1, LANE_DELAY), 32'hFFFF_FFFF, delay_written, 1'b0,
+                "model register after a capture reset");
+    run_script();
     for (int antenna = 0; antenna < 2; antenna++) begin
       if (antennas[antenna]) start_capture(antenna, 64);
     end
@@ -2133,7 +2565,7 @@
     wait_records(3, 100_000.0);
 
     // Core reset alone
-    core_reset(4);
+    core_reset(4, 1'b0, 1'b1);
     ready_before = records_checked;
     arm_all(604.0, 2);
     issue_tick(1'b1, -1);
@@ -2163,15 +2595,20 @@
     issue_tick(1'b1, -1);
     wait_records(ready_before + 1, 100_000.0);
 
-    // Power-on reset at its minimum length in mid-traffic
+    // Power-on reset at its minimum length in mid-traffic, falling while a read is under way
     #(3000.0);
-    power_on(100.0, 1'b1);
+    power_on(100.0, 1'b1, CUT_READ);
     configure(4096, IRQ_READY | IRQ_DROP);
     set_lanes(5'h0F);
     ready_before = records_checked;
     arm_all(604.0, 4);
     issue_tick(1'b1, -1);
     wait_records(ready_before + 1, 100_000.0);
+
+    // Power-on resets that fall in the address phase and in each cycle of an ERROR, and test both edges
+    power_on(100.0, 1'b0, CUT_ADDRESS);
+    power_on(100.0, 1'b1, CUT_ERROR_FIRST, 2);
+    power_on(100.0, 1'b0, CUT_ERROR_SECOND, 2);
   endtask
 
   // Gaps, a tick inside an integration, a discarded short one, and an arm soon after a tick
@@ -2218,8 +2655,10 @@
 
     // Read-write fields
     reg_write(REG_IRQ_ENABLE, 32'h1F);
+    irq_enable_shadow = 5'h1F;
     expect_register(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE");
     reg_write(REG_IRQ_ENABLE, 32'h0);
+    irq_enable_shadow = 5'h0;
     reg_write(REG_INTEG_LEN, 32'd262144);
     expect_register(REG_INTEG_LEN, 32'h7FFFF, 32'd262144, "INTEG_LEN at its maximum");
     expect_access(1'b1, REG_INTEG_LEN, 32'd4095, 3'd2, 1'b1, "INTEG_LEN below its range");
@@ -2278,15 +2717,18 @@
     host_use_irq = 1'b0;
     host_clear_loss = 1'b0;
     reg_write(REG_IRQ_ENABLE, 32'(IRQ_LOSS_A));
+    irq_enable_shadow = IRQ_LOSS_A;
     lose_sample_clock(0, 1'b0, 200.0);
     reg_read(REG_IRQ_STATUS, data);
     if (irq !== 1'b0 || data[0] !== 1'b0) fail("irq or LOSS_A still set after the W1C write");
     reg_write(REG_IRQ_ENABLE, 32'h0);
+    irq_enable_shadow = 5'h0;
     lose_sample_clock_quiet(1);
     reg_read(REG_IRQ_STATUS, data);
     if (data[1] !== 1'b1) fail("IRQ_STATUS.LOSS_B not set while disabled");
     if (irq !== 1'b0) fail("irq high with its cause disabled");
     reg_write(REG_IRQ_ENABLE, 32'(IRQ_LOSS_B));
+    irq_enable_shadow = IRQ_LOSS_B;
     bus_idle(2);
     if (irq !== 1'b1) fail("irq low with an enabled cause pending");
     reg_write(REG_IRQ_STATUS, 32'(IRQ_LOSS_B));
@@ -2311,6 +2753,7 @@
 
   initial begin : main
     real period;
+    int limit;
 
     // Assert por_n as an edge, so that a design started from a random state is reset before any clock runs
     #(0.1);
@@ -2320,6 +2763,8 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     bus_trace = $test$plusargs("trace_bus");
     if ($value$plusargs("period_ns=%f", period)) core_period = period;
+    if ($value$plusargs("por_release_ns=%f", period)) por_release_ns = period;
+    if ($value$plusargs("error_limit=%d", limit)) error_limit = limit;
     random_state = 64'(seed) * 64'h1000_0001 + 64'h77;
     data_seed = mix64(64'(seed) + 64'h1234);
     for (int lane = 0; lane < MAX_LANES; lane++) begin
