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

    // INVALIDATION
    input inval_pulse,
    input [3:0] inval_kind,                    // one-hot op, high in the pulse cycle only
    input [3:0] inval_vmid_fold,
    input [3:0] inval_asid_fold,
    input [11:0] inval_va_fold,                // levels 2, 1, 0 from the top
    input replay_all,
    output [127:0] replay,

    // STALE READ FOR FILLS
    input [1:0] stale_walker,
    input [4:0] stale_walk,
    output stale_bit
);

    localparam [1:0] LEVEL_NONE = 2'd3;

    // INVALIDATION KEY
    // The folds of the invalidation are registered at acceptance, which keeps the replay outputs a compare and an OR
    // away from their registers.
    wire by_asid = inval_kind[0];
    wire by_vmid = inval_kind[1];
    wire by_va = inval_kind[2];
    wire by_all = inval_kind[3];

    wire [127:0] stale_all;

    // SLOTS
    genvar w;
    genvar s;
    generate
        for (w = 0; w < 4; w = w + 1) begin : gen_walker
            // Reduced key of this walker's recorded pointer
            wire [1:0] new_level = record_level[2*w +: 2];
            wire [3:0] new_vmid;
            wire [3:0] new_asid;
            wire [3:0] new_va0;
            wire [3:0] new_va1;
            wire [3:0] new_va2;
            wire [3:0] new_va = (new_level == 2'd0) ? new_va0 : ((new_level == 2'd1) ? new_va1 : new_va2);
            wire new_shared = record_shared[w];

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
                reg [1:0] key_level;                   // LEVEL_NONE when no pointer is held
                reg [3:0] key_vmid;
                reg [3:0] key_asid;
                reg [3:0] key_va;
                reg key_shared;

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
                always @(posedge clk) begin
                    if (rst | accept) begin
                        key_level <= LEVEL_NONE;
                    end else if (record) begin
                        key_level <= new_level;
                    end
                end

                always @(posedge clk) begin
                    if (record) begin
                        key_vmid <= new_vmid;
                        key_asid <= new_asid;
                        key_va <= new_va;
                        key_shared <= new_shared;
                    end
                end

                // Replay compare
                wire key_valid = (key_level != LEVEL_NONE);
                wire vmid_equal = (key_vmid == inval_vmid_fold);
                wire asid_equal = (key_asid == inval_asid_fold);
                wire [3:0] va_fold = (key_level == 2'd0) ? inval_va_fold[3:0] : ((key_level == 2'd1) ? inval_va_fold[7:4] : inval_va_fold[11:8]);
                wire va_equal = (key_va == va_fold);
                wire match = key_valid & (by_all | (vmid_equal & (by_vmid | (by_asid & ~key_shared & asid_equal) | (by_va & va_equal))));

                assign replay[32*w + s] = match | replay_all;
                assign stale_all[32*w + s] = stale;
            end
        end
    endgenerate

    // STALE READ
    assign stale_bit = stale_all[{stale_walker, stale_walk}];

endmodule
