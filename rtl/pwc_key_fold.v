// Four-bit XOR folds of an identifier pair and of a VA region at each level, for the reduced walk-slot keys.
module pwc_key_fold (
    input [15:0] vmid,
    input [15:0] asid,
    input [47:21] va,
    output [3:0] vmid_fold,
    output [3:0] asid_fold,
    output [3:0] va_fold0,                     // region bits of level 0
    output [3:0] va_fold1,                     // level 1
    output [3:0] va_fold2                      // level 2
);

    // Equal values give equal folds, so a compare of folds can add replays but never lose one.
    assign vmid_fold = vmid[3:0] ^ vmid[7:4] ^ vmid[11:8] ^ vmid[15:12];
    assign asid_fold = asid[3:0] ^ asid[7:4] ^ asid[11:8] ^ asid[15:12];

    // Only the VA bits above the level's granule take part, as in the entry's tag
    wire [47:20] level0 = {va[47:39], 19'b0};
    wire [47:20] level1 = {va[47:30], 10'b0};
    wire [47:20] level2 = {va, 1'b0};

    assign va_fold0 = level0[23:20] ^ level0[27:24] ^ level0[31:28] ^ level0[35:32] ^ level0[39:36] ^ level0[43:40] ^ level0[47:44];
    assign va_fold1 = level1[23:20] ^ level1[27:24] ^ level1[31:28] ^ level1[35:32] ^ level1[39:36] ^ level1[43:40] ^ level1[47:44];
    assign va_fold2 = level2[23:20] ^ level2[27:24] ^ level2[31:28] ^ level2[35:32] ^ level2[39:36] ^ level2[43:40] ^ level2[47:44];

endmodule
