// Reset check from an unknown state

`timescale 1ps/1fs

module reset_sim_tb;

    parameter LANES = 2;

    // Sequence lengths in clk cycles
    localparam START_CYCLES = 4;
    localparam RESET_CYCLES = 32;
    localparam RUN_CYCLES = 200;

    // The check starts after eight aclk edges in reset, so every synchronous reset has been seen.
    localparam CHECK_FROM = START_CYCLES + 16;
    localparam HALF_PERIOD = 444.4445;

    reg          clk = 1'b0;
    reg          aclk = 1'b0;
    reg          rst_n = 1'b1;
    reg          aresetn = 1'b1;
    reg          scan_en = 1'b0;
    reg          scan_mode = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    reg          tx_valid = 1'b0;
    reg  [127:0] tx_sample = 128'd0;
    reg          rx_valid = 1'b0;
    reg  [127:0] rx_sample = 128'd0;
    wire         co_valid;
    wire [127:0] co_sample;
    reg          s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    reg  [15:0]  s_axi_awaddr = 16'd0;
    reg          s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    reg  [31:0]  s_axi_wdata = 32'd0;
    reg  [3:0]   s_axi_wstrb = 4'd0;
    wire         s_axi_bvalid;
    reg          s_axi_bready = 1'b0;
    wire [1:0]   s_axi_bresp;
    reg          s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    reg  [15:0]  s_axi_araddr = 16'd0;
    wire         s_axi_rvalid;
    reg          s_axi_rready = 1'b0;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         irq;

    pimc #(.LANES(LANES)) dut (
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

    // Control outputs, with each response code counted only while its valid is high
    wire [10:0] control = {
        co_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq,
        s_axi_bresp & {2{s_axi_bvalid === 1'b1}},
        s_axi_rresp & {2{s_axi_rvalid === 1'b1}}
    };

    reg [8*16-1:0] names [0:10];
    initial begin
        names[10] = "co_valid";
        names[9]  = "s_axi_awready";
        names[8]  = "s_axi_wready";
        names[7]  = "s_axi_bvalid";
        names[6]  = "s_axi_arready";
        names[5]  = "s_axi_rvalid";
        names[4]  = "irq";
        names[3]  = "s_axi_bresp[1]";
        names[2]  = "s_axi_bresp[0]";
        names[1]  = "s_axi_rresp[1]";
        names[0]  = "s_axi_rresp[0]";
    end

    integer cycle = 0;
    integer checks = 0;
    integer unknown_in_reset = 0;
    integer unknown_after = 0;
    integer first_unknown = -1;
    integer bit;

    // Drive both clocks from one process
    // Both rising edges are set in one time step, so an aclk flop never sees a clk flop's new value.
    initial begin
        forever begin
            #(HALF_PERIOD);
            clk = 1'b1;
            aclk = ~aclk;
            #(HALF_PERIOD);
            clk = 1'b0;
        end
    end

    // Apply and release both resets
    initial begin
        $display("reset_sim: LANES=%0d, inputs idle at 0, every register starts unknown", LANES);
        repeat (START_CYCLES) @(negedge clk);
        $display("reset_sim: rst_n and aresetn asserted for %0d clk cycles", RESET_CYCLES);
        rst_n = 1'b0;
        aresetn = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        $display("reset_sim: rst_n and aresetn released, %0d clk cycles follow", RUN_CYCLES);
        rst_n = 1'b1;
        aresetn = 1'b1;
        repeat (RUN_CYCLES) @(negedge clk);
        finish_run;
    end

    // Check the control outputs in the middle of every clk cycle
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (cycle >= CHECK_FROM) begin
            checks = checks + 1;
            for (bit = 0; bit < 11; bit = bit + 1) begin
                if (control[bit] !== 1'b0 && control[bit] !== 1'b1) begin
                    if (first_unknown < 0) begin
                        first_unknown = cycle;
                    end
                    if (unknown_in_reset + unknown_after < 20) begin
                        $display("reset_sim: cycle %0d, %0s is %b%0s", cycle, names[bit], control[bit],
                                 rst_n ? "" : " in reset");
                    end
                    if (rst_n) begin
                        unknown_after = unknown_after + 1;
                    end else begin
                        unknown_in_reset = unknown_in_reset + 1;
                    end
                end
            end
        end
    end

    task finish_run;
        begin
            $display("reset_sim: cycle %0d, co_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b",
                     cycle, co_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq);
            $display("reset_sim: %0d cycles checked, %0d unknown values in reset, %0d after release",
                     checks, unknown_in_reset, unknown_after);
            if (checks == 0) begin
                $display("reset_sim: FAIL no cycle was checked");
                $fatal(1, "reset_sim: FAIL");
            end else if (unknown_in_reset + unknown_after > 0) begin
                $display("reset_sim: FAIL %0d unknown control output values, the first at cycle %0d",
                         unknown_in_reset + unknown_after, first_unknown);
                $fatal(1, "reset_sim: FAIL");
            end else begin
                $display("reset_sim: PASS");
                $finish;
            end
        end
    endtask

endmodule
