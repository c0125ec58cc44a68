// Reset net structure checks

module resets_check;

    wire [12:0] holds;

    // Leave the inputs open, so that the proof takes them as free.
    resets_formal u_formal (.holds(holds));

    always @* begin
        handshake_and : assert (holds[0]);
        hclk_single : assert (holds[1]);
        core_sync_single : assert (holds[2]);
        regions_single : assert (holds[3]);
        capture_single : assert (holds[4]);
        keep_single : assert (holds[5]);
        core_flop_reset : assert (holds[6]);
        hclk_flop_reset : assert (holds[7]);
        capture_flop_reset : assert (holds[8]);
        keep_flop_reset : assert (holds[9]);
        handshake_test_mode : assert (holds[10]);
        resets_test_mode : assert (holds[11]);
        flop_resets_test_mode : assert (holds[12]);
    end

endmodule
