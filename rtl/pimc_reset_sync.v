// Reset synchronizer

module pimc_reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n,
    output wire rst_early_n
);

    reg [STAGES-1:0] stages;

    // Assertion and release both pass every stage, so that every flop of the domain sees the reset
    // change at the same edge. An asynchronous clear here would reach the synchronous resets of the
    // domain at an untimed moment, and a bus strobe flop could miss a reset that its data flops took.
    always @(posedge clk) begin
        stages <= {stages[STAGES-2:0], rst_in_n};
    end

    // Bypass in scan mode so that the test controls reset
    assign rst_out_n = scan_mode ? rst_in_n : stages[STAGES-1];

    // The stage before the last falls one edge before the domain takes its reset. With three stages
    // it is a synchronized level; the first stage feeds nothing but the second.
    assign rst_early_n = scan_mode ? rst_in_n : stages[STAGES-2];

endmodule
