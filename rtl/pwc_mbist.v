// March C- controller that tests all nine SRAM macros at once.
module pwc_mbist (
    input  wire        clk,
    input  wire        rst,
    input  wire        mbist_start,   // tck domain level
    input  wire        mbist_abort,   // tck domain level
    input  wire        idle,          // no lookup, fill or sweep in flight
    output reg         bist_hold,
    output reg         bist_mode,
    output wire        bist_mode_next,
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
    wire       start_sync;
    wire       abort_sync;
    reg        start_seen;

    pwc_sync #(
        .WIDTH (2)
    ) u_control_sync (
        .clk      (clk),
        .data_in  ({mbist_abort, mbist_start}),
        .data_out ({abort_sync, start_sync})
    );

    // The edge detector runs through reset, so a start level left high never starts a run after a reset.
    always @(posedge clk) begin
        start_seen <= start_sync;
    end

    reg  [2:0] phase;
    wire       trigger = ~rst & (phase == PHASE_IDLE) & start_sync & ~start_seen & ~abort_sync;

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

    // The readies fall two cycles after the hold rises, so idle is read only after that.
    reg  [1:0] wait_count;
    wire       go = (phase == PHASE_WAIT) & (wait_count == 2'd3) & idle & ~abort_sync;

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
                    if (abort_sync)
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
        else if (((phase == PHASE_MARCH) | (phase == PHASE_WAIT)) & abort_sync)
            aborted <= 1'b1;
    end

    // BIST BUS
    wire       march = (phase == PHASE_MARCH) & ~abort_sync;

    assign bist_mode_next = ~rst & (go | (bist_mode & (phase != PHASE_FINISH)));

`ifdef FORMAL
    // The next mode is the mode of the next cycle
    reg f_past_valid = 1'b0;
    reg f_mode_next = 1'b0;
    always @(posedge clk) begin
        f_past_valid <= 1'b1;
        f_mode_next <= bist_mode_next;
    end
    always @(*) begin
        if (f_past_valid)
            assert (bist_mode == f_mode_next);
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
