// Register file wrapper

module pimc_rf_64x64 (
    input  wire        clk,
    input  wire        we,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    input  wire        re,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .rdata_out (rdata),
        .wen_in    (we),
        .ren_in    (re),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
