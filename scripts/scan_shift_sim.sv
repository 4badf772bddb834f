// Scan shift through every chain of the netlist

`timescale 1ns/1ps

module scan_shift_sim;

    `include "scan_chains.svh"

    localparam real HALF_PERIOD = 2.5;
    localparam int MARGIN = 256;
    localparam int MAX_REPORTS = 5;

    logic         clk = 1'b0;
    logic         aclk = 1'b0;
    logic [7:0]   scan_in = 8'd0;
    wire  [7:0]   scan_out;
    wire          co_valid;
    wire  [127:0] co_sample;
    wire          s_axi_awready;
    wire          s_axi_wready;
    wire          s_axi_bvalid;
    wire  [1:0]   s_axi_bresp;
    wire          s_axi_arready;
    wire          s_axi_rvalid;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          irq;

    // Shift mode with the resets released and every other input at 0
    `SCAN_TOP dut (
        .clk           (clk),
        .aclk          (aclk),
        .rst_n         (1'b1),
        .aresetn       (1'b1),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .tx_valid      (1'b0),
        .tx_sample     (128'd0),
        .rx_valid      (1'b0),
        .rx_sample     (128'd0),
        .co_valid      (co_valid),
        .co_sample     (co_sample),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (16'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (16'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq)
    );

    // Run both clocks at the shift period, rising together
    initial begin
        forever begin
            #(HALF_PERIOD);
            clk = 1'b1;
            aclk = 1'b1;
            #(HALF_PERIOD);
            clk = 1'b0;
            aclk = 1'b0;
        end
    end

    bit sent [CHAINS][$];
    int checked [CHAINS];
    int errors [CHAINS];
    logic [31:0] pattern [CHAINS];

    // Take the next bit of a chain's pattern
    function automatic bit next_bit(int chain);
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        return pattern[chain][0];
    endfunction

    initial begin
        int cycles;
        int failed;
        bit expected;
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            cycles = LENGTH[chain] > cycles ? LENGTH[chain] : cycles;
            pattern[chain] = 32'h1357_9BDF ^ (chain * 32'h0101_0101);
            checked[chain] = 0;
            errors[chain] = 0;
        end
        cycles = cycles + MARGIN;
        $display("scan_sim: %0d chains, %0d shift cycles of 5 ns", CHAINS, cycles);

        // Drive the first bits before the first rising edge
        for (int chain = 0; chain < CHAINS; chain++) begin
            sent[chain].push_back(next_bit(chain));
            scan_in[chain] = sent[chain][0];
        end

        // Compare each output with the bit sent a chain length earlier, then shift the next
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        errors[chain]++;
                        if (errors[chain] <= MAX_REPORTS) begin
                            $display("scan_sim: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                    end
                end
                sent[chain].push_back(next_bit(chain));
                scan_in[chain] = sent[chain][cycle];
            end
            if (cycle % 500 == 0) begin
                $display("scan_sim: %0d cycles shifted", cycle);
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_sim: chain %0d: length %0d, %0s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
                     INVERTED[chain] ? "inverted" : "not inverted", checked[chain], errors[chain]);
            if (errors[chain] != 0 || checked[chain] < MARGIN) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $display("scan_sim: FAIL %0d of %0d chains do not shift", failed, CHAINS);
            $fatal(1, "scan_sim: FAIL");
        end
        $display("scan_sim: PASS");
        $finish;
    end

endmodule
