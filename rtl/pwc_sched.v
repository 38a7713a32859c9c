// Eight bank arbiters that grant the four port heads, round-robin per bank, behind sweeps and bank fills.
module pwc_sched (
    input clk,
    input rst,

    // PORT HEADS
    input [3:0] head_valid,
    input [31:0] head_request,                 // eight banks per port
    input [23:0] head_row,
    input [3:0] head_needs_bank,
    input [243:0] head_key,
    output [3:0] grant,

    // BANK STATE
    input [7:0] bank_reserved,
    input sweep_active,

    // BANK LOOKUPS
    output [7:0] lookup_valid,
    output [15:0] lookup_port,
    output [47:0] lookup_row,
    output [487:0] lookup_key
);

    wire [31:0] port_grant;                    // eight banks per port

    genvar b;
    genvar p;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_bank
            wire [3:0] request;
            wire [3:0] ahead;
            wire [3:0] pick;                   // winner before the bank's availability
            wire [3:0] won;
            wire available = ~sweep_active & ~bank_reserved[b];
            wire [1:0] winner;
            reg [1:0] last;                    // port granted last

            for (p = 0; p < 4; p = p + 1) begin : gen_request
                assign request[p] = head_request[8*p + b];
            end

            // Rotating priority
            // The port after the last winner comes first. The masks decode only the registered pointer, so the
            // requests pass through one AND-OR level.
            wire [1:0] first = last + 2'd1;
            wire [3:0] ahead_of_0 = (first == 2'd1) ? 4'b1110 : (first == 2'd2) ? 4'b1100 : (first == 2'd3) ? 4'b1000 : 4'b0000;
            wire [3:0] ahead_of_1 = (first == 2'd2) ? 4'b1101 : (first == 2'd3) ? 4'b1001 : (first == 2'd0) ? 4'b0001 : 4'b0000;
            wire [3:0] ahead_of_2 = (first == 2'd3) ? 4'b1011 : (first == 2'd0) ? 4'b0011 : (first == 2'd1) ? 4'b0010 : 4'b0000;
            wire [3:0] ahead_of_3 = (first == 2'd0) ? 4'b0111 : (first == 2'd1) ? 4'b0110 : (first == 2'd2) ? 4'b0100 : 4'b0000;

            assign ahead[0] = |(request & ahead_of_0);
            assign ahead[1] = |(request & ahead_of_1);
            assign ahead[2] = |(request & ahead_of_2);
            assign ahead[3] = |(request & ahead_of_3);
            assign pick = request & ~ahead;
            assign won = {4{available}} & pick;

            assign winner = {won[3] | won[2], won[3] | won[1]};

            always @(posedge clk) begin
                if (rst) begin
                    last <= 2'd3;
                end else if (|won) begin
                    last <= winner;
                end
            end

            // Lookup to the bank
            // The row follows the pick, so that its selects carry few loads and no bank state. The bank reads the
            // row only with lookup_valid, which needs no priority, since some request always wins.
            assign lookup_valid[b] = available & (|request);
            assign lookup_port[2*b +: 2] = winner;
            assign lookup_row[6*b +: 6] = ({6{pick[0]}} & head_row[5:0]) | ({6{pick[1]}} & head_row[11:6]) | ({6{pick[2]}} & head_row[17:12]) | ({6{pick[3]}} & head_row[23:18]);

`ifdef FORMAL
            // Valid and row as the granted port's
            wire [5:0] won_row = ({6{won[0]}} & head_row[5:0]) | ({6{won[1]}} & head_row[11:6]) | ({6{won[2]}} & head_row[17:12]) | ({6{won[3]}} & head_row[23:18]);
            always @(*) begin
                assert (lookup_valid[b] == (|won));
                if (lookup_valid[b])
                    assert (lookup_row[6*b +: 6] == won_row);
            end
`endif
            assign lookup_key[61*b +: 61] = ({61{won[0]}} & head_key[60:0]) | ({61{won[1]}} & head_key[121:61]) | ({61{won[2]}} & head_key[182:122]) | ({61{won[3]}} & head_key[243:183]);

            for (p = 0; p < 4; p = p + 1) begin : gen_transpose
                assign port_grant[8*p + b] = won[p];
            end
        end

        // A head that needs no bank (level 0 or killed) is granted at once.
        for (p = 0; p < 4; p = p + 1) begin : gen_grant
            assign grant[p] = head_valid[p] & (~head_needs_bank[p] | (|port_grant[8*p +: 8]));
        end
    endgenerate

endmodule
