// 64x256 SRAM wrapper with the BIST mux and the BIST comparator.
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
    output reg          bist_fail
);

    localparam [255:0] ODD_BITS = {128{2'b10}};

    // BIST PATTERN
    wire         bist_row_valid = (bist_addr[7:6] == 2'b00);
    wire         bist_access = (bist_read | bist_write) & bist_row_valid;
    wire [255:0] bist_mask = {256{bist_checker}} & (ODD_BITS ^ {256{bist_addr[0]}});
    wire [255:0] bist_pattern = {256{bist_data}} ^ bist_mask;

    // MACRO
    // The macro is disabled while scan_en is high, so shifting never touches it and one capture can write a row
    // that the next capture reads.
    wire         macro_ce = (bist_mode ? bist_access : ce) & ~scan_en;
    wire         macro_we = bist_mode ? bist_write : we;
    wire [5:0]   macro_addr = bist_mode ? bist_addr[5:0] : addr;
    wire [255:0] macro_wdata = bist_mode ? bist_pattern : wdata;

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    // BIST COMPARATOR
    reg          check_valid;
    reg          check_data;
    reg          check_checker;
    reg          check_odd_row;

    always @(posedge clk) begin
        check_valid <= bist_mode & bist_read & bist_row_valid;
        check_data <= bist_data;
        check_checker <= bist_checker;
        check_odd_row <= bist_addr[0];
    end

    wire [255:0] expected_mask = {256{check_checker}} & (ODD_BITS ^ {256{check_odd_row}});
    wire [255:0] expected = {256{check_data}} ^ expected_mask;
    wire         mismatch = |(rdata ^ expected);

    // Sticky fail
    always @(posedge clk) begin
        if (bist_clear)
            bist_fail <= 1'b0;
        else if (check_valid & mismatch)
            bist_fail <= 1'b1;
    end

endmodule
