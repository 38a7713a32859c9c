// One walker's lookup port: request queue with bank hash, pipeline to the response, and the kill rule.
module pwc_port #(
    parameter PORT = 0
) (
    input clk,
    input rst,
    input hold,
    input open,

    // REQUEST
    input req_valid,
    input [47:21] req_va,
    input [1:0] req_level,
    input [15:0] req_asid,
    input [15:0] req_vmid,
    input [4:0] req_walk,
    output reg req_ready,
    output accept_valid,
    output [4:0] accept_walk,

    // HEAD TO SCHEDULER
    output head_valid,
    output [7:0] head_request,                 // per bank, a head that needs it
    output [5:0] head_row,
    output head_needs_bank,
    output [60:0] head_key,                    // {level, va[47:21], asid, vmid}
    input grant,

    // UPPER ARRAY
    output upper_search_valid,
    input upper_hit,
    input [47:12] upper_ptr,
    input [4:0] upper_attr,
    input upper_shared,

    // BANK RESULTS
    input [7:0] bank_result_valid,
    input [15:0] bank_result_port,
    input [7:0] bank_result_hit,
    input [287:0] bank_result_ptr,
    input [39:0] bank_result_attr,
    input [7:0] bank_result_shared,

    input inval_pulse,

    // RESPONSE
    output reg rsp_valid,
    output reg [4:0] rsp_walk,
    output rsp_hit,
    output reg [1:0] rsp_level,
    output reg [47:12] rsp_ptr,
    output reg [4:0] rsp_attr,

    // RECORD TO WALK SLOTS
    output record_valid,
    output [4:0] record_walk,
    output [1:0] record_level,
    output [47:21] record_va,
    output [15:0] record_asid,
    output [15:0] record_vmid,
    output record_shared,

    output busy                                // a lookup is queued or in flight
);

    // HASH
    wire [1:0] level = (req_level == 2'd3) ? 2'd2 : req_level;
    wire [8:0] hash;
    wire needs_bank = (level != 2'd0);

    pwc_bank_hash u_hash (
        .level2(req_level[1]),
        .va(req_va),
        .bank(hash[2:0]),
        .row(hash[8:3])
    );

    // QUEUE
    // Entry A is the head and the request register. Entry B fills only while A waits, and the registered ready is
    // low whenever B is full, so an accepted request always finds room.
    reg a_valid;
    reg a_kill;
    reg a_needs_bank;
    reg [4:0] a_walk;
    reg [1:0] a_level;
    reg [47:21] a_va;
    reg [15:0] a_asid;
    reg [15:0] a_vmid;
    reg [8:0] a_hash;
    reg [7:0] a_request;                       // a_valid & a_needs_bank, one-hot in a_hash[2:0]

    reg b_valid;
    reg b_kill;
    reg b_needs_bank;
    reg [4:0] b_walk;
    reg [1:0] b_level;
    reg [47:21] b_va;
    reg [15:0] b_asid;
    reg [15:0] b_vmid;
    reg [8:0] b_hash;

    wire accept = req_valid & req_ready;
    wire pop = a_valid & grant;
    wire a_free = ~a_valid | pop;
    wire b_valid_next = a_free ? 1'b0 : (b_valid | accept);

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
            a_kill <= 1'b0;
            a_needs_bank <= 1'b0;
            a_request <= 8'd0;
            b_valid <= 1'b0;
            b_kill <= 1'b0;
            b_needs_bank <= 1'b0;
        end else begin
            if (a_free & b_valid) begin
                a_valid <= 1'b1;
                a_kill <= b_kill | inval_pulse;
                a_needs_bank <= b_needs_bank & ~inval_pulse;
                a_request <= {8{b_needs_bank & ~inval_pulse}} & (8'd1 << b_hash[2:0]);
            end else if (a_free) begin
                a_valid <= accept;
                a_kill <= 1'b0;
                a_needs_bank <= needs_bank;
                a_request <= {8{accept & needs_bank}} & (8'd1 << hash[2:0]);
            end else begin
                a_kill <= a_kill | inval_pulse;
                a_needs_bank <= a_needs_bank & ~inval_pulse;
                a_request <= a_request & {8{~inval_pulse}};
            end

            b_valid <= b_valid_next;
            if (b_valid) begin
                b_kill <= b_kill | inval_pulse;
                b_needs_bank <= b_needs_bank & ~inval_pulse;
            end else begin
                b_kill <= 1'b0;
                b_needs_bank <= needs_bank;
            end
        end
    end

    always @(posedge clk) begin
        if (a_free & b_valid) begin
            a_walk <= b_walk;
            a_level <= b_level;
            a_va <= b_va;
            a_asid <= b_asid;
            a_vmid <= b_vmid;
            a_hash <= b_hash;
        end else if (a_free) begin
            a_walk <= req_walk;
            a_level <= level;
            a_va <= req_va;
            a_asid <= req_asid;
            a_vmid <= req_vmid;
            a_hash <= hash;
        end
    end

    always @(posedge clk) begin
        if (~b_valid) begin
            b_walk <= req_walk;
            b_level <= level;
            b_va <= req_va;
            b_asid <= req_asid;
            b_vmid <= req_vmid;
            b_hash <= hash;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= open & ~hold & ~b_valid_next;
        end
    end

    assign accept_valid = accept;
    assign accept_walk = req_walk;

    // The scheduler reads the head's bank as a registered one-hot request, not as a compare of a_hash.
    assign head_valid = a_valid;
    assign head_request = a_request;
    assign head_row = a_hash[8:3];
    assign head_needs_bank = a_needs_bank;
    assign head_key = {a_level, a_va, a_asid, a_vmid};
    assign upper_search_valid = pop;

    // STAGE C2
    reg c2_valid;
    reg c2_kill;
    reg [4:0] c2_walk;
    reg [1:0] c2_level;
    reg [47:21] c2_va;
    reg [15:0] c2_asid;
    reg [15:0] c2_vmid;

    always @(posedge clk) begin
        if (rst) begin
            c2_valid <= 1'b0;
            c2_kill <= 1'b0;
        end else begin
            c2_valid <= pop;
            c2_kill <= a_kill | inval_pulse;
        end
    end

    always @(posedge clk) begin
        c2_walk <= a_walk;
        c2_level <= a_level;
        c2_va <= a_va;
        c2_asid <= a_asid;
        c2_vmid <= a_vmid;
    end

    // STAGE C3
    reg c3_valid;
    reg c3_kill;
    reg [4:0] c3_walk;
    reg [1:0] c3_level;
    reg [47:21] c3_va;
    reg [15:0] c3_asid;
    reg [15:0] c3_vmid;
    reg c3_upper_hit;
    reg [47:12] c3_upper_ptr;
    reg [4:0] c3_upper_attr;
    reg c3_upper_shared;

    always @(posedge clk) begin
        if (rst) begin
            c3_valid <= 1'b0;
            c3_kill <= 1'b0;
        end else begin
            c3_valid <= c2_valid;
            c3_kill <= c2_kill | inval_pulse;
        end
    end

    always @(posedge clk) begin
        c3_walk <= c2_walk;
        c3_level <= c2_level;
        c3_va <= c2_va;
        c3_asid <= c2_asid;
        c3_vmid <= c2_vmid;
        c3_upper_hit <= upper_hit;
        c3_upper_ptr <= upper_ptr;
        c3_upper_attr <= upper_attr;
        c3_upper_shared <= upper_shared;
    end

    // STAGE C4
    // At most one bank answers this port in a cycle, so the bank results are merged by AND-OR.
    reg [7:0] bank_select;
    reg bank_hit;
    reg [47:12] bank_ptr;
    reg [4:0] bank_attr;
    reg bank_shared;
    integer b;

    always @* begin
        bank_hit = 1'b0;
        bank_ptr = 36'b0;
        bank_attr = 5'b0;
        bank_shared = 1'b0;
        for (b = 0; b < 8; b = b + 1) begin
            bank_select[b] = bank_result_valid[b] & (bank_result_port[2*b +: 2] == PORT);
            bank_hit = bank_hit | (bank_select[b] & bank_result_hit[b]);
            bank_ptr = bank_ptr | ({36{bank_select[b]}} & bank_result_ptr[36*b +: 36]);
            bank_attr = bank_attr | ({5{bank_select[b]}} & bank_result_attr[5*b +: 5]);
            bank_shared = bank_shared | (bank_select[b] & bank_result_shared[b]);
        end
    end

    reg c4_valid;
    reg c4_kill;
    reg [4:0] c4_walk;
    reg [1:0] c4_level;
    reg [47:21] c4_va;
    reg [15:0] c4_asid;
    reg [15:0] c4_vmid;
    reg c4_upper_hit;
    reg [47:12] c4_upper_ptr;
    reg [4:0] c4_upper_attr;
    reg c4_upper_shared;
    reg c4_bank_hit;
    reg [47:12] c4_bank_ptr;
    reg [4:0] c4_bank_attr;
    reg c4_bank_shared;

    always @(posedge clk) begin
        if (rst) begin
            c4_valid <= 1'b0;
            c4_kill <= 1'b0;
        end else begin
            c4_valid <= c3_valid;
            c4_kill <= c3_kill | inval_pulse;
        end
    end

    always @(posedge clk) begin
        c4_walk <= c3_walk;
        c4_level <= c3_level;
        c4_va <= c3_va;
        c4_asid <= c3_asid;
        c4_vmid <= c3_vmid;
        c4_upper_hit <= c3_upper_hit;
        c4_upper_ptr <= c3_upper_ptr;
        c4_upper_attr <= c3_upper_attr;
        c4_upper_shared <= c3_upper_shared;
        c4_bank_hit <= bank_hit;
        c4_bank_ptr <= bank_ptr;
        c4_bank_attr <= bank_attr;
        c4_bank_shared <= bank_shared;
    end

    // DEEPEST HIT
    // A bank result exists only for a level-1 or level-2 lookup, so a bank hit is the deeper one.
    wire hit = c4_valid & ~c4_kill & ~inval_pulse & (c4_bank_hit | c4_upper_hit);
    wire [1:0] hit_level = c4_bank_hit ? c4_level : 2'd0;

    // RESPONSE REGISTER
    reg rsp_hit_q;

    always @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
            rsp_hit_q <= 1'b0;
        end else begin
            rsp_valid <= c4_valid;
            rsp_hit_q <= hit;
        end
    end

    always @(posedge clk) begin
        rsp_walk <= c4_walk;
        rsp_level <= hit_level;
        rsp_ptr <= c4_bank_hit ? c4_bank_ptr : c4_upper_ptr;
        rsp_attr <= c4_bank_hit ? c4_bank_attr : c4_upper_attr;
    end

    // The response delivered in the cycle after an invalidation is accepted left the pipeline before the kill.
    assign rsp_hit = rsp_hit_q & ~inval_pulse;

    // RECORD
    assign record_valid = hit;
    assign record_walk = c4_walk;
    assign record_level = hit_level;
    assign record_va = c4_va;
    assign record_asid = c4_asid;
    assign record_vmid = c4_vmid;
    assign record_shared = c4_bank_hit ? c4_bank_shared : c4_upper_shared;

    // DRAIN STATUS
    assign busy = a_valid | b_valid | c2_valid | c3_valid | c4_valid;

`ifdef FORMAL
    // One-hot request against the head's registers
    reg f_reset_seen = 1'b0;
    always @(posedge clk) begin
        f_reset_seen <= f_reset_seen | rst;
    end
    always @(*) begin
        if (f_reset_seen)
            assert (a_request == ({8{a_valid & a_needs_bank}} & (8'd1 << a_hash[2:0])));
    end
`endif

endmodule
