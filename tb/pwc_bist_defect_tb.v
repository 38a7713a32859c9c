// Gate-level MBIST runs through the TAP, as the BIST note gives them, on macros that carry defects.
`timescale 1ns/1ps
module pwc_bist_defect_tb;

    parameter TIMEOUT_CYCLES = 2000;
    parameter WAIT_TCK = 310;

    // CLOCKS
    reg core_clk = 1'b0;
    reg ahb_clk = 1'b0;
    reg tck = 1'b0;

    always #0.588 core_clk = ~core_clk;
    always #1.0 ahb_clk = ~ahb_clk;
    always #10.0 tck = ~tck;

    // RESETS AND TAP INPUTS
    reg core_rst_n = 1'b0;
    reg ahb_rst_n = 1'b0;
    reg trst_n = 1'b0;
    reg tms = 1'b1;
    reg tdi = 1'b0;

    // OUTPUTS
    wire [3:0] req_ready;
    wire [3:0] rsp_valid;
    wire [3:0] rsp_hit;
    wire [31:0] replay [0:3];
    wire [4:0] rsp_walk [0:3];
    wire [1:0] rsp_level [0:3];
    wire [47:12] rsp_ptr [0:3];
    wire [4:0] rsp_attr [0:3];
    wire fill_ready;
    wire mnt_ready;
    wire mnt_done;
    wire ahb_hreadyout;
    wire ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire tdo;
    wire [11:0] scan_out;

    // DESIGN
    // The functional inputs stay idle.
    pwc dut (
        .core_clk(core_clk),
        .ahb_clk(ahb_clk),
        .tck(tck),
        .core_rst_n(core_rst_n),
        .ahb_rst_n(ahb_rst_n),
        .trst_n(trst_n),
        .wlk0_req_valid(1'b0),
        .wlk0_req_ready(req_ready[0]),
        .wlk0_req_va(27'd0),
        .wlk0_req_level(2'd0),
        .wlk0_req_asid(16'd0),
        .wlk0_req_vmid(16'd0),
        .wlk0_req_walk(5'd0),
        .wlk0_rsp_valid(rsp_valid[0]),
        .wlk0_rsp_walk(rsp_walk[0]),
        .wlk0_rsp_hit(rsp_hit[0]),
        .wlk0_rsp_level(rsp_level[0]),
        .wlk0_rsp_ptr(rsp_ptr[0]),
        .wlk0_rsp_attr(rsp_attr[0]),
        .wlk0_replay(replay[0]),
        .wlk1_req_valid(1'b0),
        .wlk1_req_ready(req_ready[1]),
        .wlk1_req_va(27'd0),
        .wlk1_req_level(2'd0),
        .wlk1_req_asid(16'd0),
        .wlk1_req_vmid(16'd0),
        .wlk1_req_walk(5'd0),
        .wlk1_rsp_valid(rsp_valid[1]),
        .wlk1_rsp_walk(rsp_walk[1]),
        .wlk1_rsp_hit(rsp_hit[1]),
        .wlk1_rsp_level(rsp_level[1]),
        .wlk1_rsp_ptr(rsp_ptr[1]),
        .wlk1_rsp_attr(rsp_attr[1]),
        .wlk1_replay(replay[1]),
        .wlk2_req_valid(1'b0),
        .wlk2_req_ready(req_ready[2]),
        .wlk2_req_va(27'd0),
        .wlk2_req_level(2'd0),
        .wlk2_req_asid(16'd0),
        .wlk2_req_vmid(16'd0),
        .wlk2_req_walk(5'd0),
        .wlk2_rsp_valid(rsp_valid[2]),
        .wlk2_rsp_walk(rsp_walk[2]),
        .wlk2_rsp_hit(rsp_hit[2]),
        .wlk2_rsp_level(rsp_level[2]),
        .wlk2_rsp_ptr(rsp_ptr[2]),
        .wlk2_rsp_attr(rsp_attr[2]),
        .wlk2_replay(replay[2]),
        .wlk3_req_valid(1'b0),
        .wlk3_req_ready(req_ready[3]),
        .wlk3_req_va(27'd0),
        .wlk3_req_level(2'd0),
        .wlk3_req_asid(16'd0),
        .wlk3_req_vmid(16'd0),
        .wlk3_req_walk(5'd0),
        .wlk3_rsp_valid(rsp_valid[3]),
        .wlk3_rsp_walk(rsp_walk[3]),
        .wlk3_rsp_hit(rsp_hit[3]),
        .wlk3_rsp_level(rsp_level[3]),
        .wlk3_rsp_ptr(rsp_ptr[3]),
        .wlk3_rsp_attr(rsp_attr[3]),
        .wlk3_replay(replay[3]),
        .fill_valid(1'b0),
        .fill_ready(fill_ready),
        .fill_data(128'd0),
        .fill_walker(2'd0),
        .fill_walk(5'd0),
        .mnt_valid(1'b0),
        .mnt_ready(mnt_ready),
        .mnt_op(2'd0),
        .mnt_vmid(16'd0),
        .mnt_asid(16'd0),
        .mnt_va(27'd0),
        .mnt_done(mnt_done),
        .ahb_hsel(1'b0),
        .ahb_hwrite(1'b0),
        .ahb_hready(1'b1),
        .ahb_haddr(12'd0),
        .ahb_htrans(2'd0),
        .ahb_hsize(3'd2),
        .ahb_hwdata(32'd0),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(12'd0),
        .scan_out(scan_out)
    );

    // TAP
    // One TCK cycle a step: TMS and TDI change on the falling edge, and TDO
    // is sampled on the rising edge.
    reg [63:0] sampled;

    task send;
        input integer length;
        input [63:0] mode_bits;
        input [63:0] data_bits;
        integer k;
        begin
            sampled = 64'd0;
            for (k = 0; k < length; k = k + 1) begin
                @(negedge tck);
                tms = mode_bits[k];
                tdi = data_bits[k];
                @(posedge tck);
                sampled[k] = tdo;
            end
        end
    endtask

    task idle;
        input integer length;
        integer k;
        begin
            for (k = 0; k < length; k = k + 1)
                send(1, 64'd0, 64'd0);
        end
    endtask

    // Steps of the note, first TCK cycle in bit 0
    localparam [9:0] IR_TMS = 10'b01_1000_0011;
    localparam [9:0] IR_CTRL_TDI = 10'b00_1000_0000;
    localparam [9:0] IR_STATUS_TDI = 10'b00_1001_0000;
    localparam [6:0] CTRL_TMS = 7'b011_0001;
    localparam [6:0] START_TDI = 7'b000_1000;
    localparam [6:0] STOP_TDI = 7'b000_0000;
    localparam [32:0] STATUS_TMS = 33'b011 << 30 | 33'b001;

    // EXPECTED FAIL BITS
    // +expect_macro is each (run n fails macro (n - 1) mod 9), none, or one
    // fail bit index.
    reg [8*8-1:0] expect_text;
    integer runs;

    function [8:0] expected_fail;
        input integer run;
        begin
            if (expect_text == "each")
                expected_fail = 9'd1 << ((run - 1) % 9);
            else if (expect_text == "none")
                expected_fail = 9'd0;
            else
                expected_fail = 9'd1 << (expect_text[7:0] - "0");
        end
    endfunction

    // SEQUENCE
    integer cycle;
    integer run;
    integer failed;
    reg [27:0] status;
    reg [27:0] wanted;

    initial begin
        failed = 0;
        if (!$value$plusargs("runs=%d", runs))
            runs = 1;
        expect_text = "none";
        if (!$value$plusargs("expect_macro=%s", expect_text))
            expect_text = "none";
        fork
            begin
                repeat (4) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge ahb_clk);
                @(negedge ahb_clk);
                ahb_rst_n = 1'b1;
            end
            begin
                #10.0;
                trst_n = 1'b1;
            end
        join

        // Init after reset
        cycle = 0;
        while (req_ready !== 4'b1111 && cycle < TIMEOUT_CYCLES) begin
            @(negedge core_clk);
            cycle = cycle + 1;
        end
        if (req_ready === 4'b1111)
            $display("PASS readies high after the init, %0d core cycles after the resets", cycle);
        else begin
            $display("FAIL readies high after the init (req %b after %0d core cycles)", req_ready, cycle);
            failed = failed + 1;
        end

        // Step 2, then steps 3 to 9 for each run
        send(1, 64'd0, 64'd0);
        for (run = 1; run <= runs; run = run + 1) begin
            send(10, IR_TMS, IR_CTRL_TDI);
            send(7, CTRL_TMS, START_TDI);
            send(10, IR_TMS, IR_STATUS_TDI);
            idle(WAIT_TCK);
            send(33, STATUS_TMS, 64'd0);
            status = sampled[30:3];
            send(10, IR_TMS, IR_CTRL_TDI);
            send(7, CTRL_TMS, STOP_TDI);
            wanted = {16'd5123, 2'b01, expected_fail(run) == 9'd0, expected_fail(run)};
            if (status === wanted)
                $display("PASS run %0d MBIST_STATUS %h", run, status);
            else begin
                $display("FAIL run %0d MBIST_STATUS %h, %h expected", run, status, wanted);
                failed = failed + 1;
            end
        end
        $display("BENCH %0s", failed ? "FAILED" : "PASSED");
        $finish;
    end

endmodule
