// Reset synchronizer that both asserts and releases on the clock.
module pwc_reset_sync (
    input  wire clk,
    input  wire rst_n,  // raw, asynchronous
    output wire rst     // synchronized, active high
);

    reg stage1_n;
    reg stage2_n;

    always @(posedge clk) begin
        stage1_n <= rst_n;
        stage2_n <= stage1_n;
    end

    assign rst = ~stage2_n;

endmodule
