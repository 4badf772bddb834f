// Single-port SRAM macro, behavioral

module fakeram7_64x21 (
    input  wire         clk,
    output reg  [20:0]  rd_out,
    input  wire         we_in,
    input  wire         ce_in,
    input  wire [5:0]   addr_in,
    input  wire [20:0]  wd_in
);

    reg [20:0] mem [0:63];

    // Write or read one word
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
