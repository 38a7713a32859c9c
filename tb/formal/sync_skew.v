// Synchronizer whose first stage may keep its old value for up to two extra cycles, bit by bit.
module pwc_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;
    reg [WIDTH-1:0] lagged;     // stage1 kept its value last cycle
    reg [WIDTH-1:0] lagged_twice;
    wire [WIDTH-1:0] late = $anyseq;

    // A bit that lags takes the new value no later than two cycles after it came
    wire [WIDTH-1:0] keep = late & ~lagged_twice;
    wire [WIDTH-1:0] next = (keep & stage1) | (~keep & data_in);

    always @(posedge clk) begin
        stage1 <= next;
        stage2 <= stage1;
        lagged <= next ^ data_in;
        lagged_twice <= lagged & (next ^ data_in);
    end

    assign data_out = stage2;

endmodule
