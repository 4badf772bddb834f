// Store unit of one lane

module pimc_dp_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [2:0]  in_kind,
    input  wire [3:0]  in_index_a,
    input  wire [3:0]  in_index_b,
    input  wire [43:0] in_prod_i,
    input  wire [43:0] in_prod_q,
    input  wire [19:0] in_old_i,
    input  wire [19:0] in_old_q,
    input  wire        in_held,
    input  wire [7:0]  shift_k,
    input  wire [7:0]  shift_u,
    input  wire [7:0]  shift_old_p,
    input  wire [7:0]  shift_prod_p,
    input  wire [31:0] shift_old_w,
    input  wire [31:0] shift_prod_w,
    input  wire [5:0]  delta_bit,
    input  wire [2:0]  lambda_extra,
    output reg         out_valid,
    output reg  [2:0]  out_kind,
    output reg  [3:0]  out_index_a,
    output reg  [3:0]  out_index_b,
    output reg  [19:0] out_i,
    output reg  [19:0] out_q,
    output reg         out_saturated
);

    localparam [2:0] KIND_K = 3'd3;
    localparam [2:0] KIND_P = 3'd4;
    localparam [2:0] KIND_W = 3'd5;
    localparam [2:0] KIND_U = 3'd6;

    // Shift left with 44-bit saturation, or right with rounding to even.
    // One shifter serves both ways: the value sits 45 bits up in a wide
    // field, and the bit below the result is the rounding bit. This stage
    // gives the shifted value with its rounding bit, the sticky bit and the
    // overflow; the next stage rounds and saturates.
    function automatic [47:0] align;
        input [43:0] value;
        input [7:0]  shift;
        reg   [299:0] field;
        reg   [44:0]  moved;
        reg   [7:0]   distance;
        reg   [7:0]   amount;
        reg   [5:0]   spare;
        reg           sticky;
        integer       position;
        begin
            if (!shift[7] && shift > 8'd44) begin
                amount = 8'd44;
            end else if (shift[7] && shift < 8'hD4) begin
                amount = 8'hD4;
            end else begin
                amount = shift;
            end
            distance = 8'd44 - amount;
            field = {{211{value[43]}}, value, 45'd0};
            moved = field[{1'b0, distance}+:45];
            sticky = 1'b0;
            for (position = 0; position < 44; position = position + 1) begin
                if ({1'b0, position[6:0]} + 8'd1 < 8'd0 - amount && value[position]) begin
                    sticky = 1'b1;
                end
            end
            spare = 6'd43;
            for (position = 0; position < 43; position = position + 1) begin
                if (value[position] != value[43]) begin
                    spare = 6'd42 - position[5:0];
                end
            end
            align = {!amount[7] && |value && amount > {2'd0, spare}, amount[7] && sticky, moved, value[43]};
        end
    endfunction

    // Round the shifted value, or saturate it
    function automatic [44:0] settle;
        input [47:0] aligned;
        reg          overflow;
        reg          sticky;
        reg   [44:0] moved;
        begin
            overflow = aligned[47];
            sticky = aligned[46];
            moved = aligned[45:1];
            if (overflow) begin
                settle = {1'b0, aligned[0] ? {1'b1, 43'd0} : {1'b0, {43{1'b1}}}};
            end else begin
                settle = {sticky ? moved[0] : moved[0] && moved[1], moved[44:1]};
            end
        end
    endfunction

    // Register the inputs, shifts and controls of the operation
    reg        s0_valid;
    reg [2:0]  s0_kind;
    reg [3:0]  s0_index_a;
    reg [3:0]  s0_index_b;
    reg [43:0] s0_old_i;
    reg [43:0] s0_old_q;
    reg [43:0] s0_prod_i;
    reg [43:0] s0_prod_q;
    reg [7:0]  s0_shift_old;
    reg [7:0]  s0_shift_prod;
    reg        s0_subtract;
    reg        s0_divide;
    reg        s0_diagonal;
    reg [5:0]  s0_delta_bit;
    reg [2:0]  s0_extra;

    always @(posedge clk) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= in_valid;
        end
    end

    // The data registers of each stage are clocked only while the stage before holds a valid
    // operation, so they keep stale values in between. Only the valid flags carry a reset, and
    // they stay on clk so that a reset never waits for a gated clock. The outputs other than
    // out_valid hold their last result in the same way.
    wire s0_clk;

    pimc_clock_gate u_s0_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (s0_clk)
    );

    always @(posedge s0_clk) begin
        s0_kind <= in_kind;
        s0_index_a <= in_index_a;
        s0_index_b <= in_index_b;
        s0_prod_i <= in_prod_i;
        s0_prod_q <= in_prod_q;
        s0_subtract <= in_kind == KIND_P;
        s0_divide <= in_kind == KIND_P && !in_held;
        s0_diagonal <= in_kind == KIND_P && in_index_a == in_index_b;
        s0_delta_bit <= delta_bit;
        s0_extra <= lambda_extra;
        if (in_kind == KIND_P || in_kind == KIND_W) begin
            s0_old_i <= {{24{in_old_i[19]}}, in_old_i};
            s0_old_q <= {{24{in_old_q[19]}}, in_old_q};
        end else begin
            s0_old_i <= 44'd0;
            s0_old_q <= 44'd0;
        end
        case (in_kind)
            KIND_K: begin
                s0_shift_old <= 8'd0;
                s0_shift_prod <= shift_k;
            end
            KIND_U: begin
                s0_shift_old <= 8'd0;
                s0_shift_prod <= shift_u;
            end
            KIND_P: begin
                s0_shift_old <= shift_old_p;
                s0_shift_prod <= shift_prod_p;
            end
            default: begin
                s0_shift_old <= shift_old_w[8*in_index_b[1:0]+:8];
                s0_shift_prod <= shift_prod_w[8*in_index_b[1:0]+:8];
            end
        endcase
    end

    // Shift the operands, keeping their rounding flags
    reg        sa_valid;
    reg [2:0]  sa_kind;
    reg [3:0]  sa_index_a;
    reg [3:0]  sa_index_b;
    reg [47:0] sa_old_i;
    reg [47:0] sa_old_q;
    reg [47:0] sa_prod_i;
    reg [47:0] sa_prod_q;
    reg        sa_subtract;
    reg        sa_divide;
    reg        sa_diagonal;
    reg [5:0]  sa_delta_bit;
    reg [2:0]  sa_extra;

    always @(posedge clk) begin
        if (!rst_n) begin
            sa_valid <= 1'b0;
        end else begin
            sa_valid <= s0_valid;
        end
    end

    wire sa_clk;

    pimc_clock_gate u_sa_gate (
        .clk         (clk),
        .enable      (s0_valid),
        .test_enable (scan_en),
        .gated_clk   (sa_clk)
    );

    always @(posedge sa_clk) begin
        sa_kind <= s0_kind;
        sa_index_a <= s0_index_a;
        sa_index_b <= s0_index_b;
        sa_subtract <= s0_subtract;
        sa_divide <= s0_divide;
        sa_diagonal <= s0_diagonal;
        sa_delta_bit <= s0_delta_bit;
        sa_extra <= s0_extra;
        sa_old_i <= align(s0_old_i, s0_shift_old);
        sa_old_q <= align(s0_old_q, s0_shift_old);
        sa_prod_i <= align(s0_prod_i, s0_shift_prod);
        sa_prod_q <= align(s0_prod_q, s0_shift_prod);
    end

    wire [44:0] old_i_aligned = settle(sa_old_i);
    wire [44:0] old_q_aligned = settle(sa_old_q);
    wire [44:0] prod_i_aligned = settle(sa_prod_i);
    wire [44:0] prod_q_aligned = settle(sa_prod_q);

    // Round or saturate the shifted operands
    reg        s1_valid;
    reg [2:0]  s1_kind;
    reg [3:0]  s1_index_a;
    reg [3:0]  s1_index_b;
    reg [43:0] s1_old_i;
    reg [43:0] s1_old_q;
    reg [43:0] s1_prod_i;
    reg [43:0] s1_prod_q;
    reg [3:0]  s1_increment;
    reg        s1_saturated;
    reg        s1_subtract;
    reg        s1_divide;
    reg        s1_diagonal;
    reg [5:0]  s1_delta_bit;
    reg [2:0]  s1_extra;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= sa_valid;
        end
    end

    wire s1_clk;

    pimc_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (sa_valid),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_kind <= sa_kind;
        s1_index_a <= sa_index_a;
        s1_index_b <= sa_index_b;
        s1_subtract <= sa_subtract;
        s1_divide <= sa_divide;
        s1_diagonal <= sa_diagonal;
        s1_delta_bit <= sa_delta_bit;
        s1_extra <= sa_extra;
        s1_old_i <= old_i_aligned[43:0];
        s1_old_q <= old_q_aligned[43:0];
        s1_prod_i <= prod_i_aligned[43:0];
        s1_prod_q <= prod_q_aligned[43:0];
        s1_increment <= {prod_q_aligned[44], prod_i_aligned[44], old_q_aligned[44], old_i_aligned[44]};
        s1_saturated <= sa_old_i[47] | sa_old_q[47] | sa_prod_i[47] | sa_prod_q[47];
    end

    // Add or subtract the product
    wire [45:0] s1_old_i_ext = {{2{s1_old_i[43]}}, s1_old_i};
    wire [45:0] s1_old_q_ext = {{2{s1_old_q[43]}}, s1_old_q};
    wire [45:0] s1_prod_i_ext = {{2{s1_prod_i[43]}}, s1_prod_i};
    wire [45:0] s1_prod_q_ext = {{2{s1_prod_q[43]}}, s1_prod_q};
    wire [45:0] s1_prod_i_sel = s1_subtract ? ~s1_prod_i_ext : s1_prod_i_ext;
    wire [45:0] s1_prod_q_sel = s1_subtract ? ~s1_prod_q_ext : s1_prod_q_ext;
    wire [1:0]  carry_i = {1'b0, s1_increment[0]} + {1'b0, s1_subtract ^ s1_increment[2]};
    wire [1:0]  carry_q = {1'b0, s1_increment[1]} + {1'b0, s1_subtract ^ s1_increment[3]};

    reg        s2_valid;
    reg [2:0]  s2_kind;
    reg [3:0]  s2_index_a;
    reg [3:0]  s2_index_b;
    reg [45:0] s2_i;
    reg [45:0] s2_q;
    reg        s2_saturated;
    reg        s2_divide;
    reg        s2_diagonal;
    reg [5:0]  s2_delta_bit;
    reg [2:0]  s2_extra;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    wire s2_clk;

    pimc_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_kind <= s1_kind;
        s2_index_a <= s1_index_a;
        s2_index_b <= s1_index_b;
        s2_divide <= s1_divide;
        s2_diagonal <= s1_diagonal;
        s2_delta_bit <= s1_delta_bit;
        s2_extra <= s1_extra;
        s2_i <= s1_old_i_ext + s1_prod_i_sel + {44'd0, carry_i};
        s2_q <= s1_old_q_ext + s1_prod_q_sel + {44'd0, carry_q};
        s2_saturated <= s1_saturated;
    end

    // Shift for the first step of the division by lambda, and test delta.
    // The shift by m is a fixed shift by 6 and a small one by m - 6.
    wire [45:0] s2_i_six = $signed(s2_i) >>> 6;
    wire [45:0] s2_q_six = $signed(s2_q) >>> 6;
    wire [45:0] delta_value = 46'd1 << s2_delta_bit;
    wire        reached = s2_diagonal && !s2_i[45] && s2_i >= delta_value && s2_delta_bit < 6'd46;

    reg        s3_valid;
    reg [2:0]  s3_kind;
    reg [3:0]  s3_index_a;
    reg [3:0]  s3_index_b;
    reg [45:0] s3_i;
    reg [45:0] s3_q;
    reg [45:0] s3_i_term;
    reg [45:0] s3_q_term;
    reg        s3_divide;
    reg        s3_saturated;
    reg [2:0]  s3_extra;

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    wire s3_clk;

    pimc_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge s3_clk) begin
        s3_kind <= s2_kind;
        s3_index_a <= s2_index_a;
        s3_index_b <= s2_index_b;
        s3_divide <= s2_divide && !reached;
        s3_saturated <= s2_saturated;
        s3_extra <= s2_extra;
        s3_i <= s2_i;
        s3_q <= s2_q;
        s3_i_term <= $signed(s2_i_six) >>> s2_extra;
        s3_q_term <= $signed(s2_q_six) >>> s2_extra;
    end

    // Take the first step
    reg        s4_valid;
    reg [2:0]  s4_kind;
    reg [3:0]  s4_index_a;
    reg [3:0]  s4_index_b;
    reg [45:0] s4_i;
    reg [45:0] s4_q;
    reg        s4_divide;
    reg        s4_saturated;
    reg [2:0]  s4_extra;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    wire s4_clk;

    pimc_clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always @(posedge s4_clk) begin
        s4_kind <= s3_kind;
        s4_index_a <= s3_index_a;
        s4_index_b <= s3_index_b;
        s4_divide <= s3_divide;
        s4_saturated <= s3_saturated;
        s4_extra <= s3_extra;
        if (s3_divide) begin
            s4_i <= s3_i + s3_i_term;
            s4_q <= s3_q + s3_q_term;
        end else begin
            s4_i <= s3_i;
            s4_q <= s3_q;
        end
    end

    // Shift for the second step, by 12 and then by 2(m - 6)
    wire [3:0]  double_extra = {s4_extra, 1'b0};
    wire [45:0] s4_i_twelve = $signed(s4_i) >>> 12;
    wire [45:0] s4_q_twelve = $signed(s4_q) >>> 12;

    reg        s5_valid;
    reg [2:0]  s5_kind;
    reg [3:0]  s5_index_a;
    reg [3:0]  s5_index_b;
    reg [45:0] s5_i;
    reg [45:0] s5_q;
    reg [45:0] s5_i_term;
    reg [45:0] s5_q_term;
    reg        s5_divide;
    reg        s5_saturated;

    always @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
        end
    end

    wire s5_clk;

    pimc_clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (s4_valid),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always @(posedge s5_clk) begin
        s5_kind <= s4_kind;
        s5_index_a <= s4_index_a;
        s5_index_b <= s4_index_b;
        s5_divide <= s4_divide;
        s5_saturated <= s4_saturated;
        s5_i <= s4_i;
        s5_q <= s4_q;
        s5_i_term <= $signed(s4_i_twelve) >>> double_extra;
        s5_q_term <= $signed(s4_q_twelve) >>> double_extra;
    end

    // Take the second step
    reg        s6_valid;
    reg [2:0]  s6_kind;
    reg [3:0]  s6_index_a;
    reg [3:0]  s6_index_b;
    reg [45:0] s6_i;
    reg [45:0] s6_q;
    reg        s6_saturated;

    always @(posedge clk) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= s5_valid;
        end
    end

    wire s6_clk;

    pimc_clock_gate u_s6_gate (
        .clk         (clk),
        .enable      (s5_valid),
        .test_enable (scan_en),
        .gated_clk   (s6_clk)
    );

    always @(posedge s6_clk) begin
        s6_kind <= s5_kind;
        s6_index_a <= s5_index_a;
        s6_index_b <= s5_index_b;
        s6_saturated <= s5_saturated;
        if (s5_divide) begin
            s6_i <= s5_i + s5_i_term;
            s6_q <= s5_q + s5_q_term;
        end else begin
            s6_i <= s5_i;
            s6_q <= s5_q;
        end
    end

    // Find the rounding bits of the store
    wire inc_i = s6_i[19] & ((|s6_i[18:0]) | s6_i[20]);
    wire inc_q = s6_q[19] & ((|s6_q[18:0]) | s6_q[20]);

    reg        s7_valid;
    reg [2:0]  s7_kind;
    reg [3:0]  s7_index_a;
    reg [3:0]  s7_index_b;
    reg [25:0] s7_i;
    reg [25:0] s7_q;
    reg        s7_inc_i;
    reg        s7_inc_q;
    reg        s7_saturated;

    always @(posedge clk) begin
        if (!rst_n) begin
            s7_valid <= 1'b0;
        end else begin
            s7_valid <= s6_valid;
        end
    end

    wire s7_clk;

    pimc_clock_gate u_s7_gate (
        .clk         (clk),
        .enable      (s6_valid),
        .test_enable (scan_en),
        .gated_clk   (s7_clk)
    );

    always @(posedge s7_clk) begin
        s7_kind <= s6_kind;
        s7_index_a <= s6_index_a;
        s7_index_b <= s6_index_b;
        s7_i <= s6_i[45:20];
        s7_q <= s6_q[45:20];
        s7_inc_i <= inc_i;
        s7_inc_q <= inc_q;
        s7_saturated <= s6_saturated;
    end

    // Round and saturate to 20 bits
    wire [26:0] rounded_i = {s7_i[25], s7_i} + {26'd0, s7_inc_i};
    wire [26:0] rounded_q = {s7_q[25], s7_q} + {26'd0, s7_inc_q};
    wire        high_i = !rounded_i[26] && |rounded_i[25:19];
    wire        low_i = rounded_i[26] && !(&rounded_i[25:19]);
    wire        high_q = !rounded_q[26] && |rounded_q[25:19];
    wire        low_q = rounded_q[26] && !(&rounded_q[25:19]);
    wire        diagonal_out = s7_kind == KIND_P && s7_index_a == s7_index_b;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= s7_valid;
        end
    end

    wire out_clk;

    pimc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (s7_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_kind <= s7_kind;
        out_index_a <= s7_index_a;
        out_index_b <= s7_index_b;
        out_saturated <= s7_valid && (s7_saturated || high_i || low_i || (!diagonal_out && (high_q || low_q)));
        if (high_i) begin
            out_i <= 20'h7FFFF;
        end else if (low_i) begin
            out_i <= 20'h80000;
        end else begin
            out_i <= rounded_i[19:0];
        end
        if (diagonal_out) begin
            out_q <= 20'd0;
        end else if (high_q) begin
            out_q <= 20'h7FFFF;
        end else if (low_q) begin
            out_q <= 20'h80000;
        end else begin
            out_q <= rounded_q[19:0];
        end
    end

endmodule
