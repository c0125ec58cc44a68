// Reference model self-test

module cor_model_test;
  import cor_model_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(string name, logic [31:0] actual, logic [31:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s: got %0d (0x%h), expected %0d (0x%h)", name, $signed(actual), actual, $signed(expected),
               expected);
    end
  endtask

  task automatic check_lags(string name, cor_sums_t sums, int re_expected [8], int im_expected [8]);
    for (int j = 0; j < 8; j++) begin
      check($sformatf("%s RE[%0d]", name, j), sums.re[j], re_expected[j]);
      check($sformatf("%s IM[%0d]", name, j), sums.im[j], im_expected[j]);
    end
  endtask

  // Feed steps from a B stream indexed by m, with n + BASE = 0 at the first step
  task automatic run_stream(cor_lane_model lane, logic [7:0] a_sample, logic [7:0] b_stream [16], int first,
                            int count, int offsets_expected [8], string name);
    for (int i = 0; i < count; i++) begin
      check($sformatf("%s K at step %0d", name, i), lane.offset(), offsets_expected[i]);
      lane.step(a_sample, b_stream[first + i + lane.offset()]);
    end
  endtask

  initial begin
    cor_lane_model lane;
    cor_sums_t sums;
    cor_sums_t blank;
    logic [7:0] b_stream [16];
    int zeros [8];
    int offsets [8];
    int re_expected [8];
    int im_expected [8];
    real angle;

    zeros = '{0, 0, 0, 0, 0, 0, 0, 0};

    // Compare the rotation table with its formula
    $display("case rotation table");
    for (int t = 0; t < 32; t++) begin
      angle = 2.0 * 3.14159265358979 * t / 32.0;
      check($sformatf("C[%0d]", t), rot_cos(t), int'(7.0 * $cos(angle)));
      check($sformatf("S[%0d]", t), rot_sin(t), int'(7.0 * $sin(angle)));
    end

    // Probe the requantizer at its thresholds
    $display("case requantizer edges");
    check("q(0, 2)", requantize(0, 2), 1);
    check("q(1, 2)", requantize(1, 2), 1);
    check("q(2, 2)", requantize(2, 2), 3);
    check("q(-1, 2)", requantize(-1, 2), -1);
    check("q(-2, 2)", requantize(-2, 2), -3);
    check("q(-8, 2)", requantize(-8, 2), -3);
    check("q(7, 2)", requantize(7, 2), 3);
    check("q(0, 0)", requantize(0, 0), 3);
    check("q(-1, 0)", requantize(-1, 0), -3);
    check("q(13, 14)", requantize(13, 14), 1);
    check("q(14, 14)", requantize(14, 14), 3);
    check("q(-13, 14)", requantize(-13, 14), -1);
    check("q(-14, 14)", requantize(-14, 14), -3);
    check("q(112, 127)", requantize(112, 127), 1);
    check("q(-112, 15)", requantize(-112, 15), -3);

    // Run one step at t = 3, where Br is exactly 0
    $display("case single step");
    lane = new(2, 14);
    lane.activate();
    lane.load(32'h0000_1234, 32'h0, 32'h1800_0000, 32'h0);
    check("single K", lane.offset(), 0);
    lane.step(8'h1B, 8'hD2);
    sums = lane.take();
    check("single steps", sums.steps, 1);
    check("single delay_first", sums.delay_first, 32'h0000_1234);
    check("single phase_first", sums.phase_first, 32'h1800_0000);
    check("single clamped", 32'(sums.clamped), 0);
    check_lags("single", sums, '{-6, 0, 0, 0, 0, 0, 0, 0}, '{-8, 0, 0, 0, 0, 0, 0, 0});

    // Check the record words of that step
    $display("case record words");
    check("record word 0", record_word(sums, 0, 2, 12'h001, 16'h0005), 32'h2001_0005);
    check("record word 1", record_word(sums, 1, 2, 12'h001, 16'h0005), 1);
    check("record word 2", record_word(sums, 2, 2, 12'h001, 16'h0005), 32'h0000_1234);
    check("record word 3", record_word(sums, 3, 2, 12'h001, 16'h0005), 0);
    check("record word 4", record_word(sums, 4, 2, 12'h001, 16'h0005), 32'h1800_0000);
    check("record word 5", record_word(sums, 5, 2, 12'h001, 16'h0005), 0);
    check("record word 6", record_word(sums, 6, 2, 12'h001, 16'h0005), 32'hFFFF_FFFA);
    check("record word 7", record_word(sums, 7, 2, 12'h001, 16'h0005), 32'hFFFF_FFF8);
    for (int word = 8; word < 22; word++) begin
      check($sformatf("record word %0d", word), record_word(sums, word, 2, 12'h001, 16'h0005), 0);
    end
    check("status word 0", record_word(sums, 0, 3, 12'h100, 16'hBEEF), 32'h3100_BEEF);
    for (int word = 1; word < 22; word++) begin
      check($sformatf("status word %0d", word), record_word(sums, word, 3, 12'h100, 16'hBEEF), 0);
    end
    blank = lane.take();
    blank.re[0] = 32'h00FF_FFFF;
    blank.im[0] = 32'h0080_0000;
    blank.re[1] = 32'h007F_FFFF;
    check("extend word 6", record_word(blank, 6, 0, 12'h001, 16'h0), 32'hFFFF_FFFF);
    check("extend word 7", record_word(blank, 7, 0, 12'h001, 16'h0), 32'hFF80_0000);
    check("extend word 8", record_word(blank, 8, 0, 12'h001, 16'h0), 32'h007F_FFFF);

    // Run two steps, moving t from 3 to 4
    $display("case two steps");
    lane = new(2, 14);
    lane.activate();
    lane.load(32'h0, 32'h0, 32'h1800_0000, 32'h0800_0000);
    lane.step(8'h1B, 8'hD2);
    lane.step(8'h1B, 8'h77);
    sums = lane.take();
    check("two steps", sums.steps, 2);
    check("two phase_rate", sums.phase_rate, 32'h0800_0000);
    check_lags("two", sums, '{-14, -6, 0, 0, 0, 0, 0, 0}, '{-2, -8, 0, 0, 0, 0, 0, 0});

    // Use the top phase bits only, with both thresholds at their edge
    $display("case phase index");
    lane = new(0, 5);
    lane.activate();
    lane.load(32'h0, 32'h0, 32'hA7FF_FFFF, 32'h0);
    lane.step(8'h00, 8'h01);
    sums = lane.take();
    check_lags("index", sums, '{0, 0, 0, 0, 0, 0, 0, 0}, '{-18, 0, 0, 0, 0, 0, 0, 0});

    // Build a B stream that requantizes to one value per sample at t = 0
    b_stream = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h22, 8'hFF,
                 8'h00, 8'hEE, 8'h22, 8'hFF, 8'h00, 8'h22, 8'hFF, 8'h00};

    // Step K from 5 to 6 so that sample 9 is skipped
    $display("case delay rate skip");
    lane = new(2, 14);
    lane.activate();
    lane.load(32'h002E_0000, 32'h1000_0000, 32'h0, 32'h0);
    offsets = '{5, 5, 5, 5, 6, 6, 6, 6};
    run_stream(lane, 8'h11, b_stream, 0, 8, offsets, "skip");
    sums = lane.take();
    check("skip steps", sums.steps, 8);
    check("skip delay_first", sums.delay_first, 32'h002E_0000);
    check("skip delay_rate", sums.delay_rate, 32'h1000_0000);
    check_lags("skip", sums, '{20, 14, 12, 14, 8, 6, 8, 2}, zeros);

    // Take one more step, which must see the history of the last integration
    $display("case history across take");
    check("next K", lane.offset(), 6);
    lane.step(8'h11, b_stream[8 + lane.offset()]);
    sums = lane.take();
    check("next steps", sums.steps, 1);
    check("next delay_first", sums.delay_first, 32'h0032_0000);
    check_lags("next", sums, '{-2, 6, 2, -2, 6, 2, -2, 6}, zeros);

    // Step K from 6 to 5 so that sample 10 is read twice
    $display("case delay rate repeat");
    lane = new(2, 14);
    lane.activate();
    lane.load(32'h0032_0000, 32'hF000_0000, 32'h0, 32'h0);
    offsets = '{6, 6, 6, 6, 6, 5, 5, 5};
    run_stream(lane, 8'h11, b_stream, 0, 8, offsets, "repeat");
    sums = lane.take();
    check("repeat delay_rate", sums.delay_rate, 32'hF000_0000);
    check_lags("repeat", sums, '{12, 10, 12, 6, 0, 6, 4, 6}, zeros);

    // Clear the history at activation
    $display("case activation");
    lane.activate();
    lane.step(8'h11, 8'h22);
    sums = lane.take();
    check_lags("activation", sums, '{6, 0, 0, 0, 0, 0, 0, 0}, zeros);

    // Clip K at both limits
    $display("case offset limits");
    lane = new(2, 14);
    lane.activate();
    lane.load(32'h3C00_0000, 32'h0, 32'h0, 32'h0);
    check("K 1920", lane.offset(), 1920);
    lane.step(8'h11, 8'h22);
    sums = lane.take();
    check("clamped at 1920", 32'(sums.clamped), 0);
    lane.load(32'h3C08_0000, 32'h0, 32'h0, 32'h0);
    check("K 1921", lane.offset(), 1920);
    lane.step(8'h11, 8'h22);
    sums = lane.take();
    check("clamped at 1921", 32'(sums.clamped), 1);
    lane.load(32'hC3F8_0000, 32'h0, 32'h0, 32'h0);
    check("K -1921", lane.offset(), -1920);
    lane.step(8'h11, 8'h22);
    sums = lane.take();
    check("clamped at -1921", 32'(sums.clamped), 1);
    lane.load(32'hFFFC_0000, 32'h0, 32'h0, 32'h0);
    check("K -0.5", lane.offset(), -1);

    // Cross the upper limit in the second step
    $display("case clamp during integration");
    lane.load(32'h3C07_8000, 32'h1000_0000, 32'h0, 32'h0);
    lane.step(8'h11, 8'h22);
    sums = lane.take();
    check("crossing first clamped", 32'(sums.clamped), 0);
    check("crossing K", lane.offset(), 1920);
    lane.step(8'h11, 8'h22);
    sums = lane.take();
    check("crossing second clamped", 32'(sums.clamped), 1);
    check("crossing delay_first", sums.delay_first, 32'h3C08_0000);
    sums = lane.take();
    check("crossing cleared", 32'(sums.clamped), 0);
    check("crossing no steps", sums.steps, 0);

    // Wrap D through its 45-bit range
    $display("case delay wrap");
    lane.load(32'h7FFF_FFFF, 32'h0000_2000, 32'h0, 32'h0);
    lane.step(8'h11, 8'h22);
    check("wrapped K", lane.offset(), -1920);
    sums = lane.take();
    check("before wrap delay_first", sums.delay_first, 32'h7FFF_FFFF);
    lane.step(8'h11, 8'h22);
    sums = lane.take();
    check("after wrap delay_first", sums.delay_first, 32'h8000_0000);

    // Drive RE up and IM down past the 24-bit range
    $display("case accumulator wrap, 932074 steps");
    lane = new(2, 14);
    lane.activate();
    lane.load(32'h0, 32'h0, 32'h0, 32'h0);
    for (int i = 0; i < 466040; i++) begin
      lane.step(8'h77, 8'h22);
    end
    for (int i = 0; i < 466034; i++) begin
      lane.step(8'h87, 8'h22);
    end
    sums = lane.take();
    check("wrap steps", sums.steps, 932074);
    re_expected = '{-8388496, -8388514, -8388532, -8388550, -8388568, -8388586, -8388604, 8388594};
    im_expected = '{8388604, 8388604, 8388604, 8388604, 8388604, 8388604, 8388604, 8388604};
    check_lags("wrap", sums, re_expected, im_expected);
    check("wrap word 6", record_word(sums, 6, 1, 12'h001, 16'h0), 32'hFF80_0070);
    check("wrap word 7", record_word(sums, 7, 1, 12'h001, 16'h0), 32'h007F_FFFC);
    check("wrap word 20", record_word(sums, 20, 1, 12'h001, 16'h0), 32'h007F_FFF2);

    $display("checks: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "MODEL FAIL");
    end
    $display("MODEL PASS");
  end

endmodule
