// One bank of level-1 and level-2 pointers: a two-way SRAM row with lookup compare, fill merge and sweep clear.
module pwc_bank (
    input clk,
    input rst,
    input scan_en,

    // LOOKUP
    input lookup_valid,
    input [1:0] lookup_port,
    input [5:0] lookup_row,
    input [60:0] lookup_key,                   // {level, va[47:21], asid, vmid}
    output reg result_valid,
    output reg [1:0] result_port,
    output reg result_hit,
    output reg [47:12] result_ptr,
    output reg [4:0] result_attr,
    output reg result_shared,
    output reg parity_error,

    // FILL
    input fill_load,
    input [5:0] fill_row,
    input [127:0] fill_entry,
    output fill_busy,
    output fill_idle,
    input fill_drop,
    output reg reserved,

    // SWEEP
    input sweep_read,
    input sweep_init,
    input [5:0] sweep_row,
    input [1:0] inval_op,
    input [15:0] inval_vmid,
    input [15:0] inval_asid,
    input [47:21] inval_va,

    // BIST
    input bist_mode,
    input bist_mode_next,
    input bist_clear,
    input bist_read,
    input bist_write,
    input [7:0] bist_addr,
    input bist_data,
    input bist_checker,
    output bist_fail
);

    wire [255:0] rdata;
    wire [127:0] way0 = rdata[127:0];
    wire [127:0] way1 = rdata[255:128];

    // TAG REGISTER
    reg tag_valid;
    reg [1:0] tag_port;
    reg [5:0] tag_row;
    reg [1:0] tag_level;
    reg [47:21] tag_va;
    reg [15:0] tag_asid;
    reg [15:0] tag_vmid;

    always @(posedge clk) begin
        if (rst) begin
            tag_valid <= 1'b0;
        end else begin
            tag_valid <= lookup_valid;
        end
    end

    always @(posedge clk) begin
        tag_port <= lookup_port;
        tag_row <= lookup_row;
        tag_level <= lookup_key[60:59];
        tag_va <= lookup_key[58:32];
        tag_asid <= lookup_key[31:16];
        tag_vmid <= lookup_key[15:0];
    end

    // SWEEP KEY
    // The bank registers its own copy of the invalidation key and of the write cycle, so that the wires from the
    // sequencer end here and the write data depends only on the row read and local state. The key is stable from the
    // first read, so a copy loaded in every cycle holds it in every write cycle, and a write always follows a read.
    reg sweep_write;
    reg sweep_all;
    reg sweep_by_vmid;
    reg sweep_by_va;
    reg sweep_by_asid;
    reg [15:0] sweep_vmid;
    reg [15:0] sweep_asid;
    reg [47:21] sweep_va;

    always @(posedge clk) begin
        if (rst) begin
            sweep_write <= 1'b0;
        end else begin
            sweep_write <= sweep_read;
        end
    end

    always @(posedge clk) begin
        sweep_all <= (inval_op == 2'd3);
        sweep_by_vmid <= (inval_op == 2'd1);
        sweep_by_va <= (inval_op == 2'd2);
        sweep_by_asid <= (inval_op == 2'd0);
        sweep_vmid <= inval_vmid;
        sweep_asid <= inval_asid;
        sweep_va <= inval_va;
    end

    // PARITY
    wire parity_good0 = ~^way0;
    wire parity_good1 = ~^way1;

    // LOOKUP COMPARE
    // Level 1 compares the tag above VA[30] only, since its lower tag bits are stored as zero.
    wire match0 = way0[0] & (way0[2:1] == tag_level) & (way0[29:12] == tag_va[47:30]) & ((way0[11:3] == tag_va[29:21]) | (tag_level == 2'd1)) & (way0[61:46] == tag_vmid) & (way0[62] | (way0[45:30] == tag_asid));
    wire match1 = way1[0] & (way1[2:1] == tag_level) & (way1[29:12] == tag_va[47:30]) & ((way1[11:3] == tag_va[29:21]) | (tag_level == 2'd1)) & (way1[61:46] == tag_vmid) & (way1[62] | (way1[45:30] == tag_asid));
    wire hit0 = match0 & parity_good0;
    wire hit1 = match1 & parity_good1;

    // RESULT REGISTER
    reg result_way1;                           // the way that hit
    reg [5:0] result_row;

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_hit <= 1'b0;
            parity_error <= 1'b0;
        end else begin
            result_valid <= tag_valid;
            result_hit <= tag_valid & (hit0 | hit1);
            parity_error <= tag_valid & ((match0 & ~parity_good0) | (match1 & ~parity_good1));
        end
    end

    always @(posedge clk) begin
        result_port <= tag_port;
        result_way1 <= ~hit0;
        result_row <= tag_row;
        result_ptr <= hit0 ? way0[98:63] : way1[98:63];
        result_attr <= hit0 ? way0[103:99] : way1[103:99];
        result_shared <= hit0 ? way0[62] : way1[62];
    end

    // FILL UNIT
    // Load, read the row, merge into one way and keep the other, write the row. The read and the write take cycles
    // in which no lookup uses the bank. An operation that has waited FILL_AGE_LIMIT cycles reserves the bank, so the
    // scheduler holds lookups back for one cycle and the fill goes. A lookup between the read and the write sees the
    // old row. A second fill waits in the next register and reads the row after the first one's write.
    localparam [2:0] FILL_AGE_LIMIT = 3'd4;

    reg fill_read;                             // read pending
    reg fill_merge;
    reg fill_write;                            // write pending
    reg [2:0] fill_age;
    reg [5:0] fill_row_q;
    reg [103:0] fill_low;                      // entry bits 103:0
    reg fill_parity;                           // entry bit 127
    reg fill_to_way1;
    reg [127:0] fill_keep;                     // the way that the fill does not take
    reg [63:0] recent_way1;                    // replacement state, the way of each row's last hit

    reg next_valid;
    reg [5:0] next_row;
    reg [103:0] next_low;
    reg next_parity;

    wire [127:0] fill_image = {fill_parity, 23'b0, fill_low};

    wire same0 = way0[0] & (way0[62:1] == fill_low[62:1]);
    wire same1 = way1[0] & (way1[62:1] == fill_low[62:1]);
    wire free0 = ~way0[0] | ~parity_good0;
    wire free1 = ~way1[0] | ~parity_good1;
    wire take_way1 = ~same0 & (same1 | (~free0 & (free1 | ~recent_way1[fill_row_q])));

    // Sweep and init own the bank, then a granted lookup, then the fill unit
    wire sweep_access = sweep_read | sweep_write | sweep_init;
    wire fill_slot = ~sweep_access & ~lookup_valid & ~fill_drop;
    wire fill_do_read = fill_read & fill_slot;
    wire fill_do_write = fill_write & fill_slot;

    wire unit_free = ~fill_read & ~fill_merge & (~fill_write | fill_do_write);
    wire start_next = next_valid & unit_free;
    wire start_load = fill_load & unit_free & ~next_valid;
    wire park_load = fill_load & ~start_load;

    wire fill_read_next = ~rst & ~fill_drop & (start_next | start_load | (fill_read & ~fill_do_read));
    wire fill_write_next = ~rst & ~fill_drop & (fill_merge | (fill_write & ~fill_do_write));

    always @(posedge clk) begin
        fill_read <= fill_read_next;
        fill_write <= fill_write_next;
        if (rst | fill_drop) begin
            fill_merge <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            fill_merge <= fill_do_read;
            if (start_next)
                next_valid <= 1'b0;
            else if (park_load)
                next_valid <= 1'b1;
        end
    end

    // Age of the pending operation
    wire age_clear = rst | fill_do_read | fill_do_write | start_next | start_load | fill_merge;
    wire age_limit_next = ~age_clear & ((fill_age == FILL_AGE_LIMIT) |
                                        ((fill_read | fill_write) & (fill_age == FILL_AGE_LIMIT - 3'd1)));

    always @(posedge clk) begin
        if (age_clear) begin
            fill_age <= 3'd0;
        end else if ((fill_read | fill_write) & (fill_age != FILL_AGE_LIMIT)) begin
            fill_age <= fill_age + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (park_load) begin
            next_row <= fill_row;
            next_low <= fill_entry[103:0];
            next_parity <= fill_entry[127];
        end
    end

    always @(posedge clk) begin
        if (start_next) begin
            fill_row_q <= next_row;
            fill_low <= next_low;
            fill_parity <= next_parity;
        end else if (start_load) begin
            fill_row_q <= fill_row;
            fill_low <= fill_entry[103:0];
            fill_parity <= fill_entry[127];
        end
    end

    always @(posedge clk) begin
        if (fill_merge) begin
            fill_to_way1 <= take_way1;
            fill_keep <= take_way1 ? way0 : way1;
        end
    end

    // A load is refused only while the next register is full
    assign fill_busy = next_valid;
    assign fill_idle = ~fill_read & ~fill_merge & ~fill_write & ~next_valid;

    // BIST owns the macro while it runs, so the bank reads as reserved and no lookup is granted. The flag is
    // registered from the next state of the fill unit and of the BIST mode, so that the scheduler's grant starts
    // from a register. After a reset it equals the combinational form, which the proof in tb/formal shows.
    always @(posedge clk) begin
        reserved <= ((fill_read_next | fill_write_next) & age_limit_next) | bist_mode_next;
    end

`ifdef FORMAL
    // Registered reservation against its combinational form
    reg f_reset_seen = 1'b0;
    reg f_bist_mode_next = 1'b0;
    always @(posedge clk) begin
        f_reset_seen <= f_reset_seen | rst;
        f_bist_mode_next <= bist_mode_next;
    end
    always @(*) begin
        if (rst)
            assume (!bist_mode_next);
        if (f_reset_seen) begin
            assume (bist_mode == f_bist_mode_next);
            assert (reserved == (((fill_read | fill_write) & (fill_age == FILL_AGE_LIMIT)) | bist_mode));
        end
    end
`endif

    // REPLACEMENT STATE
    // One bit per row names the way of the row's last hit, set at the end of the cycle after the compare. A fill that
    // finds neither its key nor a free way takes the other way. Fills leave the bit alone, so an entry that lookups
    // keep using is not replaced by fills for walks that do not come back. The init clears each row's bit with the
    // row, so the bits need no reset.
    wire recent_load = sweep_init | (result_valid & result_hit);
    wire [5:0] recent_row = sweep_init ? sweep_row : result_row;

    wire [63:0] recent_select = {64{recent_load}} & (64'd1 << recent_row);
    wire recent_value = ~sweep_init & result_way1;

    always @(posedge clk) begin
        recent_way1 <= (recent_way1 & ~recent_select) | ({64{recent_value}} & recent_select);
    end

    // SWEEP COMPARE
    // Every swept row is written back, with the ways that matched removed. Ways with bad parity go too.
    wire vmid_equal0 = (way0[61:46] == sweep_vmid);
    wire vmid_equal1 = (way1[61:46] == sweep_vmid);
    wire covers0 = (way0[29:12] == sweep_va[47:30]) & ((way0[2:1] == 2'd1) | (way0[11:3] == sweep_va[29:21]));
    wire covers1 = (way1[29:12] == sweep_va[47:30]) & ((way1[2:1] == 2'd1) | (way1[11:3] == sweep_va[29:21]));
    wire inval_match0 = sweep_all | (vmid_equal0 & (sweep_by_vmid | (sweep_by_va & covers0) | (sweep_by_asid & ~way0[62] & (way0[45:30] == sweep_asid))));
    wire inval_match1 = sweep_all | (vmid_equal1 & (sweep_by_vmid | (sweep_by_va & covers1) | (sweep_by_asid & ~way1[62] & (way1[45:30] == sweep_asid))));
    wire clear0 = way0[0] & (inval_match0 | ~parity_good0);
    wire clear1 = way1[0] & (inval_match1 | ~parity_good1);

    // SRAM PORT
    // The enables come from registers and the fill unit alone, never from the row read, so the removal decision
    // reaches only the valid and parity bits of the write data. A row that nothing matched is written back unchanged,
    // which is harmless, since the sweep owns the bank from its read to its write.
    wire ce = sweep_access | lookup_valid | fill_do_read | fill_do_write;
    wire we = sweep_write | sweep_init | fill_do_write;
    wire [5:0] addr = sweep_access ? sweep_row : (lookup_valid ? lookup_row : fill_row_q);

    // A removed way has its valid bit cleared and the rest written back as read. A way removed by a match also has
    // its parity bit inverted, so that it keeps even parity and an upset of its valid bit reads as a parity error. A
    // way removed for bad parity keeps its parity bit, since clearing the valid bit already makes its parity even.
    wire flip0 = clear0 & parity_good0;
    wire flip1 = clear1 & parity_good1;
    wire [127:0] swept0 = {way0[127] ^ flip0, way0[126:1], way0[0] & ~clear0};
    wire [127:0] swept1 = {way1[127] ^ flip1, way1[126:1], way1[0] & ~clear1};
    wire [127:0] filled0 = fill_to_way1 ? fill_keep : fill_image;
    wire [127:0] filled1 = fill_to_way1 ? fill_image : fill_keep;
    wire [255:0] wdata = sweep_write ? {swept1, swept0} : ({256{~sweep_init}} & {filled1, filled0});

    pwc_sram_64x256 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata),
        .bist_mode(bist_mode),
        .bist_clear(bist_clear),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_checker(bist_checker),
        .bist_fail(bist_fail)
    );

endmodule
