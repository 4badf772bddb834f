// Central network

module pimc_network #(
    parameter LANES = 2,
    parameter TAG_WIDTH = 11
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       accept_now,
    input  wire                       bank,
    input  wire [11:0]                mask,
    input  wire [383:0]               snap_terms,
    output reg                        cancel_read,
    output reg  [5:0]                 cancel_addr,
    input  wire [255:0]               sram_rdata,
    input  wire [255:0]               cov_rdata,
    input  wire [3:0]                 cov_read,
    output wire [159:0]               cov_data,
    input  wire                       fold_run,
    input  wire [4:0]                 fold_shift,
    input  wire [3:0]                 fold_replace,
    input  wire [3:0]                 fold_seed,
    input  wire [19:0]                fold_delta,
    output wire [159:0]               fold_data,
    output wire                       launch_ok,
    input  wire [LANES-1:0]           rls_valid,
    input  wire [LANES-1:0]           rls_first,
    input  wire [LANES-1:0]           rls_last,
    input  wire [LANES-1:0]           rls_conj,
    input  wire [LANES*80-1:0]        rls_operands,
    input  wire [LANES*TAG_WIDTH-1:0] rls_tag,
    input  wire [LANES-1:0]           rls_a_from_cov,
    input  wire [LANES*2-1:0]         rls_macro,
    input  wire [LANES-1:0]           rls_keep,
    output reg  [LANES-1:0]           lane_valid,
    output reg  [LANES*3-1:0]         lane_acc,
    output reg  [LANES-1:0]           lane_first,
    output reg  [LANES-1:0]           lane_last,
    output reg  [LANES-1:0]           lane_conj,
    output reg  [LANES*80-1:0]        lane_operands,
    output reg  [LANES*TAG_WIDTH-1:0] lane_tag,
    input  wire [LANES*352-1:0]       lane_chain_acc,
    output reg                        sum_valid,
    output reg  [351:0]               sum
);

    localparam integer SLOTS = 48 / LANES;
    localparam [5:0]   OWN_COUNT = SLOTS[5:0];
    localparam [5:0]   LAST_SLOT = OWN_COUNT + 6'd2;
    localparam [5:0]   SUM_COUNT = OWN_COUNT + 6'd7;
    localparam [6:0]   REPEAT = LANES == 3 ? 7'd12 : 7'd4;

    // Frame counter, 1 in the cycle after the accepting edge
    reg       active;
    reg [5:0] count;
    reg       frame_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            count <= 6'd0;
        end else if (accept_now) begin
            active <= 1'b1;
            count <= 6'd1;
        end else if (active) begin
            count <= count + 6'd1;
            if (count == SUM_COUNT) begin
                active <= 1'b0;
            end
        end
    end

    // Take the bank after a swap at the accepting edge
    always @(posedge clk) begin
        if (active && count == 6'd1) begin
            frame_bank <= bank;
        end
    end

    wire frame_bank_now = count == 6'd1 ? bank : frame_bank;

    assign launch_ok = !(active && count >= 6'd1 && count <= OWN_COUNT);

    // Weight reads, word t in cycle 1 + floor(4t / LANES)
    reg       load_word;
    reg       load_select;
    integer   word;

    always @(*) begin
        cancel_read = 1'b0;
        cancel_addr = 6'd0;
        load_word = 1'b0;
        load_select = 1'b0;
        for (word = 0; word < 12; word = word + 1) begin
            if (active && {26'd0, count} == (4 * word) / LANES + 1) begin
                cancel_read = 1'b1;
                cancel_addr = frame_bank_now ? 6'd12 + word[5:0] : word[5:0];
            end
            if (active && {26'd0, count} == (4 * word) / LANES + 2) begin
                load_word = 1'b1;
                load_select = word[0];
            end
        end
    end

    // Two lanes use each word in two consecutive cycles, so one register
    // does; three lanes overlap two words.
    localparam integer WORDS = LANES == 2 ? 1 : 2;

    reg [255:0] word_reg [0:WORDS-1];
    wire        word_clk;

    pimc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (load_word),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_reg[load_select & (WORDS == 2)] <= sram_rdata;
    end

    // Covariance read data, registered before use
    // With three lanes the register loads only in the cycle after a read,
    // when the macros' outputs have changed.
    reg [159:0] cov_reg;
    integer     macro_index;
    wire        cov_clk;

    generate
        if (LANES == 3) begin : g_cov_gated
            reg read_seen;

            always @(posedge clk) begin
                read_seen <= cov_read != 4'd0;
            end

            pimc_clock_gate u_cov_gate (
                .clk         (clk),
                .enable      (read_seen),
                .test_enable (scan_en),
                .gated_clk   (cov_clk)
            );
        end else begin : g_cov_free
            assign cov_clk = clk;
        end
    endgenerate

    always @(posedge cov_clk) begin
        for (macro_index = 0; macro_index < 4; macro_index = macro_index + 1) begin
            cov_reg[40*macro_index+:40] <= cov_rdata[64*macro_index+:40];
        end
    end

    assign cov_data = cov_reg;

    // Read-side rounding of a load folded into the u pass, three lanes only.
    // Each entry is rounded to the new exponent, or replaced by its reseed
    // value in the loaded slot's row and column, in the cycle of its read.
    function automatic [19:0] fold_round;
        input [19:0] value;
        input [4:0]  amount;
        reg   [40:0] moved;
        begin
            moved = $signed({value, 21'd0}) >>> amount;
            fold_round = moved[40:21] + {19'd0, moved[20] && (|moved[19:0] || moved[21])};
        end
    endfunction

    generate
        if (LANES == 3) begin : g_fold
            reg [159:0] fold_reg;
            wire        fold_clk;

            pimc_clock_gate u_fold_gate (
                .clk         (clk),
                .enable      (fold_run),
                .test_enable (scan_en),
                .gated_clk   (fold_clk)
            );

            always @(posedge fold_clk) begin
                for (macro_index = 0; macro_index < 4; macro_index = macro_index + 1) begin
                    if (fold_seed[macro_index]) begin
                        fold_reg[40*macro_index+:40] <= {20'd0, fold_delta};
                    end else if (fold_replace[macro_index]) begin
                        fold_reg[40*macro_index+:40] <= 40'd0;
                    end else begin
                        fold_reg[40*macro_index+:40] <= {fold_round(cov_rdata[64*macro_index+20+:20], fold_shift),
                                                         fold_round(cov_rdata[64*macro_index+:20], fold_shift)};
                    end
                end
            end

            assign fold_data = fold_reg;
        end else begin : g_no_fold
            assign fold_data = 160'd0;
        end
    endgenerate

    wire [159:0] operand_data = LANES == 3 && fold_run ? fold_data : cov_reg;

    // Lane operands: cancellation in its own cycles, the updater otherwise
    wire       cancel_slot = active && count >= 6'd3 && count <= LAST_SLOT;
    wire [5:0] slot = count - 6'd3;

    wire [15:0] wide_mask = {4'd0, mask};
    reg [6:0]  product;
    reg [3:0]  term;
    reg [1:0]  chain;
    reg [39:0] weight;
    reg [31:0] phi;
    reg [1:0]  macro;
    reg [39:0] cov_entry;
    integer    lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            product = {1'b0, slot} * LANES[6:0] + lane[6:0];
            term = product[5:2];
            chain = product[1:0];
            weight = word_reg[term[0] & (WORDS == 2)][64*chain+:40];
            phi = 32'd0;
            for (word = 0; word < 12; word = word + 1) begin
                if (term == word[3:0]) begin
                    phi = snap_terms[32*word+:32];
                end
            end
            macro = rls_macro[2*lane+:2];
            cov_entry = rls_keep[lane] ? operand_data[40*macro+:40] : 40'd0;
            if (cancel_slot) begin
                lane_valid[lane] = 1'b1;
                lane_acc[3*lane+:3] = {1'b0, chain};
                lane_first[lane] = product < REPEAT;
                lane_last[lane] = 1'b0;
                lane_conj[lane] = 1'b0;
                if (wide_mask[term]) begin
                    lane_operands[80*lane+:80] = {{4{phi[31]}}, phi[31:16], {4{phi[15]}}, phi[15:0], weight};
                end else begin
                    lane_operands[80*lane+:80] = 80'd0;
                end
                lane_tag[TAG_WIDTH*lane+:TAG_WIDTH] = {TAG_WIDTH{1'b0}};
            end else begin
                lane_valid[lane] = rls_valid[lane];
                lane_acc[3*lane+:3] = 3'd4;
                lane_first[lane] = rls_first[lane];
                lane_last[lane] = rls_last[lane];
                lane_conj[lane] = rls_conj[lane];
                lane_operands[80*lane+:80] = rls_operands[80*lane+:80];
                lane_tag[TAG_WIDTH*lane+:TAG_WIDTH] = rls_tag[TAG_WIDTH*lane+:TAG_WIDTH];
                if (rls_a_from_cov[lane]) begin
                    lane_operands[80*lane+:40] = cov_entry;
                end
            end
        end
    end

    // Lane sum of the chains each lane works on
    function automatic used;
        input integer lane_index;
        input integer chain_index;
        integer       number;
        begin
            used = 1'b0;
            for (number = 0; number < 48; number = number + 1) begin
                if (number % LANES == lane_index && number % 4 == chain_index) begin
                    used = 1'b1;
                end
            end
        end
    endfunction

    reg [43:0] total [0:7];
    integer    part;
    integer    source;

    always @(*) begin
        for (part = 0; part < 8; part = part + 1) begin
            total[part] = 44'd0;
            for (source = 0; source < LANES; source = source + 1) begin
                if (used(source, part / 2)) begin
                    total[part] = total[part] + lane_chain_acc[352*source+44*part+:44];
                end
            end
        end
    end

    // With two lanes every chain lives in one lane and the sum is a choice,
    // which the output shift takes in the same cycle. Three lanes add.
    generate
        if (LANES == 2) begin : g_choose
            always @(*) begin
                sum_valid = active && count == SUM_COUNT;
                for (part = 0; part < 8; part = part + 1) begin
                    sum[44*part+:44] = total[part];
                end
            end
        end else begin : g_add
            always @(posedge clk) begin
                if (!rst_n) begin
                    sum_valid <= 1'b0;
                end else begin
                    sum_valid <= active && count == SUM_COUNT;
                end
            end

            wire sum_clk;

            pimc_clock_gate u_sum_gate (
                .clk         (clk),
                .enable      (active && count == SUM_COUNT),
                .test_enable (scan_en),
                .gated_clk   (sum_clk)
            );

            always @(posedge sum_clk) begin
                for (part = 0; part < 8; part = part + 1) begin
                    sum[44*part+:44] <= total[part];
                end
            end
        end
    endgenerate

endmodule
