// Reset synchronizer

module pimc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n,
    output wire rst_early_n
);

    reg first_stage;
    reg second_stage;

    // Assertion and release both pass two edges, so that every flop of the domain sees the reset
    // change at the same edge. An asynchronous clear here would reach the synchronous resets of the
    // domain at an untimed moment, and a bus strobe flop could miss a reset that its data flops took.
    always @(posedge clk) begin
        first_stage <= rst_in_n;
        second_stage <= first_stage;
    end

    // Bypass in scan mode so that the test controls reset
    assign rst_out_n = scan_mode ? rst_in_n : second_stage;

    // The first stage falls one edge before the domain takes its reset
    assign rst_early_n = scan_mode ? rst_in_n : first_stage;

endmodule
