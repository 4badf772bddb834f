// Alpha and its reciprocal

module pimc_dp_recip #(
    parameter FIXED = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [43:0] phi_u,
    input  wire [5:0]  exp_u,
    input  wire [3:0]  lambda_m,
    output reg         done,
    output reg  [19:0] r_mant,
    output reg  [6:0]  r_exp
);

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] SCALE = 4'd1;
    localparam [3:0] ROUND_B = 4'd2;
    localparam [3:0] CARRY_B = 4'd3;
    localparam [3:0] ADD = 4'd4;
    localparam [3:0] CARRY_A = 4'd5;
    localparam [3:0] NORMALIZE = 4'd6;
    localparam [3:0] ROUND_A = 4'd7;
    localparam [3:0] SETTLE = 4'd8;
    localparam [3:0] DIVIDE = 4'd9;
    localparam [3:0] FINISH = 4'd10;

    reg [3:0]  state;
    reg [61:0] value;
    reg [6:0]  shift;
    reg [24:0] lambda_term;
    reg        add_lambda;
    reg        carry;
    reg        round_bit;
    reg        sticky;
    reg [5:0]  length;
    reg [23:0] divisor;
    reg [24:0] remainder;
    reg [19:0] quotient;
    reg [4:0]  step;

    // One adder of 31 bits, the low half first and the carry into the high
    // half in the next cycle: rounding increments and the lambda term
    wire        increment = round_bit && (sticky || value[0]);
    wire [30:0] addend = add_lambda ? {6'd0, lambda_term} : {30'd0, increment};
    wire [31:0] low_total = {1'b0, value[30:0]} + {1'b0, addend};
    wire [30:0] high_total = value[61:31] + {30'd0, carry};

    // One restoring step, the sign of one difference deciding
    wire [24:0] doubled = {remainder[23:0], 1'b0};
    wire [25:0] difference = {1'b0, doubled} - {2'd0, divisor};
    wire        fits = !difference[25];

    // Quotient rounding from the remainder
    wire [25:0] twice_rest = {remainder, 1'b0};
    wire        q_inc = twice_rest > {2'd0, divisor} || (twice_rest == {2'd0, divisor} && quotient[0]);
    wire [20:0] q_rounded = {1'b0, quotient} + {20'd0, q_inc};

    wire [61:0] start_value = phi_u[43] ? 62'd0 : {18'd0, phi_u};
    wire [6:0]  start_shift = 7'd10 - {exp_u[5], exp_u};

    // Whole shifts of one cycle each, for a reciprocal of fixed length: the
    // scaling of B+ by 2^(10 - E_u) as it is taken, and the normalization
    // to 24 bits after a leading-one search
    wire [6:0]  right_amount = start_shift[6] ? 7'd0 : start_shift;
    wire [6:0]  left_amount = start_shift[6] ? 7'd0 - start_shift : 7'd0;
    wire [61:0] left_scaled = start_value << left_amount;
    wire [61:0] right_scaled = start_value >> right_amount;
    wire [61:0] below_scale = right_amount == 7'd0 ? 62'd0 : start_value & ((62'd1 << (right_amount - 7'd1)) - 62'd1);
    wire [61:0] scaled = start_shift[6] ? left_scaled : right_scaled;
    wire        scaled_round = right_amount != 7'd0 && start_value[right_amount - 7'd1];
    wire        scaled_sticky = below_scale != 62'd0;

    reg  [5:0]  excess;
    integer     position;

    always @(*) begin
        excess = 6'd0;
        for (position = 24; position < 62; position = position + 1) begin
            if (value[position]) begin
                excess = position[5:0] - 6'd23;
            end
        end
    end

    wire [61:0] normalized = value >> excess;
    wire [61:0] below_normal = excess == 6'd0 ? 62'd0 : value & ((62'd1 << (excess - 6'd1)) - 62'd1);
    wire        normalized_round = excess != 6'd0 && value[excess - 6'd1];
    wire        normalized_sticky = below_normal != 62'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= FIXED != 0 ? ROUND_B : SCALE;
                    end
                end
                SCALE: begin
                    if (shift == 7'd0) begin
                        state <= ROUND_B;
                    end
                end
                ROUND_B: begin
                    state <= CARRY_B;
                end
                CARRY_B: begin
                    state <= ADD;
                end
                ADD: begin
                    state <= CARRY_A;
                end
                CARRY_A: begin
                    state <= NORMALIZE;
                end
                NORMALIZE: begin
                    if (value[61:24] == 38'd0 || FIXED != 0) begin
                        state <= ROUND_A;
                    end
                end
                ROUND_A: begin
                    state <= SETTLE;
                end
                SETTLE: begin
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    if (step == 5'd19) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                    done <= 1'b1;
                end
            endcase
        end
    end

    // The unit's registers run only while it works. With the serial
    // normalizer they stay on clk.
    wire unit_clk;

    generate
        if (FIXED != 0) begin : g_gated
            pimc_clock_gate u_unit_gate (
                .clk         (clk),
                .enable      (start || state != IDLE),
                .test_enable (scan_en),
                .gated_clk   (unit_clk)
            );
        end else begin : g_free
            assign unit_clk = clk;
        end
    endgenerate

    always @(posedge unit_clk) begin
        case (state)
            IDLE: begin
                if (FIXED != 0) begin
                    value <= scaled;
                    round_bit <= scaled_round;
                    sticky <= scaled_sticky;
                end else begin
                    value <= start_value;
                    round_bit <= 1'b0;
                    sticky <= 1'b0;
                end
                shift <= start_shift;
                lambda_term <= (25'd1 << 24) - (25'd1 << (5'd24 - {1'b0, lambda_m}));
                add_lambda <= 1'b0;
            end

            // Scale B+ to 2^-24 one bit a cycle, keeping the rounding bits
            SCALE: begin
                if (shift[6]) begin
                    value <= {value[60:0], 1'b0};
                    shift <= shift + 7'd1;
                end else if (shift != 7'd0) begin
                    value <= {1'b0, value[61:1]};
                    round_bit <= value[0];
                    sticky <= sticky | round_bit;
                    shift <= shift - 7'd1;
                end
            end
            ROUND_B: begin
                value[30:0] <= low_total[30:0];
                carry <= low_total[31];
                round_bit <= 1'b0;
                sticky <= 1'b0;
            end
            CARRY_B: begin
                value[61:31] <= high_total;
                add_lambda <= 1'b1;
            end
            ADD: begin
                value[30:0] <= low_total[30:0];
                carry <= low_total[31];
                length <= 6'd24;
                add_lambda <= 1'b0;
            end
            CARRY_A: begin
                value[61:31] <= high_total;
            end

            // Bring alpha below 2^24, counting its bit length
            NORMALIZE: begin
                if (FIXED != 0) begin
                    value <= normalized;
                    round_bit <= normalized_round;
                    sticky <= normalized_sticky;
                    length <= 6'd24 + excess;
                end else if (value[61:24] != 38'd0) begin
                    value <= {1'b0, value[61:1]};
                    round_bit <= value[0];
                    sticky <= sticky | round_bit;
                    length <= length + 6'd1;
                end
            end
            ROUND_A: begin
                value[30:0] <= low_total[30:0];
            end
            SETTLE: begin
                if (value[24]) begin
                    divisor <= 24'h800000;
                    length <= length + 6'd1;
                end else begin
                    divisor <= value[23:0];
                end
                remainder <= 25'h0400000;
                quotient <= 20'd0;
                step <= 5'd0;
            end
            DIVIDE: begin
                step <= step + 5'd1;
                quotient <= {quotient[18:0], fits};
                if (fits) begin
                    remainder <= difference[24:0];
                end else begin
                    remainder <= doubled;
                end
            end
            default: begin
                if (q_rounded > 21'h7FFFF) begin
                    r_mant <= 20'h7FFFF;
                end else begin
                    r_mant <= q_rounded[19:0];
                end
                r_exp <= 7'd25 - {1'b0, length};
            end
        endcase
    end

endmodule
