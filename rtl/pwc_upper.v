// Level-0 pointer array in flops with four search ports, a fill write and the invalidation clear.
module pwc_upper #(
    parameter UPPER_ENTRIES = 16
) (
    input clk,
    input rst,
    input scan_en,
    input test_mode,

    // SEARCH
    input [3:0] search_valid,
    input [35:0] search_va,                    // va[47:39] per port
    input [63:0] search_asid,
    input [63:0] search_vmid,
    output reg [3:0] result_hit,
    output reg [143:0] result_ptr,
    output reg [19:0] result_attr,
    output reg [3:0] result_shared,
    output reg [3:0] parity_error,

    // FILL
    input fill_valid,
    input [127:0] fill_entry,                  // without the hint applied
    input fill_hint,                           // late: the hint marks the fill shared
    input fill_parity_hint,                    // parity of the entry with the hint applied

    // INVALIDATION
    input inval_pulse,
    input [1:0] inval_op,
    input [15:0] inval_vmid,
    input [15:0] inval_asid,
    input [47:21] inval_va
);

    localparam N = UPPER_ENTRIES;

    // FILL IMAGE
    // The hint bit comes late from the hint SRAM, so both forms of the key are compared and the bit selects.
    wire fill_shared = fill_entry[62] | fill_hint;
    wire [15:0] fill_asid = fill_hint ? 16'b0 : fill_entry[45:30];
    wire fill_parity = fill_hint ? fill_parity_hint : fill_entry[127];

    wire test_enable = scan_en | test_mode;

    reg [N-1:0] entry_valid;
    reg [N-1:0] victim;                        // one-hot round-robin victim

    wire [N-1:0] parity_good;
    wire [N-1:0] inval_match;
    wire [N-1:0] clear;
    wire [N-1:0] same_key;
    wire [N-1:0] write;
    wire [4*N-1:0] key_hit;
    wire [4*N-1:0] hit;

    wire [N-1:0] entry_shared;
    wire [36*N-1:0] entry_ptr;
    wire [5*N-1:0] entry_attr;

    // FILL TARGET
    // A fill is never written in the invalidation cycle, so a fill and a clear never meet on one entry.
    wire fill_write = fill_valid & ~inval_pulse;
    wire any_same = |same_key;
    wire any_free = ~&entry_valid;

    reg [N-1:0] first_free;
    reg free_seen;
    integer f;

    always @* begin
        free_seen = 1'b0;
        for (f = 0; f < N; f = f + 1) begin
            first_free[f] = ~entry_valid[f] & ~free_seen;
            free_seen = free_seen | ~entry_valid[f];
        end
    end

    wire [N-1:0] target = any_same ? same_key : (any_free ? first_free : victim);

    assign write = {N{fill_write}} & target;

    // ENTRIES
    genvar i;
    genvar p;
    generate
        for (i = 0; i < N; i = i + 1) begin : gen_entry
            reg [8:0] tag;
            reg [15:0] asid;
            reg [15:0] vmid;
            reg shared;
            reg [35:0] ptr;
            reg [4:0] attr;
            reg parity;
            wire entry_clk;

            pwc_clock_gate u_gate (
                .clk(clk),
                .enable(write[i]),
                .test_enable(test_enable),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                tag <= fill_entry[29:21];
                asid <= fill_asid;
                vmid <= fill_entry[61:46];
                shared <= fill_shared;
                ptr <= fill_entry[98:63];
                attr <= fill_entry[103:99];
                parity <= fill_parity;
            end

            assign entry_shared[i] = shared;
            assign entry_ptr[36*i +: 36] = ptr;
            assign entry_attr[5*i +: 5] = attr;

            // Parity check
            // The stored image is the 128-bit entry with valid set, level 0 and zero filler bits.
            assign parity_good[i] = ~^{1'b1, tag, asid, vmid, shared, ptr, attr, parity};

            // Invalidation match
            wire vmid_equal = (vmid == inval_vmid);
            wire by_asid = (inval_op == 2'd0) & vmid_equal & ~shared & (asid == inval_asid);
            wire by_vmid = (inval_op == 2'd1) & vmid_equal;
            wire by_va = (inval_op == 2'd2) & vmid_equal & (tag == inval_va[47:39]);
            wire by_all = (inval_op == 2'd3);
            assign inval_match[i] = by_asid | by_vmid | by_va | by_all;
            assign clear[i] = inval_pulse & entry_valid[i] & (inval_match[i] | ~parity_good[i]);

            // Fill key compare
            wire same_region = entry_valid[i] & (tag == fill_entry[29:21]) & (vmid == fill_entry[61:46]);
            wire same_private = ({asid, shared} == {fill_entry[45:30], fill_entry[62]});
            wire same_shared = shared & (asid == 16'b0);
            assign same_key[i] = same_region & (fill_hint ? same_shared : same_private);

            // Search compare
            for (p = 0; p < 4; p = p + 1) begin : gen_search
                wire tag_equal = (tag == search_va[9*p +: 9]);
                wire vmid_match = (vmid == search_vmid[16*p +: 16]);
                wire asid_match = shared | (asid == search_asid[16*p +: 16]);
                assign key_hit[N*p + i] = entry_valid[i] & tag_equal & vmid_match & asid_match;
                assign hit[N*p + i] = key_hit[N*p + i] & parity_good[i] & ~clear[i];
            end
        end
    endgenerate

    // VALID BITS AND VICTIM
    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= {N{1'b0}};
        end else begin
            entry_valid <= (entry_valid & ~clear) | write;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            victim <= {{(N-1){1'b0}}, 1'b1};
        end else if (fill_write & ~any_same & ~any_free) begin
            victim <= {victim[N-2:0], victim[N-1]};
        end
    end

    // SEARCH RESULT
    // Two entries can match one search (a shared and a private entry of one region), so the lowest index wins.
    reg [4*N-1:0] select;
    reg hit_seen;
    reg [3:0] any_hit;
    reg [3:0] any_parity_error;
    reg [143:0] ptr_mux;
    reg [19:0] attr_mux;
    reg [3:0] shared_mux;
    integer sp;
    integer se;

    always @* begin
        select = {4*N{1'b0}};
        any_hit = 4'b0;
        any_parity_error = 4'b0;
        ptr_mux = 144'b0;
        attr_mux = 20'b0;
        shared_mux = 4'b0;
        for (sp = 0; sp < 4; sp = sp + 1) begin
            hit_seen = 1'b0;
            for (se = 0; se < N; se = se + 1) begin
                select[N*sp + se] = hit[N*sp + se] & ~hit_seen;
                hit_seen = hit_seen | hit[N*sp + se];
                any_parity_error[sp] = any_parity_error[sp] | (key_hit[N*sp + se] & ~parity_good[se]);
                ptr_mux[36*sp +: 36] = ptr_mux[36*sp +: 36] | ({36{select[N*sp + se]}} & entry_ptr[36*se +: 36]);
                attr_mux[5*sp +: 5] = attr_mux[5*sp +: 5] | ({5{select[N*sp + se]}} & entry_attr[5*se +: 5]);
                shared_mux[sp] = shared_mux[sp] | (select[N*sp + se] & entry_shared[se]);
            end
            any_hit[sp] = hit_seen;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            result_hit <= 4'b0;
            parity_error <= 4'b0;
        end else begin
            result_hit <= search_valid & any_hit;
            parity_error <= search_valid & any_parity_error;
        end
    end

    always @(posedge clk) begin
        result_ptr <= ptr_mux;
        result_attr <= attr_mux;
        result_shared <= shared_mux;
    end

endmodule
