// IEEE 1149.1 TAP controller with the IDCODE, BYPASS and MBIST registers.
module pwc_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output reg         mbist_abort,
    output reg         mbist_run,      // a start that rose with abort clear
    input  wire        mbist_running,  // core domain
    input  wire        mbist_done,     // core domain
    input  wire        mbist_pass,     // core domain, held
    input  wire [8:0]  mbist_fail,     // core domain, held
    input  wire [15:0] mbist_cycles    // core domain, held
);

    // TAP STATES
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE = 4'hC;
    localparam [3:0] SELECT_DR_SCAN = 4'h7;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] SELECT_IR_SCAN = 4'h4;
    localparam [3:0] CAPTURE_IR = 4'hE;
    localparam [3:0] SHIFT_IR = 4'hA;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] PAUSE_IR = 4'hB;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] UPDATE_IR = 4'hD;

    // INSTRUCTIONS
    localparam [3:0] IDCODE = 4'h1;
    localparam [3:0] MBIST_CTRL = 4'h8;
    localparam [3:0] MBIST_STATUS = 4'h9;

    localparam [31:0] ID_VALUE = 32'h0B5C_1001;

    // STATE MACHINE
    reg  [3:0] state;
    reg  [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // INSTRUCTION REGISTER
    reg  [3:0] ir_shift;
    reg  [3:0] instruction;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0001;
            instruction <= IDCODE;
        end else begin
            if (state == CAPTURE_IR)
                ir_shift <= 4'b0001;
            else if (state == SHIFT_IR)
                ir_shift <= {tdi, ir_shift[3:1]};
            if (state == TEST_LOGIC_RESET)
                instruction <= IDCODE;
            else if (state == UPDATE_IR)
                instruction <= ir_shift;
        end
    end

    // MBIST RESULTS
    // Done crosses through the synchronizer, and the held result words are copied only at its rising edge.
    wire       running_sync;
    wire       done_sync;
    reg        done_seen;
    reg        result_pass;
    reg [8:0]  result_fail;
    reg [15:0] result_cycles;

    pwc_sync #(
        .WIDTH (2)
    ) u_status_sync (
        .clk      (tck),
        .data_in  ({mbist_running, mbist_done}),
        .data_out ({running_sync, done_sync})
    );

    // Held in Test-Logic-Reset, so that the release of trst_n changes no register here. Done_seen may still fall
    // there, so that a run whose done falls after the TAP has entered Test-Logic-Reset is copied at its end.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_seen <= 1'b0;
            result_pass <= 1'b0;
            result_fail <= 9'd0;
            result_cycles <= 16'd0;
        end else if (state != TEST_LOGIC_RESET) begin
            done_seen <= done_sync;
            if (done_sync & ~done_seen) begin
                result_pass <= mbist_pass;
                result_fail <= mbist_fail;
                result_cycles <= mbist_cycles;
            end
        end else begin
            done_seen <= done_seen & done_sync;
        end
    end

    reg        mbist_start;  // as written, read back by MBIST_CTRL

    // DATA REGISTERS
    // One shift register serves every instruction, with tdi entering at the length of the selected register.
    reg [31:0] dr_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE: dr_shift <= ID_VALUE;
                MBIST_CTRL: dr_shift <= {30'd0, mbist_abort, mbist_start};
                MBIST_STATUS: dr_shift <= {4'd0, result_cycles, running_sync, done_seen, result_pass, result_fail};
                default: dr_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
                MBIST_CTRL: dr_shift <= {30'd0, tdi, dr_shift[1]};
                MBIST_STATUS: dr_shift <= {4'd0, tdi, dr_shift[27:1]};
                default: dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // MBIST CONTROL
    // Whether a start counts is decided here, where start and abort change together. The core takes the run level
    // and the abort level through separate synchronizer bits, which may arrive a cycle or two apart.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_start <= 1'b0;
            mbist_abort <= 1'b0;
            mbist_run <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            mbist_start <= 1'b0;
            mbist_abort <= 1'b0;
            mbist_run <= 1'b0;
        end else if ((state == UPDATE_DR) & (instruction == MBIST_CTRL)) begin
            mbist_start <= dr_shift[0];
            mbist_abort <= dr_shift[1];
            mbist_run <= dr_shift[0] & (mbist_run | (~mbist_start & ~dr_shift[1]));
        end
    end

    // TEST DATA OUT
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo <= 1'b0;
        else if (state == SHIFT_IR)
            tdo <= ir_shift[0];
        else if (state == SHIFT_DR)
            tdo <= dr_shift[0];
        else
            tdo <= 1'b0;
    end

`ifdef FORMAL
    reg f_past_valid = 1'b0;
    reg f_first = 1'b1;
    reg f_from_reset = 1'b1;  // in Test-Logic-Reset since trst_n

    always @(posedge tck) begin
        f_past_valid <= 1'b1;
        f_first <= 1'b0;
    end

    always @(*) begin
        if (f_first)
            assume (!trst_n);
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            f_from_reset <= 1'b1;
        else if (state != TEST_LOGIC_RESET)
            f_from_reset <= 1'b0;
    end

    // Until the state leaves Test-Logic-Reset every other register keeps its reset value
    always @(*) begin
        if (f_from_reset & (state == TEST_LOGIC_RESET)) begin
            assert (ir_shift == 4'b0001);
            assert (instruction == IDCODE);
            assert (dr_shift == 32'd0);
            assert ({mbist_start, mbist_abort, mbist_run} == 3'b000);
            assert ({done_seen, result_pass, result_fail, result_cycles} == 27'd0);
            assert (tdo == 1'b0);
        end
    end

    // Once done has been seen low, done_seen stays low until the copy at the next rise outside Test-Logic-Reset
    reg f_done_low = 1'b0;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            f_done_low <= 1'b0;
        else if ((state != TEST_LOGIC_RESET) & done_sync & ~done_seen)
            f_done_low <= 1'b0;
        else if (~done_sync)
            f_done_low <= 1'b1;
    end

    always @(*) begin
        if (f_done_low)
            assert (~done_seen);
    end

    // and that rise copies the result
    reg        f_copied;
    reg [25:0] f_result;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            f_copied <= 1'b0;
        else
            f_copied <= (state != TEST_LOGIC_RESET) & done_sync & ~done_seen;
    end

    always @(posedge tck)
        f_result <= {mbist_pass, mbist_fail, mbist_cycles};

    always @(*) begin
        if (f_copied)
            assert ({result_pass, result_fail, result_cycles} == f_result);
    end

    // The run level rises only on an update that writes start 1 over start 0 with abort 0
    always @(*) begin
        if (mbist_run)
            assert (mbist_start);
    end

    always @(posedge tck) begin
        if (f_past_valid & $past(trst_n) & trst_n & mbist_run & ~$past(mbist_run)) begin
            assert ($past(state) == UPDATE_DR);
            assert ($past(instruction) == MBIST_CTRL);
            assert ($past(dr_shift[1:0]) == 2'b01);
            assert (~$past(mbist_start));
        end
    end
`endif

endmodule
