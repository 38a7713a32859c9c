// March C- controller that tests all nine SRAM macros at once.
module pwc_mbist (
    input  wire        clk,
    input  wire        rst,
    input  wire        mbist_run,     // tck domain level, a counted start
    input  wire        mbist_abort,   // tck domain level
    input  wire        idle,          // no lookup, fill or sweep in flight
    output reg         bist_hold,
    output reg         bist_mode,
    output reg         bist_clear,
    output reg         bist_read,
    output reg         bist_write,
    output reg  [7:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_checker,
    input  wire [8:0]  bist_fail,
    output wire        running,
    output reg         done,
    output reg         pass,
    output reg  [8:0]  fail,
    output reg  [15:0] cycles,
    output reg         bist_end
);

    localparam [2:0] PHASE_IDLE = 3'd0;
    localparam [2:0] PHASE_MARCH = 3'd1;
    localparam [2:0] PHASE_DRAIN = 3'd2;
    localparam [2:0] PHASE_COMPARE = 3'd3;
    localparam [2:0] PHASE_FINISH = 3'd4;
    localparam [2:0] PHASE_WAIT = 3'd5;

    // START AND ABORT
    wire       run_sync;
    wire       abort_sync;
    reg        run_seen;

    pwc_sync #(
        .WIDTH (2)
    ) u_control_sync (
        .clk      (clk),
        .data_in  ({mbist_abort, mbist_run}),
        .data_out ({abort_sync, run_sync})
    );

    // The edge detector runs through reset, so a run level left high never starts a run after a reset.
    always @(posedge clk) begin
        run_seen <= run_sync;
    end

    reg  [2:0] phase;
    wire       trigger = ~rst & (phase == PHASE_IDLE) & run_sync & ~run_seen;

    // MARCH C- ELEMENTS
    reg  [2:0] element;
    reg  [7:0] count;       // down elements address its complement
    reg        second_op;
    reg        background;  // 0 solid, 1 checkerboard
    reg        aborted;

    reg        first_read;
    reg        first_value;
    reg        second_value;
    reg        has_second;
    reg        descending;

    always @(*) begin
        case (element)
            3'd0: begin
                first_read = 1'b0;
                first_value = 1'b0;
                has_second = 1'b0;
                second_value = 1'b0;
                descending = 1'b0;
            end
            3'd1: begin
                first_read = 1'b1;
                first_value = 1'b0;
                has_second = 1'b1;
                second_value = 1'b1;
                descending = 1'b0;
            end
            3'd2: begin
                first_read = 1'b1;
                first_value = 1'b1;
                has_second = 1'b1;
                second_value = 1'b0;
                descending = 1'b0;
            end
            3'd3: begin
                first_read = 1'b1;
                first_value = 1'b0;
                has_second = 1'b1;
                second_value = 1'b1;
                descending = 1'b1;
            end
            3'd4: begin
                first_read = 1'b1;
                first_value = 1'b1;
                has_second = 1'b1;
                second_value = 1'b0;
                descending = 1'b1;
            end
            default: begin
                first_read = 1'b1;
                first_value = 1'b0;
                has_second = 1'b0;
                second_value = 1'b0;
                descending = 1'b0;
            end
        endcase
    end

    // The readies fall two cycles after the hold rises, so idle is read only after that. Abort is read then too,
    // because an abort level that the start's update cleared can still arrive up to two cycles after the start.
    reg  [1:0] wait_count;
    wire       waited = (phase == PHASE_WAIT) & (wait_count == 2'd3);
    wire       go = waited & idle & ~abort_sync;

    always @(posedge clk) begin
        if (phase != PHASE_WAIT)
            wait_count <= 2'd0;
        else if (wait_count != 2'd3)
            wait_count <= wait_count + 2'd1;
    end

    wire       last_op = second_op | ~has_second;
    wire       last_count = (count == 8'd255);
    wire       last_element = (element == 3'd5);

    // SEQUENCER
    always @(posedge clk) begin
        if (trigger) begin
            element <= 3'd0;
            count <= 8'd0;
            second_op <= 1'b0;
            background <= 1'b0;
        end else if (phase == PHASE_MARCH) begin
            second_op <= ~last_op;
            if (last_op)
                count <= count + 8'd1;
            if (last_op & last_count) begin
                element <= last_element ? 3'd0 : element + 3'd1;
                background <= background | last_element;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            phase <= PHASE_IDLE;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (trigger)
                        phase <= PHASE_WAIT;
                end
                PHASE_WAIT: begin
                    if (waited & abort_sync)
                        phase <= PHASE_DRAIN;
                    else if (go)
                        phase <= PHASE_MARCH;
                end
                PHASE_MARCH: begin
                    if (abort_sync | (last_op & last_count & last_element & background))
                        phase <= PHASE_DRAIN;
                end
                PHASE_DRAIN: begin
                    phase <= PHASE_COMPARE;
                end
                PHASE_COMPARE: begin
                    phase <= PHASE_FINISH;
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (trigger)
            aborted <= 1'b0;
        else if (((phase == PHASE_MARCH) | waited) & abort_sync)
            aborted <= 1'b1;
    end

    // BIST BUS
    wire       march = (phase == PHASE_MARCH) & ~abort_sync;

`ifdef FORMAL_CROSSING
    // A run level that rises with the controller idle starts a run within four cycles, a run starts only so, and a
    // run stops before the end of its march only for an abort level raised after its start.
    reg       f_run_last = 1'b0;
    reg [2:0] f_since_rise = 3'd7;  // saturating
    reg       f_pending = 1'b0;      // rose while idle, not started yet
    reg       f_fresh = 1'b0;        // rose, not started yet
    reg       f_clean = 1'b0;        // started, no abort level since the rise
    reg       f_march_end = 1'b0;

    wire      f_rise = mbist_run & ~f_run_last;

    always @(posedge clk) begin
        f_run_last <= mbist_run;
        if (f_rise)
            f_since_rise <= 3'd0;
        else if (f_since_rise != 3'd7)
            f_since_rise <= f_since_rise + 3'd1;
        f_pending <= (f_rise & (phase == PHASE_IDLE) & ~rst) | (f_pending & ~trigger & ~rst);
        f_fresh <= f_rise | (f_fresh & ~trigger);
        f_march_end <= (phase == PHASE_MARCH) & last_op & last_count & last_element & background;
        if (f_rise | mbist_abort)
            f_clean <= 1'b0;
        else if (trigger)
            f_clean <= ~mbist_abort & (f_pending | f_fresh);
    end

    always @(*) begin
        assert (~f_pending | (f_since_rise <= 3'd4));
        if (trigger)
            assert (f_fresh & (f_since_rise <= 3'd4));
        if (f_clean)
            assert (~aborted & ((phase != PHASE_DRAIN) | f_march_end));
    end
`endif

    always @(posedge clk) begin
        if (rst) begin
            bist_hold <= 1'b0;
            bist_mode <= 1'b0;
            bist_clear <= 1'b0;
            bist_read <= 1'b0;
            bist_write <= 1'b0;
        end else begin
            if (trigger)
                bist_hold <= 1'b1;
            else if (phase == PHASE_FINISH)
                bist_hold <= 1'b0;
            if (go)
                bist_mode <= 1'b1;
            else if (phase == PHASE_FINISH)
                bist_mode <= 1'b0;
            bist_clear <= go;
            bist_read <= march & ~second_op & first_read;
            bist_write <= march & (second_op | ~first_read);
        end
    end

    always @(posedge clk) begin
        bist_addr <= descending ? ~count : count;
        bist_data <= second_op ? second_value : first_value;
        bist_checker <= background;
    end

    // RESULTS
    assign running = bist_hold;

    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
            bist_end <= 1'b0;
        end else begin
            if (trigger)
                done <= 1'b0;
            else if (phase == PHASE_FINISH)
                done <= 1'b1;
            bist_end <= (phase == PHASE_FINISH);
        end
    end

    // Held result words change only during a run, and the TAP reads them only after done
    always @(posedge clk) begin
        if (trigger)
            cycles <= 16'd0;
        else if (bist_mode)
            cycles <= cycles + 16'd1;
        if (phase == PHASE_FINISH) begin
            fail <= bist_fail;
            pass <= ~aborted & ~(|bist_fail);
        end
    end

endmodule
