// 256x32 SRAM wrapper with the BIST mux and the BIST comparator.
module pwc_sram_256x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata,
    input  wire        bist_mode,
    input  wire        bist_clear,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_checker,
    output reg         bist_fail
);

    localparam [31:0] ODD_BITS = {16{2'b10}};

    // BIST PATTERN
    wire        bist_access = bist_read | bist_write;
    wire [31:0] bist_mask = {32{bist_checker}} & (ODD_BITS ^ {32{bist_addr[0]}});
    wire [31:0] bist_pattern = {32{bist_data}} ^ bist_mask;

    // MACRO
    // The macro is disabled while scan_en is high, so shifting never touches it and one capture can write a row
    // that the next capture reads.
    wire        macro_ce = (bist_mode ? bist_access : ce) & ~scan_en;
    wire        macro_we = bist_mode ? bist_write : we;
    wire [7:0]  macro_addr = bist_mode ? bist_addr : addr;
    wire [31:0] macro_wdata = bist_mode ? bist_pattern : wdata;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    // BIST COMPARATOR
    reg         check_valid;
    reg         check_data;
    reg         check_checker;
    reg         check_odd_row;

    always @(posedge clk) begin
        check_valid <= bist_mode & bist_read;
        check_data <= bist_data;
        check_checker <= bist_checker;
        check_odd_row <= bist_addr[0];
    end

    wire [31:0] expected_mask = {32{check_checker}} & (ODD_BITS ^ {32{check_odd_row}});
    wire [31:0] expected = {32{check_data}} ^ expected_mask;
    wire        mismatch = |(rdata ^ expected);

    // Sticky fail
    always @(posedge clk) begin
        if (bist_clear)
            bist_fail <= 1'b0;
        else if (check_valid & mismatch)
            bist_fail <= 1'b1;
    end

endmodule
