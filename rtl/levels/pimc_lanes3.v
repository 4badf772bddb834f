// Three-lane derivative of the canceller
// The derivative has exactly the ports of pimc and holds one instance of it with LANES = 3, and
// nothing else. Its update grid and covariance write queue follow LANES inside pimc (doc/spec.rst).

module pimc_lanes3 (
    input  wire         clk,
    input  wire         aclk,
    input  wire         rst_n,
    input  wire         aresetn,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         tx_valid,
    input  wire [127:0] tx_sample,
    input  wire         rx_valid,
    input  wire [127:0] rx_sample,
    output wire         co_valid,
    output wire [127:0] co_sample,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [15:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         irq
);

    pimc #(
        .LANES (3)
    ) u_pimc (
        .clk           (clk),
        .aclk          (aclk),
        .rst_n         (rst_n),
        .aresetn       (aresetn),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .tx_valid      (tx_valid),
        .tx_sample     (tx_sample),
        .rx_valid      (rx_valid),
        .rx_sample     (rx_sample),
        .co_valid      (co_valid),
        .co_sample     (co_sample),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq)
    );

endmodule
