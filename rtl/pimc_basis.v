// Basis generator and term buffers

module pimc_basis (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         tx_strobe,
    input  wire [23:0]  tx_num,
    input  wire [127:0] tx_current,
    input  wire [7:0]   tx_filled,
    output reg  [3:0]   hist_re,
    output reg  [5:0]   hist_raddr,
    input  wire [255:0] hist_rdata,
    input  wire [11:0]  slot_used,
    input  wire [251:0] slot_desc,
    input  wire         cand_valid,
    input  wire [20:0]  cand_desc,
    input  wire [7:0]   cand_tag,
    input  wire         snap_req,
    input  wire [23:0]  snap_num,
    output reg          snap_hit,
    output reg  [383:0] snap_terms,
    output reg  [11:0]  snap_live,
    output reg  [3:0]   snap_cand_slot,
    output reg          snap_cand_valid,
    output reg  [7:0]   snap_cand_tag,
    input  wire         win_req,
    input  wire [9:0]   win_addr,
    output reg          win_ack,
    output reg  [31:0]  win_rdata
);

    integer i;

    // Find the lowest free slot
    reg [3:0] free_slot;
    reg       free_found;

    always @(*) begin
        free_slot = 4'd0;
        free_found = 1'b0;
        for (i = 11; i >= 0; i = i - 1) begin
            if (!slot_used[i]) begin
                free_slot = i[3:0];
                free_found = 1'b1;
            end
        end
    end

    wire cand_placed = cand_valid & free_found;

    // Place the candidate
    reg [11:0]  start_active;
    reg [251:0] start_desc;

    always @(*) begin
        for (i = 0; i < 12; i = i + 1) begin
            start_active[i] = slot_used[i] | (cand_placed & (free_slot == i[3:0]));
            start_desc[21*i +: 21] = slot_used[i] ? slot_desc[21*i +: 21] : cand_desc;
        end
    end

    // Latch the build inputs.
    // tx_current is copied because the next strobe can change it before the last read.
    wire        build_clk;
    reg [11:0]  build_active;
    reg [251:0] build_desc;
    reg [127:0] build_current;
    reg [6:0]   build_index;
    reg [7:0]   build_filled;
    reg [1:0]   build_buffer;
    reg [1:0]   next_buffer;

    pimc_clock_gate u_build_gate (
        .clk         (clk),
        .enable      (tx_strobe),
        .test_enable (scan_en),
        .gated_clk   (build_clk)
    );

    always @(posedge build_clk) begin
        build_active <= start_active;
        build_desc <= start_desc;
        build_current <= tx_current;
        build_index <= tx_num[6:0];
        build_filled <= tx_filled;
        build_buffer <= next_buffer;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_buffer <= 2'd0;
        end else if (tx_strobe) begin
            next_buffer <= (next_buffer == 2'd2) ? 2'd0 : next_buffer + 2'd1;
        end
    end

    // Step through slots and operands
    reg       seq_active;
    reg [3:0] seq_term;
    reg [1:0] seq_operand;

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_active <= 1'b0;
            seq_term <= 4'd0;
            seq_operand <= 2'd0;
        end else if (tx_strobe) begin
            seq_active <= 1'b1;
            seq_term <= 4'd0;
            seq_operand <= 2'd0;
        end else if (seq_active) begin
            if (seq_operand == 2'd2) begin
                seq_operand <= 2'd0;
                seq_term <= seq_term + 4'd1;
                if (seq_term == 4'd11) begin
                    seq_active <= 1'b0;
                end
            end else begin
                seq_operand <= seq_operand + 2'd1;
            end
        end
    end

    // Form the operand address
    wire [335:0] desc_table = {84'd0, build_desc};
    wire [15:0]  active_table = {4'd0, build_active};
    wire [20:0]  seq_desc = desc_table[21*seq_term +: 21];
    wire         seq_slot_active = active_table[seq_term];
    wire [6:0]  delay = seq_desc[6:0];
    wire [3:0]  offset_b = seq_desc[16:13];
    wire [3:0]  offset_c = seq_desc[20:17];
    wire [3:0]  offset = (seq_operand == 2'd1) ? offset_b : ((seq_operand == 2'd2) ? offset_c : 4'd0);
    wire [1:0]  chain = (seq_operand == 2'd0) ? seq_desc[8:7] : ((seq_operand == 2'd1) ? seq_desc[10:9] : seq_desc[12:11]);
    wire [7:0]  age = {1'b0, delay} + {4'd0, offset};
    wire        operand_valid = seq_active & seq_slot_active & (age < build_filled);
    wire        age_zero = (age == 8'd0);
    wire [6:0]  sample_index = build_index - age[6:0];
    wire [31:0] current_chain = build_current[32*chain +: 32];

    // Register the read
    reg        issue_valid;
    reg        issue_zero;
    reg        issue_half;
    reg [1:0]  issue_chain;
    reg [31:0] issue_current;

    always @(posedge clk) begin
        if (!rst_n) begin
            hist_re <= 4'd0;
            issue_valid <= 1'b0;
        end else begin
            hist_re <= {4{operand_valid & ~age_zero}} & (4'd1 << chain);
            issue_valid <= operand_valid;
        end
    end

    always @(posedge clk) begin
        hist_raddr <= sample_index[6:1];
        issue_zero <= age_zero;
        issue_half <= sample_index[0];
        issue_chain <= chain;
        issue_current <= current_chain;
    end

    // Track each read down the pipeline
    localparam DEPTH = 14;
    localparam TOKEN = 9;

    wire [TOKEN-1:0] token_new = {seq_active, seq_operand, seq_term, build_buffer};
    reg  [TOKEN*DEPTH-1:0] token_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            token_pipe <= {TOKEN*DEPTH{1'b0}};
        end else begin
            token_pipe <= {token_pipe[TOKEN*(DEPTH-1)-1:0], token_new};
        end
    end

    // Pick token fields by depth, depth 0 being the read cycle
    wire       present2 = token_pipe[TOKEN*2+8];
    wire [1:0] operand2 = token_pipe[TOKEN*2+7:TOKEN*2+6];
    wire       present3 = token_pipe[TOKEN*3+8];
    wire [1:0] operand3 = token_pipe[TOKEN*3+7:TOKEN*3+6];
    wire       present6 = token_pipe[TOKEN*6+8];
    wire [1:0] operand6 = token_pipe[TOKEN*6+7:TOKEN*6+6];
    wire       present7 = token_pipe[TOKEN*7+8];
    wire [1:0] operand7 = token_pipe[TOKEN*7+7:TOKEN*7+6];
    wire [1:0] operand9 = token_pipe[TOKEN*9+7:TOKEN*9+6];
    wire       present12 = token_pipe[TOKEN*12+8];
    wire [1:0] operand12 = token_pipe[TOKEN*12+7:TOKEN*12+6];
    wire       present13 = token_pipe[TOKEN*13+8];
    wire [1:0] operand13 = token_pipe[TOKEN*13+7:TOKEN*13+6];
    wire [3:0] write_term = token_pipe[TOKEN*13+5:TOKEN*13+2];
    wire [1:0] write_buffer = token_pipe[TOKEN*13+1:TOKEN*13];

    // Select the operand
    reg        data_valid;
    reg        data_zero;
    reg        data_half;
    reg [1:0]  data_chain;
    reg [31:0] data_current;

    always @(posedge clk) begin
        data_valid <= issue_valid;
        data_zero <= issue_zero;
        data_half <= issue_half;
        data_chain <= issue_chain;
        data_current <= issue_current;
    end

    wire [63:0] history_word = hist_rdata[64*data_chain +: 64];
    wire [31:0] history_sample = data_half ? history_word[63:32] : history_word[31:0];
    wire [31:0] operand_next = data_valid ? (data_zero ? data_current : history_sample) : 32'd0;

    reg [31:0] operand;

    always @(posedge clk) begin
        operand <= operand_next;
    end

    // Hold a, b and c
    reg [31:0] operand_a;
    reg [31:0] operand_b;
    reg [31:0] operand_c;
    reg [31:0] operand_c_delay;
    reg [31:0] operand_c_late;

    wire at2_a = present2 & (operand2 == 2'd0);
    wire at2_b = present2 & (operand2 == 2'd1);
    wire at2_c = present2 & (operand2 == 2'd2);
    wire at3_c = present3 & (operand3 == 2'd2);
    wire at6_c = present6 & (operand6 == 2'd2);

    // Gate each register by its load cycle, one in three
    wire at2_a_clk;
    wire at2_b_clk;
    wire at2_c_clk;
    wire at3_c_clk;
    wire at6_c_clk;

    pimc_clock_gate u_at2_a_gate (
        .clk         (clk),
        .enable      (at2_a),
        .test_enable (scan_en),
        .gated_clk   (at2_a_clk)
    );

    pimc_clock_gate u_at2_b_gate (
        .clk         (clk),
        .enable      (at2_b),
        .test_enable (scan_en),
        .gated_clk   (at2_b_clk)
    );

    pimc_clock_gate u_at2_c_gate (
        .clk         (clk),
        .enable      (at2_c),
        .test_enable (scan_en),
        .gated_clk   (at2_c_clk)
    );

    pimc_clock_gate u_at3_c_gate (
        .clk         (clk),
        .enable      (at3_c),
        .test_enable (scan_en),
        .gated_clk   (at3_c_clk)
    );

    pimc_clock_gate u_at6_c_gate (
        .clk         (clk),
        .enable      (at6_c),
        .test_enable (scan_en),
        .gated_clk   (at6_c_clk)
    );

    always @(posedge at2_a_clk) begin
        operand_a <= operand;
    end

    always @(posedge at2_b_clk) begin
        operand_b <= operand;
    end

    always @(posedge at2_c_clk) begin
        operand_c <= operand;
    end

    always @(posedge at3_c_clk) begin
        operand_c_delay <= operand_c;
    end

    always @(posedge at6_c_clk) begin
        operand_c_late <= operand_c_delay;
    end

    // Multiply a by b
    wire signed [15:0] a_i = operand_a[15:0];
    wire signed [15:0] a_q = operand_a[31:16];
    wire signed [15:0] b_now_i = operand[15:0];
    wire signed [15:0] b_i = operand_b[15:0];
    wire signed [15:0] b_q = operand_b[31:16];
    wire [1:0] phase1 = operand3;

    reg signed [16:0] first_x;
    reg signed [16:0] first_y;

    always @(*) begin
        case (phase1)
            2'd0: begin
                first_x = {a_i[15], a_i} + {a_q[15], a_q};
                first_y = {b_now_i[15], b_now_i};
            end
            2'd1: begin
                first_x = {b_q[15], b_q} - {b_i[15], b_i};
                first_y = {a_i[15], a_i};
            end
            default: begin
                first_x = {b_i[15], b_i} + {b_q[15], b_q};
                first_y = {a_q[15], a_q};
            end
        endcase
    end

    reg signed [16:0] mult1_x;
    reg signed [16:0] mult1_y;
    reg signed [25:0] mult1_low;
    reg signed [25:0] mult1_high;
    reg signed [33:0] product1;

    wire signed [8:0] mult1_y_low = {1'b0, mult1_y[7:0]};
    wire signed [8:0] mult1_y_high = mult1_y[16:8];

    always @(posedge clk) begin
        mult1_x <= first_x;
        mult1_y <= first_y;
        mult1_low <= mult1_x * mult1_y_low;
        mult1_high <= mult1_x * mult1_y_high;
        product1 <= {mult1_high, 8'd0} + {{8{mult1_low[25]}}, mult1_low};
    end

    // Combine and round p
    reg signed [33:0] first_k1;
    reg signed [34:0] p_q_sum;
    reg signed [34:0] p_i_sum;
    reg signed [15:0] p16_q;
    reg signed [15:0] p16_i;

    wire at6_a = present6 & (operand6 == 2'd0);
    wire at6_b = present6 & (operand6 == 2'd1);
    wire at7_b = present7 & (operand7 == 2'd1);
    wire at7_c = present7 & (operand7 == 2'd2);
    wire at6_a_clk;
    wire at6_b_clk;
    wire at7_b_clk;
    wire at7_c_clk;

    pimc_clock_gate u_at6_a_gate (
        .clk         (clk),
        .enable      (at6_a),
        .test_enable (scan_en),
        .gated_clk   (at6_a_clk)
    );

    pimc_clock_gate u_at6_b_gate (
        .clk         (clk),
        .enable      (at6_b),
        .test_enable (scan_en),
        .gated_clk   (at6_b_clk)
    );

    pimc_clock_gate u_at7_b_gate (
        .clk         (clk),
        .enable      (at7_b),
        .test_enable (scan_en),
        .gated_clk   (at7_b_clk)
    );

    pimc_clock_gate u_at7_c_gate (
        .clk         (clk),
        .enable      (at7_c),
        .test_enable (scan_en),
        .gated_clk   (at7_c_clk)
    );

    always @(posedge at6_a_clk) begin
        first_k1 <= product1;
    end

    always @(posedge at6_b_clk) begin
        p_q_sum <= {first_k1[33], first_k1} + {product1[33], product1};
    end

    always @(posedge at6_c_clk) begin
        p_i_sum <= {first_k1[33], first_k1} - {product1[33], product1};
    end

    always @(posedge at7_b_clk) begin
        p16_q <= round_sat(p_q_sum);
    end

    always @(posedge at7_c_clk) begin
        p16_i <= round_sat(p_i_sum);
    end

    // Multiply p16 by conj(c).
    // Use cI + cQ rather than -cI - cQ, which would need 18 bits at -2^15.
    wire signed [15:0] c_i = operand_c_late[15:0];
    wire signed [15:0] c_q = operand_c_late[31:16];
    wire [1:0] phase2 = operand9;

    reg signed [16:0] second_x;
    reg signed [16:0] second_y;

    always @(*) begin
        case (phase2)
            2'd0: begin
                second_x = {p16_q[15], p16_q};
                second_y = {c_i[15], c_i} - {c_q[15], c_q};
            end
            2'd1: begin
                second_x = {p16_i[15], p16_i};
                second_y = {c_i[15], c_i} + {c_q[15], c_q};
            end
            default: begin
                second_x = {p16_i[15], p16_i} + {p16_q[15], p16_q};
                second_y = {c_i[15], c_i};
            end
        endcase
    end

    reg signed [16:0] mult2_x;
    reg signed [16:0] mult2_y;
    reg signed [25:0] mult2_low;
    reg signed [25:0] mult2_high;
    reg signed [33:0] product2;

    wire signed [8:0] mult2_y_low = {1'b0, mult2_y[7:0]};
    wire signed [8:0] mult2_y_high = mult2_y[16:8];

    always @(posedge clk) begin
        mult2_x <= second_x;
        mult2_y <= second_y;
        mult2_low <= mult2_x * mult2_y_low;
        mult2_high <= mult2_x * mult2_y_high;
        product2 <= {mult2_high, 8'd0} + {{8{mult2_low[25]}}, mult2_low};
    end

    // Combine and round the term.
    // The sums carry the half already, so the last stage only clears the LSB on a tie.
    localparam [34:0] ROUND_HALF = 35'd16384;

    reg signed [33:0] second_k3;
    reg signed [33:0] second_k2;
    reg signed [34:0] t_i_sum;
    reg signed [34:0] t_q_sum;

    wire at12_a = present12 & (operand12 == 2'd0);
    wire at12_b = present12 & (operand12 == 2'd1);
    wire at12_c = present12 & (operand12 == 2'd2);
    wire at13_c = present13 & (operand13 == 2'd2);
    wire at12_a_clk;
    wire at12_b_clk;
    wire at12_c_clk;

    pimc_clock_gate u_at12_a_gate (
        .clk         (clk),
        .enable      (at12_a),
        .test_enable (scan_en),
        .gated_clk   (at12_a_clk)
    );

    pimc_clock_gate u_at12_b_gate (
        .clk         (clk),
        .enable      (at12_b),
        .test_enable (scan_en),
        .gated_clk   (at12_b_clk)
    );

    pimc_clock_gate u_at12_c_gate (
        .clk         (clk),
        .enable      (at12_c),
        .test_enable (scan_en),
        .gated_clk   (at12_c_clk)
    );

    always @(posedge at12_a_clk) begin
        second_k3 <= product2;
    end

    always @(posedge at12_b_clk) begin
        second_k2 <= product2;
    end

    always @(posedge at12_c_clk) begin
        t_i_sum <= {product2[33], product2} - {second_k3[33], second_k3} + ROUND_HALF;
        t_q_sum <= {product2[33], product2} - {second_k2[33], second_k2} + ROUND_HALF;
    end

    wire [31:0] term_value = {round_biased(t_q_sum), round_biased(t_i_sum)};

    // Round half to even and saturate
    function automatic [15:0] round_sat;
        input [34:0] value;
        reg [19:0] quotient;
        reg        round_up;
        reg [19:0] rounded;
        begin
            quotient = value[34:15];
            round_up = value[14] & ((value[13:0] != 14'd0) | quotient[0]);
            rounded = quotient + {19'd0, round_up};
            if (!rounded[19] && (rounded[18:15] != 4'd0)) begin
                round_sat = 16'h7FFF;
            end else if (rounded[19] && (rounded[18:15] != 4'hF)) begin
                round_sat = 16'h8000;
            end else begin
                round_sat = rounded[15:0];
            end
        end
    endfunction

    // Round y - 2^14 half to even and saturate, given y
    function automatic [15:0] round_biased;
        input [34:0] value;
        reg [19:0] quotient;
        begin
            quotient = {value[34:16], value[15] & (value[14:0] != 15'd0)};
            if (!quotient[19] && (quotient[18:15] != 4'd0)) begin
                round_biased = 16'h7FFF;
            end else if (quotient[19] && (quotient[18:15] != 4'hF)) begin
                round_biased = 16'h8000;
            end else begin
                round_biased = quotient[15:0];
            end
        end
    endfunction

    // Store the terms
    wire [1151:0] buffer_terms;
    wire [71:0]   buffer_tag;
    wire [35:0]   buffer_live;
    wire [11:0]   buffer_cand_slot;
    wire [2:0]    buffer_cand_valid;
    wire [23:0]   buffer_cand_tag;
    reg  [2:0]    buffer_complete;
    reg  [1:0]    newest;
    reg           newest_valid;

    genvar buffer;
    genvar term;

    generate
        for (buffer = 0; buffer < 3; buffer = buffer + 1) begin : g_buffer
            wire       tag_clk;
            wire       starts = tx_strobe & (next_buffer == buffer);
            reg [23:0] tag;
            reg [11:0] live;
            reg [3:0]  cand_slot;
            reg        cand_in;
            reg [7:0]  cand_id;

            pimc_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (starts),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= tx_num;
                live <= slot_used;
                cand_slot <= free_slot;
                cand_in <= cand_placed;
                cand_id <= cand_tag;
            end

            assign buffer_tag[24*buffer+23:24*buffer] = tag;
            assign buffer_live[12*buffer+11:12*buffer] = live;
            assign buffer_cand_slot[4*buffer+3:4*buffer] = cand_slot;
            assign buffer_cand_valid[buffer] = cand_in;
            assign buffer_cand_tag[8*buffer+7:8*buffer] = cand_id;

            for (term = 0; term < 12; term = term + 1) begin : g_term
                wire       term_clk;
                wire       loads = at13_c & (write_buffer == buffer) & (write_term == term);
                reg [31:0] stored;

                pimc_clock_gate u_term_gate (
                    .clk         (clk),
                    .enable      (loads),
                    .test_enable (scan_en),
                    .gated_clk   (term_clk)
                );

                always @(posedge term_clk) begin
                    stored <= term_value;
                end

                assign buffer_terms[384*buffer+32*term+31:384*buffer+32*term] = stored;
            end
        end
    endgenerate

    // Mark complete vectors
    wire last_write = at13_c & (write_term == 4'd11);

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_complete <= 3'd0;
            newest <= 2'd0;
            newest_valid <= 1'b0;
        end else begin
            if (last_write) begin
                buffer_complete[write_buffer] <= 1'b1;
                newest <= write_buffer;
                newest_valid <= 1'b1;
            end
            if (tx_strobe) begin
                buffer_complete[next_buffer] <= 1'b0;
            end
        end
    end

    // Look up a vector by number
    reg [2:0] match;

    always @(*) begin
        for (i = 0; i < 3; i = i + 1) begin
            match[i] = buffer_complete[i] & (buffer_tag[24*i +: 24] == snap_num);
        end
    end

    reg [383:0] match_terms;
    reg [11:0]  match_live;
    reg [3:0]   match_cand_slot;
    reg         match_cand_valid;
    reg [7:0]   match_cand_tag;

    always @(*) begin
        match_terms = 384'd0;
        match_live = 12'd0;
        match_cand_slot = 4'd0;
        match_cand_valid = 1'b0;
        match_cand_tag = 8'd0;
        for (i = 0; i < 3; i = i + 1) begin
            match_terms = match_terms | ({384{match[i]}} & buffer_terms[384*i +: 384]);
            match_live = match_live | ({12{match[i]}} & buffer_live[12*i +: 12]);
            match_cand_slot = match_cand_slot | ({4{match[i]}} & buffer_cand_slot[4*i +: 4]);
            match_cand_valid = match_cand_valid | (match[i] & buffer_cand_valid[i]);
            match_cand_tag = match_cand_tag | ({8{match[i]}} & buffer_cand_tag[8*i +: 8]);
        end
    end

    wire snap_clk;

    pimc_clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (snap_req),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        snap_terms <= match_terms;
    end

    // The lookup fields have reset values, so their gate opens in reset too
    wire lookup_clk;

    pimc_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (snap_req | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        if (!rst_n) begin
            snap_hit <= 1'b0;
            snap_live <= 12'd0;
            snap_cand_slot <= 4'd0;
            snap_cand_valid <= 1'b0;
            snap_cand_tag <= 8'd0;
        end else if (snap_req) begin
            snap_hit <= |match;
            snap_live <= match_live;
            snap_cand_slot <= match_cand_slot;
            snap_cand_valid <= match_cand_valid;
            snap_cand_tag <= match_cand_tag;
        end
    end

    // Answer term table reads
    wire [1535:0] buffer_table = {384'd0, buffer_terms};
    wire [383:0]  newest_terms = buffer_table[384*newest +: 384];
    wire [511:0]  term_table = {128'd0, newest_terms};
    wire [31:0]   window_term = term_table[32*win_addr[4:1] +: 32];
    wire [15:0]   window_half = win_addr[0] ? window_term[31:16] : window_term[15:0];
    wire          window_ok = newest_valid & (win_addr[4:1] < 4'd12) & (win_addr[9:5] == 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            win_ack <= 1'b0;
        end else begin
            win_ack <= win_req & ~win_ack;
        end
    end

    // Clock the data while a request or an acknowledge is out.
    // The data are zero whenever the acknowledge is low, so an idle cycle would load what they hold.
    wire window_clk;

    pimc_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (win_req | win_ack | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (!rst_n) begin
            win_rdata <= 32'd0;
        end else begin
            win_rdata <= (win_req & ~win_ack & window_ok) ? {{16{window_half[15]}}, window_half} : 32'd0;
        end
    end

endmodule
