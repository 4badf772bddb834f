// Register file macro, behavioral

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:63];

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read one cycle later
    // A read of the word being written in the same cycle has no defined result in the macro, so
    // the model returns unknown data and reports an error. Synthesis readers, which reject the task, skip it.
    // The scan shift simulation turns the error off, because the macro inputs then carry chain data.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
`ifndef SYNTHESIS
                if (!$test$plusargs("no_macro_collision_check")) begin
                    $error("fakeregfile_64x64: word %0d read and written in one cycle", raddr_in);
                end
`endif
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

endmodule
