// Reset synchronizer

module pimc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg first_stage;
    reg second_stage;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Bypass in scan mode so that the test controls reset
    assign rst_out_n = scan_mode ? rst_in_n : second_stage;

endmodule
