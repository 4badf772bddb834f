// Transmit capture and history

module pimc_tx_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         tx_valid,
    input  wire [127:0] tx_sample,
    output reg          tx_strobe,
    output reg  [23:0]  tx_num,
    output reg  [127:0] tx_current,
    output reg  [7:0]   tx_filled,
    output reg          tx_late,
    output reg          ev_tx_drop,
    output reg  [15:0]  tx_drop_count,
    input  wire [3:0]   hist_re,
    input  wire [5:0]   hist_raddr,
    output wire [255:0] hist_rdata
);

    localparam [5:0] SPACING = 6'd36;
    localparam [5:0] LATE = 6'd38;

    // Register the pins
    reg         valid_pin;
    reg [127:0] sample_pin;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pin <= 1'b0;
        end else begin
            valid_pin <= tx_valid;
        end
    end

    always @(posedge clk) begin
        sample_pin <= tx_sample;
    end

    // Judge each strobe by its spacing
    reg [5:0] spacing;
    reg       started;

    wire accept = valid_pin & (spacing >= SPACING);
    wire drop = valid_pin & (spacing < SPACING);

    always @(posedge clk) begin
        if (!rst_n) begin
            spacing <= LATE;
            started <= 1'b0;
            tx_strobe <= 1'b0;
            tx_late <= 1'b0;
            tx_num <= 24'd0;
            tx_filled <= 8'd0;
            ev_tx_drop <= 1'b0;
            tx_drop_count <= 16'd0;
        end else begin
            tx_strobe <= accept;
            tx_late <= accept & started & (spacing == LATE);
            ev_tx_drop <= drop;
            if (accept) begin
                spacing <= 6'd1;
            end else if (spacing != LATE) begin
                spacing <= spacing + 6'd1;
            end
            if (accept) begin
                started <= 1'b1;
                tx_num <= started ? tx_num + 24'd1 : 24'd0;
            end
            if (accept && tx_filled != 8'd128) begin
                tx_filled <= tx_filled + 8'd1;
            end
            if (drop) begin
                tx_drop_count <= tx_drop_count + 16'd1;
            end
        end
    end

    // Keep samples n, n - 1 and n - 2
    wire sample_clk;
    reg [127:0] tx_previous;
    reg [127:0] tx_previous2;

    pimc_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        tx_current <= sample_pin;
        tx_previous <= tx_current;
        tx_previous2 <= tx_previous;
    end

    // Write sample n - 1 in the first read cycle of build n
    reg        write_delay;
    reg        write_enable;
    reg [5:0]  write_word;
    reg        write_high;

    wire [6:0] write_index = tx_num[6:0] - 7'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_delay <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            write_delay <= tx_strobe;
            write_enable <= write_delay & (tx_filled > 8'd1);
        end
    end

    always @(posedge clk) begin
        if (write_delay) begin
            write_word <= write_index[6:1];
            write_high <= write_index[0];
        end
    end

    wire [63:0] write_mask = {{32{write_high}}, {32{~write_high}}};

    // Serve a read of the word being written from the registers.
    // The macro must never read and write one word in the same cycle.
    wire [3:0] read_conflict = {4{write_enable & (hist_raddr == write_word)}} & hist_re;
    wire [3:0] macro_read = hist_re & ~read_conflict;
    reg  [3:0] bypass;

    always @(posedge clk) begin
        if (!rst_n) begin
            bypass <= 4'd0;
        end else begin
            bypass <= read_conflict;
        end
    end

    genvar chain;

    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_history
            wire [31:0] previous = tx_previous[32*chain+31:32*chain];
            wire [31:0] previous2 = tx_previous2[32*chain+31:32*chain];
            wire [63:0] bypass_word = {previous, write_high ? previous2 : previous};
            wire [63:0] macro_word;

            pimc_rf_64x64 u_history (
                .clk   (clk),
                .we    (write_enable),
                .waddr (write_word),
                .wdata ({previous, previous}),
                .wmask (write_mask),
                .re    (macro_read[chain]),
                .raddr (hist_raddr),
                .rdata (macro_word)
            );

            assign hist_rdata[64*chain+63:64*chain] = bypass[chain] ? bypass_word : macro_word;
        end
    endgenerate

endmodule
