// Handshake reset cases reached

module resets_cover;

    wire [12:0] holds;
    wire [2:0] sources;
    (* anyseq *) wire por_n;
    (* anyseq *) wire test_mode;

    // Leave the other inputs open, so that the search takes them as free.
    resets_formal u_formal (
        .por_n             (por_n),
        .test_mode         (test_mode),
        .holds             (holds),
        .handshake_sources (sources)
    );

    reg [2:0] last;
    reg started = 1'b0;

    always @($global_clock) begin
        last <= sources;
        started <= 1'b1;
    end

    // Start in power-on reset, in functional mode. Sources are
    // {hclk stage, core readiness, core soft reset}.
    always @* begin
        assume (!test_mode);
        if (!started) begin
            assume (!por_n);
        end
        if (started && last[2] && sources[2]) begin
            both_rise : cover (!last[1] && sources[1] && !last[0] && sources[0]);
            both_fall : cover (last[1] && !sources[1] && last[0] && !sources[0]);
        end
    end

endmodule
