// Walk slots of the four walkers: stale bits for fills and reduced pointer keys for the replay compare.
module pwc_walks (
    input clk,
    input rst,

    // LOOKUP ACCEPTANCE
    input [3:0] accept_valid,
    input [19:0] accept_walk,

    // RECORD OF THE POINTER USED
    input [3:0] record_valid,
    input [19:0] record_walk,
    input [7:0] record_level,
    input [107:0] record_va,
    input [63:0] record_asid,
    input [63:0] record_vmid,
    input [3:0] record_shared,

    // MAINTENANCE ACCEPTANCE
    input mnt_accept,
    input [1:0] mnt_op,
    input [15:0] mnt_vmid,
    input [15:0] mnt_asid,
    input [47:21] mnt_va,

    // REPLAY
    input replay_all,
    output [127:0] replay,

    // STALE READ FOR FILLS
    input [1:0] stale_walker,
    input [4:0] stale_walk,
    output stale_bit
);

    localparam [1:0] LEVEL_NONE = 2'd3;

    // INVALIDATION KEY FOLD
    wire [3:0] mnt_vmid_fold;
    wire [3:0] mnt_asid_fold;
    wire [3:0] mnt_va_fold0;
    wire [3:0] mnt_va_fold1;
    wire [3:0] mnt_va_fold2;

    pwc_key_fold u_mnt_fold (
        .vmid(mnt_vmid),
        .asid(mnt_asid),
        .va(mnt_va),
        .vmid_fold(mnt_vmid_fold),
        .asid_fold(mnt_asid_fold),
        .va_fold0(mnt_va_fold0),
        .va_fold1(mnt_va_fold1),
        .va_fold2(mnt_va_fold2)
    );

    wire [127:0] stale_all;

    // SLOTS
    genvar w;
    genvar s;
    generate
        for (w = 0; w < 4; w = w + 1) begin : gen_walker
            // Invalidation registers of this walker
            // Each walker registers its own copy at acceptance, so the replay compare reads registers placed beside
            // its slots and pins.
            reg inval_pulse;
            reg by_asid;                               // one-hot kind, high with the pulse only
            reg by_vmid;
            reg by_va;
            reg by_all;
            reg [3:0] inval_vmid_fold;
            reg [3:0] inval_asid_fold;
            reg [3:0] inval_va_fold0;
            reg [3:0] inval_va_fold1;
            reg [3:0] inval_va_fold2;

            // Keep the four equal copies apart, which synthesis would otherwise merge into one.
            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    inval_pulse <= 1'b0;
                    by_asid <= 1'b0;
                    by_vmid <= 1'b0;
                    by_va <= 1'b0;
                    by_all <= 1'b0;
                end else begin
                    inval_pulse <= mnt_accept;
                    by_asid <= mnt_accept & (mnt_op == 2'd0);
                    by_vmid <= mnt_accept & (mnt_op == 2'd1);
                    by_va <= mnt_accept & (mnt_op == 2'd2);
                    by_all <= mnt_accept & (mnt_op == 2'd3);
                end
            end

            // Kept apart as above
            (* keep *)
            always @(posedge clk) begin
                if (mnt_accept) begin
                    inval_vmid_fold <= mnt_vmid_fold;
                    inval_asid_fold <= mnt_asid_fold;
                    inval_va_fold0 <= mnt_va_fold0;
                    inval_va_fold1 <= mnt_va_fold1;
                    inval_va_fold2 <= mnt_va_fold2;
                end
            end

            // Reduced key of this walker's recorded pointer
            wire [1:0] new_level = record_level[2*w +: 2];
            wire new_valid = (new_level != LEVEL_NONE);
            wire [2:0] new_level_select = {new_level == 2'd2, new_level == 2'd1, new_level == 2'd0};
            wire [3:0] new_vmid;
            wire [3:0] new_asid;
            wire [3:0] new_va0;
            wire [3:0] new_va1;
            wire [3:0] new_va2;
            wire [3:0] new_va = (new_level == 2'd0) ? new_va0 : ((new_level == 2'd1) ? new_va1 : new_va2);
            wire new_private = new_valid & ~record_shared[w];

            pwc_key_fold u_record_fold (
                .vmid(record_vmid[16*w +: 16]),
                .asid(record_asid[16*w +: 16]),
                .va(record_va[27*w +: 27]),
                .vmid_fold(new_vmid),
                .asid_fold(new_asid),
                .va_fold0(new_va0),
                .va_fold1(new_va1),
                .va_fold2(new_va2)
            );

            for (s = 0; s < 32; s = s + 1) begin : gen_slot
                localparam [4:0] SLOT = s;

                wire accept = accept_valid[w] & (accept_walk[5*w +: 5] == SLOT);
                wire record = record_valid[w] & (record_walk[5*w +: 5] == SLOT);

                reg stale;
                reg key_valid;                         // a pointer is held
                reg key_private;                       // held and not shared, so an ASID invalidation applies
                reg [2:0] key_level;                   // one-hot, levels 2, 1, 0 from the top
                reg [3:0] key_vmid;
                reg [3:0] key_asid;
                reg [3:0] key_va;

                // Stale bit
                // A lookup accepted in the invalidation's registered cycle keeps its slot fresh.
                always @(posedge clk) begin
                    if (rst) begin
                        stale <= 1'b1;
                    end else if (accept) begin
                        stale <= 1'b0;
                    end else if (inval_pulse) begin
                        stale <= 1'b1;
                    end
                end

                // Key
                // The terms of the compare that depend on the slot alone are decoded here, at record time.
                always @(posedge clk) begin
                    if (rst | accept) begin
                        key_valid <= 1'b0;
                        key_private <= 1'b0;
                    end else if (record) begin
                        key_valid <= new_valid;
                        key_private <= new_private;
                    end
                end

                always @(posedge clk) begin
                    if (record) begin
                        key_level <= new_level_select;
                        key_vmid <= new_vmid;
                        key_asid <= new_asid;
                        key_va <= new_va;
                    end
                end

                // Replay compare
                wire vmid_equal = (key_vmid == inval_vmid_fold);
                wire asid_equal = (key_asid == inval_asid_fold);
                wire [3:0] va_fold = ({4{key_level[0]}} & inval_va_fold0) | ({4{key_level[1]}} & inval_va_fold1) | ({4{key_level[2]}} & inval_va_fold2);
                wire va_equal = (key_va == va_fold);
                wire match = (key_valid & by_all) | (vmid_equal & ((key_valid & by_vmid) | (key_private & by_asid & asid_equal) | (key_valid & by_va & va_equal)));

                assign replay[32*w + s] = match | replay_all;
                assign stale_all[32*w + s] = stale;
            end
        end
    endgenerate

    // STALE READ
    assign stale_bit = stale_all[{stale_walker, stale_walk}];

endmodule
