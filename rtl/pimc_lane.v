// Multiply-accumulate lane

module pimc_lane #(
    parameter TAG_WIDTH = 11
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 in_valid,
    input  wire [2:0]           in_acc,
    input  wire                 in_first,
    input  wire                 in_last,
    input  wire                 in_conj,
    input  wire [19:0]          in_a_i,
    input  wire [19:0]          in_a_q,
    input  wire [19:0]          in_b_i,
    input  wire [19:0]          in_b_q,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output wire [351:0]         chain_acc,
    output reg                  res_valid,
    output wire [43:0]          res_i,
    output wire [43:0]          res_q,
    output reg  [TAG_WIDTH-1:0] res_tag
);

    // Operand registers
    reg                 op_valid;
    reg [2:0]           op_acc;
    reg                 op_first;
    reg                 op_last;
    reg                 op_conj;
    reg [19:0]          op_a_i;
    reg [19:0]          op_a_q;
    reg [19:0]          op_b_i;
    reg [19:0]          op_b_q;
    reg [TAG_WIDTH-1:0] op_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= in_valid;
        end
    end

    // The data registers of each stage are clocked only while the stage before holds a valid
    // product, so they keep stale values in between. Only the valid flags carry a reset, and
    // they stay on clk so that a reset never waits for a gated clock.
    wire op_clk;

    pimc_clock_gate u_op_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (op_clk)
    );

    always @(posedge op_clk) begin
        op_acc <= in_acc;
        op_first <= in_first;
        op_last <= in_last;
        op_conj <= in_conj;
        op_a_i <= in_a_i;
        op_a_q <= in_a_q;
        op_b_i <= in_b_i;
        op_b_q <= in_b_q;
        op_tag <= in_tag;
    end

    // Split b into a signed top part and three unsigned 5-bit parts, so that
    // each product of the first stage is 20 x 5 bits
    wire signed [19:0] a_i = op_a_i;
    wire signed [19:0] a_q = op_a_q;
    wire signed [4:0]  b_i_part3 = op_b_i[19:15];
    wire signed [4:0]  b_q_part3 = op_b_q[19:15];
    wire signed [5:0]  b_i_part2 = {1'b0, op_b_i[14:10]};
    wire signed [5:0]  b_q_part2 = {1'b0, op_b_q[14:10]};
    wire signed [5:0]  b_i_part1 = {1'b0, op_b_i[9:5]};
    wire signed [5:0]  b_q_part1 = {1'b0, op_b_q[9:5]};
    wire signed [5:0]  b_i_part0 = {1'b0, op_b_i[4:0]};
    wire signed [5:0]  b_q_part0 = {1'b0, op_b_q[4:0]};

    // First multiplier stage: sixteen partial products
    reg                 m1_valid;
    reg [2:0]           m1_acc;
    reg                 m1_first;
    reg                 m1_last;
    reg                 m1_conj;
    reg [TAG_WIDTH-1:0] m1_tag;
    reg signed [24:0]   ii_part3;
    reg signed [25:0]   ii_part2;
    reg signed [25:0]   ii_part1;
    reg signed [25:0]   ii_part0;
    reg signed [24:0]   qq_part3;
    reg signed [25:0]   qq_part2;
    reg signed [25:0]   qq_part1;
    reg signed [25:0]   qq_part0;
    reg signed [24:0]   iq_part3;
    reg signed [25:0]   iq_part2;
    reg signed [25:0]   iq_part1;
    reg signed [25:0]   iq_part0;
    reg signed [24:0]   qi_part3;
    reg signed [25:0]   qi_part2;
    reg signed [25:0]   qi_part1;
    reg signed [25:0]   qi_part0;

    always @(posedge clk) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
        end else begin
            m1_valid <= op_valid;
        end
    end

    wire m1_clk;

    pimc_clock_gate u_m1_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gated_clk   (m1_clk)
    );

    always @(posedge m1_clk) begin
        m1_acc <= op_acc;
        m1_first <= op_first;
        m1_last <= op_last;
        m1_conj <= op_conj;
        m1_tag <= op_tag;
        ii_part3 <= a_i * b_i_part3;
        ii_part2 <= a_i * b_i_part2;
        ii_part1 <= a_i * b_i_part1;
        ii_part0 <= a_i * b_i_part0;
        qq_part3 <= a_q * b_q_part3;
        qq_part2 <= a_q * b_q_part2;
        qq_part1 <= a_q * b_q_part1;
        qq_part0 <= a_q * b_q_part0;
        iq_part3 <= a_i * b_q_part3;
        iq_part2 <= a_i * b_q_part2;
        iq_part1 <= a_i * b_q_part1;
        iq_part0 <= a_i * b_q_part0;
        qi_part3 <= a_q * b_i_part3;
        qi_part2 <= a_q * b_i_part2;
        qi_part1 <= a_q * b_i_part1;
        qi_part0 <= a_q * b_i_part0;
    end

    // Second stage: the four real products
    function automatic [40:0] whole;
        input [24:0] part3;
        input [25:0] part2;
        input [25:0] part1;
        input [25:0] part0;
        begin
            whole = {{1{part3[24]}}, part3, 15'd0} + {{5{part2[25]}}, part2, 10'd0}
                    + {{10{part1[25]}}, part1, 5'd0} + {{15{part0[25]}}, part0};
        end
    endfunction

    reg                 m2_valid;
    reg [2:0]           m2_acc;
    reg                 m2_first;
    reg                 m2_last;
    reg                 m2_conj;
    reg [TAG_WIDTH-1:0] m2_tag;
    reg signed [40:0]   prod_ii;
    reg signed [40:0]   prod_qq;
    reg signed [40:0]   prod_iq;
    reg signed [40:0]   prod_qi;

    always @(posedge clk) begin
        if (!rst_n) begin
            m2_valid <= 1'b0;
        end else begin
            m2_valid <= m1_valid;
        end
    end

    wire m2_clk;

    pimc_clock_gate u_m2_gate (
        .clk         (clk),
        .enable      (m1_valid),
        .test_enable (scan_en),
        .gated_clk   (m2_clk)
    );

    always @(posedge m2_clk) begin
        m2_acc <= m1_acc;
        m2_first <= m1_first;
        m2_last <= m1_last;
        m2_conj <= m1_conj;
        m2_tag <= m1_tag;
        prod_ii <= whole(ii_part3, ii_part2, ii_part1, ii_part0);
        prod_qq <= whole(qq_part3, qq_part2, qq_part1, qq_part0);
        prod_iq <= whole(iq_part3, iq_part2, iq_part1, iq_part0);
        prod_qi <= whole(qi_part3, qi_part2, qi_part1, qi_part0);
    end

    // Third stage: the complex sum, conjugating b on request
    reg                 m3_valid;
    reg [2:0]           m3_acc;
    reg                 m3_first;
    reg                 m3_last;
    reg [TAG_WIDTH-1:0] m3_tag;
    reg signed [40:0]   m3_re;
    reg signed [40:0]   m3_im;

    always @(posedge clk) begin
        if (!rst_n) begin
            m3_valid <= 1'b0;
        end else begin
            m3_valid <= m2_valid;
        end
    end

    wire m3_clk;

    pimc_clock_gate u_m3_gate (
        .clk         (clk),
        .enable      (m2_valid),
        .test_enable (scan_en),
        .gated_clk   (m3_clk)
    );

    always @(posedge m3_clk) begin
        m3_acc <= m2_acc;
        m3_first <= m2_first;
        m3_last <= m2_last;
        m3_tag <= m2_tag;
        if (m2_conj) begin
            m3_re <= prod_ii + prod_qq;
            m3_im <= prod_qi - prod_iq;
        end else begin
            m3_re <= prod_ii - prod_qq;
            m3_im <= prod_qi + prod_iq;
        end
    end

    // Accumulate into the selected accumulator
    wire [43:0] prod_re = {{3{m3_re[40]}}, m3_re};
    wire [43:0] prod_im = {{3{m3_im[40]}}, m3_im};

    reg [43:0] acc_i [0:4];
    reg [43:0] acc_q [0:4];

    // One adder, fed by the selected accumulator or by zero for a first product
    reg [43:0] base_i;
    reg [43:0] base_q;

    always @(*) begin
        case (m3_acc)
            3'd0: begin
                base_i = acc_i[0];
                base_q = acc_q[0];
            end
            3'd1: begin
                base_i = acc_i[1];
                base_q = acc_q[1];
            end
            3'd2: begin
                base_i = acc_i[2];
                base_q = acc_q[2];
            end
            3'd3: begin
                base_i = acc_i[3];
                base_q = acc_q[3];
            end
            default: begin
                base_i = acc_i[4];
                base_q = acc_q[4];
            end
        endcase
        if (m3_first) begin
            base_i = 44'd0;
            base_q = 44'd0;
        end
    end

    wire [43:0] next_i = base_i + prod_re;
    wire [43:0] next_q = base_q + prod_im;

    // Chain accumulators, one clock gate each
    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_chain
            wire chain_clk;

            pimc_clock_gate u_chain_gate (
                .clk         (clk),
                .enable      (m3_valid && m3_acc == chain),
                .test_enable (scan_en),
                .gated_clk   (chain_clk)
            );

            always @(posedge chain_clk) begin
                acc_i[chain] <= next_i;
                acc_q[chain] <= next_q;
            end

            assign chain_acc[88*chain+43:88*chain] = acc_i[chain];
            assign chain_acc[88*chain+87:88*chain+44] = acc_q[chain];
        end
    endgenerate

    // Result accumulator and its tag, which the updater reads only with res_valid
    wire result_clk;

    pimc_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (m3_valid && m3_acc == 3'd4),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        acc_i[4] <= next_i;
        acc_q[4] <= next_q;
        res_tag <= m3_tag;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= m3_valid && m3_last && m3_acc == 3'd4;
        end
    end

    assign res_i = acc_i[4];
    assign res_q = acc_q[4];

endmodule
