// MBIST controller beside a copy whose waited lacks the wait phase term, both on the same tck levels.
module mbist_waited (
    input wire       clk,
    input wire       rst,
    input wire       mbist_run,
    input wire       mbist_abort,
    input wire       idle,
    input wire [8:0] bist_fail,
    input wire       mismatch   // a macro's read compare
);

    reg [2:0] start = 3'd0;  // cycles from the start, saturating
    reg       run_last;
    reg       abort_last;
    reg [3:0] quiet;  // cycles since either level changed
    reg       rst_last;
    reg       rst_before;

    always @(posedge clk) begin
        if (start != 3'd7)
            start <= start + 3'd1;
        run_last <= mbist_run;
        abort_last <= mbist_abort;
        if ((mbist_run != run_last) | (mbist_abort != abort_last))
            quiet <= 4'd0;
        else if (quiet != 4'd15)
            quiet <= quiet + 4'd1;
        rst_last <= rst;
        rst_before <= rst_last;
    end

    // Same levels as mbist_crossing. A reset lasts two cycles at least, and the core reset's minimum gives three.
    always @(*) begin
        if (start < 3'd5)
            assume (rst);
        if ((start != 3'd0) & ((mbist_run != run_last) | (mbist_abort != abort_last)))
            assume (quiet >= 4'd8);
        if ((start != 3'd0) & mbist_run & ~run_last)
            assume (~mbist_abort);
        if ((start > 3'd1) & rst_last & ~rst_before)
            assume (rst);
    end

    // CONTROLLERS
    wire        hold_original;
    wire        mode_original;
    wire        mode_next_original;
    wire        clear_original;
    wire        read_original;
    wire        write_original;
    wire [7:0]  addr_original;
    wire        data_original;
    wire        checker_original;
    wire        running_original;
    wire        done_original;
    wire        pass_original;
    wire [8:0]  fail_original;
    wire [15:0] cycles_original;
    wire        end_original;

    wire        hold_mutant;
    wire        mode_mutant;
    wire        mode_next_mutant;
    wire        clear_mutant;
    wire        read_mutant;
    wire        write_mutant;
    wire [7:0]  addr_mutant;
    wire        data_mutant;
    wire        checker_mutant;
    wire        running_mutant;
    wire        done_mutant;
    wire        pass_mutant;
    wire [8:0]  fail_mutant;
    wire [15:0] cycles_mutant;
    wire        end_mutant;

    pwc_mbist u_original (
        .clk            (clk),
        .rst            (rst),
        .mbist_run      (mbist_run),
        .mbist_abort    (mbist_abort),
        .idle           (idle),
        .bist_hold      (hold_original),
        .bist_mode      (mode_original),
        .bist_mode_next (mode_next_original),
        .bist_clear     (clear_original),
        .bist_read      (read_original),
        .bist_write     (write_original),
        .bist_addr      (addr_original),
        .bist_data      (data_original),
        .bist_checker   (checker_original),
        .bist_fail      (bist_fail),
        .running        (running_original),
        .done           (done_original),
        .pass           (pass_original),
        .fail           (fail_original),
        .cycles         (cycles_original),
        .bist_end       (end_original)
    );

    pwc_mbist_mutant u_mutant (
        .clk            (clk),
        .rst            (rst),
        .mbist_run      (mbist_run),
        .mbist_abort    (mbist_abort),
        .idle           (idle),
        .bist_hold      (hold_mutant),
        .bist_mode      (mode_mutant),
        .bist_mode_next (mode_next_mutant),
        .bist_clear     (clear_mutant),
        .bist_read      (read_mutant),
        .bist_write     (write_mutant),
        .bist_addr      (addr_mutant),
        .bist_data      (data_mutant),
        .bist_checker   (checker_mutant),
        .bist_fail      (bist_fail),
        .running        (running_mutant),
        .done           (done_mutant),
        .pass           (pass_mutant),
        .fail           (fail_mutant),
        .cycles         (cycles_mutant),
        .bist_end       (end_mutant)
    );

    // STICKY FAIL
    // The copy holds bist_clear for a second cycle at the start of a march, so the proof compares the sticky fail
    // bit of an SRAM wrapper's comparator instead. Both copies read the same bist_fail, which is sound while these
    // bits agree.
    reg check_original = 1'b0;
    reg check_mutant = 1'b0;
    reg sticky_original = 1'b0;
    reg sticky_mutant = 1'b0;

    always @(posedge clk) begin
        check_original <= mode_original & read_original;
        check_mutant <= mode_mutant & read_mutant;
        if (clear_original)
            sticky_original <= 1'b0;
        else if (check_original & mismatch)
            sticky_original <= 1'b1;
        if (clear_mutant)
            sticky_mutant <= 1'b0;
        else if (check_mutant & mismatch)
            sticky_mutant <= 1'b1;
    end

    // OUTPUTS
    always @(*) begin
        assert (hold_original == hold_mutant);
        assert (mode_original == mode_mutant);
        assert (mode_next_original == mode_next_mutant);
        assert (read_original == read_mutant);
        assert (write_original == write_mutant);
        assert (addr_original == addr_mutant);
        assert (data_original == data_mutant);
        assert (checker_original == checker_mutant);
        assert (running_original == running_mutant);
        assert (done_original == done_mutant);
        assert (pass_original == pass_mutant);
        assert (fail_original == fail_mutant);
        assert (cycles_original == cycles_mutant);
        assert (end_original == end_mutant);
        assert (sticky_original == sticky_mutant);
    end

endmodule
