// SRAM wrapper with free read data, for the bank's proofs.
module pwc_sram_64x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata,
    input  wire         bist_mode,
    input  wire         bist_clear,
    input  wire         bist_read,
    input  wire         bist_write,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_checker,
    output wire         bist_fail
);
    assign rdata = $anyseq;
    assign bist_fail = $anyseq;
endmodule
