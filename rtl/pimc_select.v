// Selection unit

module pimc_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_select_en,
    input  wire [15:0]  cfg_window,
    input  wire [11:0]  slot_used,
    input  wire [251:0] slot_desc,
    input  wire         sweep_restart,
    output reg          cand_valid,
    output reg  [20:0]  cand_desc,
    output reg  [7:0]   cand_tag,
    input  wire         score_valid,
    input  wire [31:0]  score_psi,
    input  wire [7:0]   score_tag,
    input  wire [127:0] score_err,
    output reg          best_valid,
    output reg  [20:0]  best_desc,
    output wire [31:0]  best_score,
    output reg          ev_sweep_done,
    input  wire         win_req,
    input  wire         win_we,
    input  wire [9:0]   win_addr,
    // Take only the descriptor bits of the data
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  win_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          win_ack,
    output reg  [31:0]  win_rdata
);

    integer i;

    localparam [1:0] SCAN_SEARCH = 2'd0;
    localparam [1:0] SCAN_WAIT = 2'd1;
    localparam [1:0] SCAN_CHECK = 2'd2;

    localparam [1:0] BUS_IDLE = 2'd0;
    localparam [1:0] BUS_DATA = 2'd1;
    localparam [1:0] BUS_ACK = 2'd2;

    reg [1:0]  scan_state;
    reg [63:0] remaining;
    reg        wrap_seen;
    reg        next_valid;
    reg [20:0] next_desc;
    reg        next_first;
    reg [20:0] probe_desc;
    reg [1:0]  bus_state;
    reg [63:0] written;
    reg [63:0] eligible;
    reg [15:0] window_seen;

    // Find the lowest remaining entry
    reg [5:0] lowest;

    always @(*) begin
        lowest = 6'd0;
        for (i = 63; i >= 0; i = i - 1) begin
            if (remaining[i]) begin
                lowest = i[5:0];
            end
        end
    end

    wire any_remaining = |remaining;

    // Give the scanner the dictionary first
    wire searching = cfg_select_en & (scan_state == SCAN_SEARCH) & ~next_valid;
    wire scan_read = searching & any_remaining;
    wire bus_entry_ok = (win_addr[9:6] == 4'd0);
    wire bus_grant = win_req & (bus_state == BUS_IDLE) & ~scan_read;
    wire bus_write = bus_grant & win_we & bus_entry_ok;
    wire bus_read = bus_grant & ~win_we & bus_entry_ok;
    wire [5:0] entry = win_addr[5:0];

    wire [20:0] dictionary_rdata;

    pimc_sram_64x21 u_dictionary (
        .clk   (clk),
        .ce    (scan_read | bus_write | bus_read),
        .we    (bus_write),
        .addr  (scan_read ? lowest : entry),
        .wdata (win_wdata[20:0]),
        .rdata (dictionary_rdata)
    );

    // Test the age of a written entry
    wire [3:0] written_ob = win_wdata[16:13];
    wire [3:0] written_oc = win_wdata[20:17];
    wire [3:0] written_offset = (written_ob > written_oc) ? written_ob : written_oc;
    wire [7:0] written_age = {1'b0, win_wdata[6:0]} + {4'd0, written_offset};
    wire       written_ok = (written_age < 8'd128);
    wire [63:0] entry_bit = 64'd1 << entry;
    wire [63:0] eligible_next = bus_write ? ((eligible & ~entry_bit) | ({64{written_ok}} & entry_bit)) : eligible;

    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 64'd0;
            eligible <= 64'd0;
        end else begin
            if (bus_write) begin
                written <= written | entry_bit;
            end
            eligible <= eligible_next;
        end
    end

    // Detect restarts
    always @(posedge clk) begin
        if (!rst_n) begin
            window_seen <= 16'd256;
        end else begin
            window_seen <= cfg_window;
        end
    end

    wire restart = bus_write | sweep_restart | (cfg_window != window_seen);
    wire clear = restart | ~cfg_select_en;

    // Serve bus accesses
    always @(posedge clk) begin
        if (!rst_n) begin
            bus_state <= BUS_IDLE;
            win_ack <= 1'b0;
            win_rdata <= 32'd0;
        end else begin
            win_ack <= 1'b0;
            win_rdata <= 32'd0;
            case (bus_state)
                BUS_IDLE: begin
                    if (bus_read) begin
                        bus_state <= BUS_DATA;
                    end else if (bus_grant) begin
                        bus_state <= BUS_ACK;
                        win_ack <= 1'b1;
                    end
                end
                BUS_DATA: begin
                    bus_state <= BUS_ACK;
                    win_ack <= 1'b1;
                    win_rdata <= {11'd0, written[entry] ? dictionary_rdata : 21'd0};
                end
                default: begin
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // Scan for the next candidate
    reg duplicate;

    always @(*) begin
        duplicate = 1'b0;
        for (i = 0; i < 12; i = i + 1) begin
            if (slot_used[i] && (slot_desc[21*i +: 21] == probe_desc)) begin
                duplicate = 1'b1;
            end
        end
    end

    wire found = (scan_state == SCAN_CHECK) & ~duplicate;
    wire promote_next = next_valid & ~cand_valid;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            scan_state <= SCAN_SEARCH;
            remaining <= eligible_next;
            wrap_seen <= 1'b0;
        end else begin
            case (scan_state)
                SCAN_SEARCH: begin
                    if (scan_read) begin
                        scan_state <= SCAN_WAIT;
                        remaining <= remaining & (remaining - 64'd1);
                    end else if (searching && eligible != 64'd0) begin
                        remaining <= eligible;
                        wrap_seen <= 1'b1;
                    end
                end
                SCAN_WAIT: begin
                    scan_state <= SCAN_CHECK;
                end
                default: begin
                    scan_state <= SCAN_SEARCH;
                    if (found) begin
                        wrap_seen <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (scan_state == SCAN_WAIT) begin
            probe_desc <= dictionary_rdata;
        end
    end

    // Count the window
    reg [15:0] window_count;
    reg        publish_request;
    wire       publish;

    wire [15:0] count_next = window_count + 16'd1;
    wire accept = score_valid & cand_valid & (score_tag == cand_tag) & ~clear;
    wire window_end = accept & (count_next == cfg_window);
    wire advance = window_end | promote_next;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            next_valid <= 1'b0;
            next_first <= 1'b0;
        end else begin
            if (advance) begin
                next_valid <= 1'b0;
            end
            if (found) begin
                next_valid <= 1'b1;
                next_first <= wrap_seen;
            end
        end
    end

    always @(posedge clk) begin
        if (found) begin
            next_desc <= probe_desc;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            cand_valid <= 1'b0;
            window_count <= 16'd0;
        end else begin
            if (accept) begin
                window_count <= count_next;
            end
            if (advance) begin
                cand_valid <= next_valid;
                window_count <= 16'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cand_desc <= 21'd0;
            cand_tag <= 8'd0;
        end else if (advance && next_valid && !clear) begin
            cand_desc <= next_desc;
            cand_tag <= cand_tag + 8'd1;
        end
    end

    // Sequence the score engine
    reg         engine_busy;
    reg [5:0]   step;
    reg         engine_last;
    reg [20:0]  engine_desc;
    reg [31:0]  sample_psi;
    reg [127:0] sample_err;

    wire sample_clk;

    pimc_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample_psi <= score_psi;
        sample_err <= score_err;
    end

    always @(posedge clk) begin
        if (window_end) begin
            engine_desc <= cand_desc;
        end
    end

    localparam [5:0] LAST_PRODUCT_STEP = 6'd18;
    localparam [5:0] EDGE_STEP = 6'd19;
    localparam [5:0] SHIFT_STEP = 6'd20;
    localparam [5:0] FIRST_SQUARE_STEP = 6'd21;
    localparam [5:0] COMPARE_STEP = 6'd33;

    wire engine_done = (step == LAST_PRODUCT_STEP && !engine_last) || (step == COMPARE_STEP);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            engine_busy <= 1'b0;
            step <= 6'd0;
            engine_last <= 1'b0;
        end else if (accept) begin
            engine_busy <= 1'b1;
            step <= 6'd0;
            engine_last <= window_end;
        end else if (engine_busy) begin
            step <= step + 6'd1;
            if (engine_done) begin
                engine_busy <= 1'b0;
            end
        end
    end

    // Choose multiplier operands
    wire [1:0]  product_chain = step[3:2];
    wire [1:0]  product_kind = step[1:0];
    wire [31:0] error_chain = sample_err[32*product_chain +: 32];
    wire        issue_product = engine_busy & (step < 6'd16);
    wire [2:0]  product_target = {product_chain, product_kind[1]};
    wire        product_negate = (product_kind == 2'd3);

    reg [15:0] multiply_x;
    reg [15:0] multiply_y;

    reg [15:0] square_value;
    reg        issue_square;

    always @(*) begin
        case (product_kind)
            2'd0: begin
                multiply_x = sample_psi[15:0];
                multiply_y = error_chain[15:0];
            end
            2'd1: begin
                multiply_x = sample_psi[31:16];
                multiply_y = error_chain[31:16];
            end
            2'd2: begin
                multiply_x = sample_psi[15:0];
                multiply_y = error_chain[31:16];
            end
            default: begin
                multiply_x = sample_psi[31:16];
                multiply_y = error_chain[15:0];
            end
        endcase
        if (issue_square) begin
            multiply_x = square_value;
            multiply_y = square_value;
        end
    end

    // Multiply in two stages
    reg signed [15:0] mult_x;
    reg signed [15:0] mult_y;
    reg signed [24:0] mult_low;
    reg signed [23:0] mult_high;
    reg signed [31:0] product;

    wire signed [8:0] mult_y_low = {1'b0, mult_y[7:0]};
    wire signed [7:0] mult_y_high = mult_y[15:8];

    always @(posedge clk) begin
        mult_x <= multiply_x;
        mult_y <= multiply_y;
        mult_low <= mult_x * mult_y_low;
        mult_high <= mult_x * mult_y_high;
        product <= {mult_high, 8'd0} + {{7{mult_low[24]}}, mult_low};
    end

    reg [2:0] product_valid_pipe;
    reg [2:0] square_valid_pipe;
    reg [8:0] target_pipe;
    reg [2:0] negate_pipe;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            product_valid_pipe <= 3'd0;
            square_valid_pipe <= 3'd0;
        end else begin
            product_valid_pipe <= {product_valid_pipe[1:0], issue_product};
            square_valid_pipe <= {square_valid_pipe[1:0], issue_square};
        end
    end

    always @(posedge clk) begin
        target_pipe <= {target_pipe[5:0], product_target};
        negate_pipe <= {negate_pipe[1:0], product_negate};
    end

    // Accumulate by chain and part
    reg [383:0] accumulator;

    wire [2:0]  accumulate_index = target_pipe[8:6];
    wire [47:0] accumulate_old = accumulator[48*accumulate_index +: 48];
    wire [47:0] product_wide = {{16{product[31]}}, product};
    wire [47:0] accumulate_new = negate_pipe[2] ? accumulate_old - product_wide : accumulate_old + product_wide;
    wire        engine_clear = engine_busy & (step == COMPARE_STEP);

    always @(posedge clk) begin
        if (!rst_n || clear || engine_clear) begin
            accumulator <= 384'd0;
        end else if (product_valid_pipe[2]) begin
            accumulator[48*accumulate_index +: 48] <= accumulate_new;
        end
    end

    // Find the normalizing shift
    reg [46:0] sign_changes;
    reg [5:0]  score_shift;

    always @(*) begin
        sign_changes = 47'd0;
        for (i = 0; i < 8; i = i + 1) begin
            sign_changes = sign_changes | (accumulator[48*i +: 47] ^ accumulator[48*i+1 +: 47]);
        end
    end

    reg [31:0] top_changes;
    reg [5:0]  shift_next;

    always @(*) begin
        shift_next = 6'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (top_changes[i]) begin
                shift_next = i[5:0] + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (engine_busy && step == EDGE_STEP) begin
            top_changes <= sign_changes[46:15];
        end
        if (engine_busy && step == SHIFT_STEP) begin
            score_shift <= shift_next;
        end
    end

    // Square the shifted values
    wire [2:0]  square_index = step[2:0] - 3'd5;
    wire [47:0] square_source = accumulator[48*square_index +: 48];
    wire [79:0] square_extended = {{32{square_source[47]}}, square_source};
    wire [15:0] square_shifted = square_extended[{1'b0, score_shift} +: 16];
    wire        load_square = engine_busy & (step >= FIRST_SQUARE_STEP) & (step < FIRST_SQUARE_STEP + 6'd8);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            issue_square <= 1'b0;
        end else begin
            issue_square <= load_square;
        end
    end

    always @(posedge clk) begin
        if (load_square) begin
            square_value <= square_shifted;
        end
    end

    reg [33:0] score_sum;

    always @(posedge clk) begin
        if (!rst_n || clear || engine_clear) begin
            score_sum <= 34'd0;
        end else if (square_valid_pipe[2]) begin
            score_sum <= score_sum + {2'd0, product};
        end
    end

    // Compare with the running best
    reg        running_valid;
    reg [20:0] running_desc;
    reg [5:0]  running_shift;
    reg [33:0] running_sum;

    wire signed [6:0] shift_difference = {1'b0, score_shift} - {1'b0, running_shift};
    wire [1:0] shift_negated = 2'd0 - shift_difference[1:0];
    wire [2:0] new_left = (shift_difference > 0) ? {shift_difference[1:0], 1'b0} : 3'd0;
    wire [2:0] best_left = (shift_difference < 0) ? {shift_negated[1:0], 1'b0} : 3'd0;
    wire [37:0] new_scaled = {4'd0, score_sum} << new_left;
    wire [37:0] best_scaled = {4'd0, running_sum} << best_left;
    wire new_greater = (shift_difference >= 3) ? 1'b1 : ((shift_difference <= -3) ? 1'b0 : (new_scaled > best_scaled));
    wire compare = engine_busy & (step == COMPARE_STEP);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            running_valid <= 1'b0;
        end else begin
            if (compare && (!running_valid || new_greater)) begin
                running_valid <= 1'b1;
            end
            if (publish) begin
                running_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (compare && (!running_valid || new_greater)) begin
            running_desc <= engine_desc;
            running_shift <= score_shift;
            running_sum <= score_sum;
        end
    end

    // Publish the sweep
    assign publish = publish_request & ~engine_busy & ~accept;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            publish_request <= 1'b0;
        end else begin
            if (advance && next_valid && next_first) begin
                publish_request <= 1'b1;
            end
            if (publish) begin
                publish_request <= 1'b0;
            end
        end
    end

    reg [5:0]  best_shift;
    reg [25:0] best_sum;

    always @(posedge clk) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            best_desc <= 21'd0;
            best_shift <= 6'd0;
            best_sum <= 26'd0;
            ev_sweep_done <= 1'b0;
        end else begin
            ev_sweep_done <= publish & running_valid;
            if (publish && running_valid) begin
                best_valid <= 1'b1;
                best_desc <= running_desc;
                best_shift <= running_shift;
                best_sum <= running_sum[33:8];
            end
        end
    end

    assign best_score = {best_shift, best_sum};

endmodule
