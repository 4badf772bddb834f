// Single-port SRAM wrapper, 256 bits

module pimc_sram_64x256 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .rd_out  (rdata),
        .we_in   (we),
        .ce_in   (ce),
        .addr_in (addr),
        .wd_in   (wdata)
    );

endmodule
