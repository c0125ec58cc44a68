// Capture scoreboard

module capture_check #(
    parameter string NAME = "A"
) (
    input logic        clk_smp,
    input logic        rst_n,
    input logic        rst_keep_n,
    input logic [15:0] smp_data,
    input logic        smp_valid,
    input logic        epoch_marker,
    input logic [3:0]  wr_en,
    input logic [7:0]  wr_row,
    input logic [31:0] wr_data,
    input logic        alive,
    input logic        stamp_toggle,
    input logic [17:0] stamp,
    input logic        clk_core,
    input logic [15:0] words_core
);

  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("  FAIL capture %s: %s (at %0.3f ns)", NAME, message, $realtime);
      end
    end
  endtask

  // model the packer
  bit          started;
  bit          second_half;
  logic [15:0] first_half;
  bit          pin_full;
  logic [15:0] pin_data;
  bit          pin_valid;
  int          model_word;
  int          gap_count;
  logic [31:0] expected_words [$];

  // model the ring banks
  logic [31:0] ring [4][256];
  logic [31:0] history [int];
  int          writes;
  int          stamps;

  // Clear the model on a capture reset. A word formed but not yet written
  // is lost with it.
  always @(negedge rst_n) begin
    model_word -= expected_words.size();
    expected_words.delete();
    started     = 0;
    second_half = 0;
    pin_full    = 0;
  end

  // count edges since the marker changed
  int  edges_since_marker;
  bit  marker_pending;
  logic alive_before;
  logic toggle_before;
  logic [17:0] stamp_expected;

  logic marker_last = 1'b0;

  always @(epoch_marker) begin
    if (epoch_marker !== marker_last && !$isunknown(epoch_marker) && !$isunknown(marker_last)) begin
      marker_pending     = 1;
      edges_since_marker = 0;
    end
    marker_last = epoch_marker;
  end

  always @(posedge clk_smp) begin
    // check the write taken at this edge
    if (wr_en != 4'b0000) begin
      check($onehot(wr_en), $sformatf("wr_en %b is not one-hot", wr_en));
      if (expected_words.size() == 0) begin
        check(0, $sformatf("write of %h that no stored samples explain", wr_data));
      end else begin
        logic [31:0] expected;
        expected = expected_words.pop_front();
        check(wr_data == expected, $sformatf("word %0d is %h, expected %h", writes, wr_data, expected));
        check(wr_en == 4'b0001 << (writes % 4), $sformatf("word %0d to banks %b", writes, wr_en));
        check(wr_row == 8'((writes / 4) % 256), $sformatf("word %0d to row %0d", writes, wr_row));
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (wr_en[bank]) begin
          ring[bank][wr_row] <= wr_data;
        end
      end
      history[writes] = wr_data;
      writes++;
    end

    // store the pair in the pin register
    stamp_expected = 18'({model_word, second_half, 1'b0});
    toggle_before  = stamp_toggle;
    alive_before   = alive;
    if (rst_n) begin
      if (pin_full && (started || pin_valid)) begin
        logic [15:0] pair;
        pair    = pin_valid ? pin_data : 16'h0000;
        started = 1;
        if (!pin_valid) begin
          gap_count++;
        end
        if (!second_half) begin
          first_half = pair;
        end else begin
          expected_words.push_back({pair, first_half});
          model_word++;
        end
        second_half = !second_half;
      end
      pin_data  = smp_data;
      pin_valid = smp_valid;
      pin_full  = 1;
    end
    if (marker_pending) begin
      edges_since_marker++;
    end

    // The stamp flips at the third edge after the marker changes and
    // carries the index of the pair stored at that edge.
    #1;
    if (rst_keep_n) begin
      check(alive != alive_before, "alive did not toggle");
    end
    if (stamp_toggle != toggle_before) begin
      check(marker_pending && edges_since_marker == 3,
            $sformatf("stamp toggle flipped %0d edges after the marker", edges_since_marker));
      check(stamp == stamp_expected, $sformatf("stamp %0d, expected %0d", stamp, stamp_expected));
      marker_pending = 0;
      stamps++;
    end else begin
      check(!(marker_pending && edges_since_marker >= 3), "stamp toggle did not flip");
    end
  end

  // check that word W - 1 is in the ring when the core sees W
  always @(posedge clk_core) begin
    int count;
    count = int'(words_core);
    check(count <= writes, $sformatf("core sees %0d words of %0d written", count, writes));
    if (count > 0 && count <= writes) begin
      check(ring[(count - 1) % 4][((count - 1) / 4) % 256] == history[count - 1],
            $sformatf("word %0d not yet in the ring when the core sees %0d", count - 1, count));
    end
  end

endmodule
