// MBIST controller with its tck levels changing as the TAP changes them.
module mbist_crossing (
    input wire       clk,
    input wire       rst,
    input wire       mbist_run,
    input wire       mbist_abort,
    input wire       idle,
    input wire [8:0] bist_fail
);

    reg [2:0] start = 3'd0;  // cycles from the start, saturating
    reg       run_last;
    reg       abort_last;
    reg [3:0] quiet;  // cycles since either level changed

    always @(posedge clk) begin
        if (start != 3'd7)
            start <= start + 3'd1;
        run_last <= mbist_run;
        abort_last <= mbist_abort;
        if ((mbist_run != run_last) | (mbist_abort != abort_last))
            quiet <= 4'd0;
        else if (quiet != 4'd15)
            quiet <= quiet + 4'd1;
    end

    // Reset first, long enough to flush the synchronizer. TAP updates are four tck cycles apart at least, which is 68
    // core cycles at the rated clocks. A run level rises only with abort clear (the TAP's own proof).
    always @(*) begin
        if (start < 3'd5)
            assume (rst);
        if ((start != 3'd0) & ((mbist_run != run_last) | (mbist_abort != abort_last)))
            assume (quiet >= 4'd8);
        if ((start != 3'd0) & mbist_run & ~run_last)
            assume (~mbist_abort);
    end

    pwc_mbist u_mbist (
        .clk          (clk),
        .rst          (rst),
        .mbist_run    (mbist_run),
        .mbist_abort  (mbist_abort),
        .idle         (idle),
        .bist_hold    (),
        .bist_mode    (),
        .bist_clear   (),
        .bist_read    (),
        .bist_write   (),
        .bist_addr    (),
        .bist_data    (),
        .bist_checker (),
        .bist_fail    (bist_fail),
        .running      (),
        .done         (),
        .pass         (),
        .fail         (),
        .cycles       (),
        .bist_end     ()
    );

endmodule
