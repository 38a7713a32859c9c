// Gate-level scan test that loads states through the chains, captures through the bank logic and unloads the result.
`timescale 1ns/1ps
module pwc_scan_capture_tb;

    parameter CHAINS = 12;
    parameter MAX_LENGTH = 1024;
    parameter TIMEOUT_CYCLES = 2000;

    // PLAN
    // One word for each chain position, flops only and counted from scan_in
    // (chain k, flop j at k * MAX_LENGTH + j - 1): bit 0 the inversion from
    // scan_in to the flop's output, bits 1 and 2 the mask and value of the
    // write state, bits 3 and 4 those of the read state. Each chain's line
    // gives its flop count and the inversion from scan_in to scan_out.
    reg [7:0]  plan [0:CHAINS*MAX_LENGTH-1];
    reg [15:0] chain [0:CHAINS-1];
    reg        state [0:CHAINS*MAX_LENGTH-1];
    reg        base [0:CHAINS*MAX_LENGTH-1];
    reg        load [0:CHAINS*MAX_LENGTH-1];
    reg [8*256-1:0] work;

    // CLOCKS
    // core_clk and ahb_clk take one tester clock, as in scan shift. The TAP
    // is not scanned and stays in reset.
    reg clock = 1'b0;
    always #5.0 clock = ~clock;

    reg core_rst_n = 1'b0;
    reg ahb_rst_n = 1'b0;
    reg scan_en = 1'b0;
    reg [11:0] scan_in = 12'd0;
    wire [11:0] scan_out;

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

    // DESIGN
    // The functional inputs stay idle and test_mode is high throughout.
    pwc dut (
        .core_clk(clock),
        .ahb_clk(clock),
        .tck(1'b0),
        .core_rst_n(core_rst_n),
        .ahb_rst_n(ahb_rst_n),
        .trst_n(1'b0),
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
        .tms(1'b1),
        .tdi(1'b0),
        .tdo(tdo),
        .test_mode(1'b1),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // SHIFT
    // Every task starts and ends with the clock low. A shift runs for the
    // longest chain, so each chain unloads its flops' state and loads the
    // next. Each flop holds the value at its D, and its output is the
    // inverse, so a flop whose output sits behind n inversions from scan_in
    // takes the scan_in bit inverted when n is even. scan_out is read with
    // the clock low, when a lockup latch at the end of a chain is open.
    integer longest;
    integer k;
    integer j;
    integer c;
    reg     observed [0:CHAINS*MAX_LENGTH-1];

    task shift;
        integer length;
        integer position;
        begin
            scan_en = 1'b1;
            for (c = 0; c < longest; c = c + 1) begin
                for (k = 0; k < CHAINS; k = k + 1) begin
                    length = chain[k][14:0];
                    position = longest - c;
                    if (c < length)
                        observed[k*MAX_LENGTH + length - c - 1] = scan_out[k];
                    if (position <= length)
                        scan_in[k] = load[k*MAX_LENGTH + position - 1] ^ plan[k*MAX_LENGTH + position - 1][0] ^ 1'b1;
                    else
                        scan_in[k] = 1'b0;
                end
                @(posedge clock);
                @(negedge clock);
            end
            for (k = 0; k < CHAINS; k = k + 1)
                for (j = 0; j < chain[k][14:0]; j = j + 1)
                    state[k*MAX_LENGTH + j] = observed[k*MAX_LENGTH + j] ^ plan[k*MAX_LENGTH + j][0] ^ chain[k][15] ^ 1'b1;
        end
    endtask

    // Capture edges with scan_en low
    task capture;
        input integer edges;
        begin
            scan_en = 1'b0;
            repeat (edges) begin
                @(posedge clock);
                @(negedge clock);
            end
            scan_en = 1'b1;
        end
    endtask

    // The next load: the base state with the plan's bits for one state. An
    // unknown bit of the base state, such as a register loaded from a macro
    // that was not read, is loaded as 0.
    task plan_load;
        input integer mask_bit;
        integer i;
        begin
            for (i = 0; i < CHAINS*MAX_LENGTH; i = i + 1)
                load[i] = plan[i][mask_bit] ? plan[i][mask_bit + 1] : (base[i] === 1'b1);
        end
    endtask

    // Unloaded states go to one file, a flop a line: stage, chain, flop, value
    integer states;

    task dump;
        input integer stage;
        begin
            for (k = 0; k < CHAINS; k = k + 1)
                for (j = 0; j < chain[k][14:0]; j = j + 1)
                    $fdisplay(states, "%0d %0d %0d %b", stage, k, j + 1, state[k*MAX_LENGTH + j]);
        end
    endtask

    // SEQUENCE
    // Reset and init, unload the base state, load the write state and capture
    // once, then load the read state twice, capturing it with two and with
    // three edges, and unload each result.
    integer cycle;
    integer i;

    initial begin
        if (!$value$plusargs("work=%s", work)) begin
            $display("FAIL no +work folder");
            $finish;
        end
        $readmemh({work, "/plan.hex"}, plan);
        $readmemh({work, "/chains.hex"}, chain);
        states = $fopen({work, "/states.txt"}, "w");
        longest = 0;
        for (k = 0; k < CHAINS; k = k + 1)
            if (chain[k][14:0] > longest)
                longest = chain[k][14:0];
        for (i = 0; i < CHAINS*MAX_LENGTH; i = i + 1)
            load[i] = 1'b0;

        repeat (4) @(posedge clock);
        @(negedge clock);
        core_rst_n = 1'b1;
        ahb_rst_n = 1'b1;
        cycle = 0;
        while (req_ready !== 4'b1111 && cycle < TIMEOUT_CYCLES) begin
            @(negedge clock);
            cycle = cycle + 1;
        end
        repeat (20) @(negedge clock);
        if (req_ready === 4'b1111)
            $display("PASS readies high after the init, %0d cycles after the resets", cycle);
        else
            $display("FAIL readies high after the init (req %b after %0d cycles)", req_ready, cycle);

        shift;
        for (i = 0; i < CHAINS*MAX_LENGTH; i = i + 1)
            base[i] = state[i];
        dump(0);

        plan_load(1);
        shift;
        capture(1);
        plan_load(3);
        shift;
        dump(1);
        capture(2);
        shift;
        dump(2);
        capture(3);
        for (i = 0; i < CHAINS*MAX_LENGTH; i = i + 1)
            load[i] = 1'b0;
        shift;
        dump(3);
        $fclose(states);
        $display("DONE %0d shift cycles a load", longest);
        $finish;
    end

endmodule
