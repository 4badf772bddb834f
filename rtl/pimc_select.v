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
    output wire [31:0]  best_energy,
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

    // Clock the entry flags on bus requests.
    // The request is a shallow superset of bus_write, which waits on the scanner's read.
    wire flag_clk;

    pimc_clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (win_req | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    always @(posedge flag_clk) begin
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
    wire window_changed = (cfg_window != window_seen);
    wire window_clk;

    pimc_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_changed | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (!rst_n) begin
            window_seen <= 16'd256;
        end else begin
            window_seen <= cfg_window;
        end
    end

    wire restart = bus_write | sweep_restart | window_changed;
    wire clear = restart | ~cfg_select_en;

    // Widen clear for the gate enables.
    // The bus request stands in for bus_write, so that no enable waits on the scanner.
    wire clear_request = ~cfg_select_en | sweep_restart | win_req | window_changed;

    // Serve bus accesses
    always @(posedge clk) begin
        if (!rst_n) begin
            bus_state <= BUS_IDLE;
            win_ack <= 1'b0;
        end else begin
            win_ack <= 1'b0;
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
                end
                default: begin
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // Clock the read data out of idle only.
    // It is zero in idle, since the state before idle is always ack or idle.
    wire read_clk;

    pimc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      ((bus_state != BUS_IDLE) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (!rst_n) begin
            win_rdata <= 32'd0;
        end else if (bus_state == BUS_DATA) begin
            win_rdata <= {11'd0, written[entry] ? dictionary_rdata : 21'd0};
        end else begin
            win_rdata <= 32'd0;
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
            wrap_seen <= 1'b0;
        end else begin
            case (scan_state)
                SCAN_SEARCH: begin
                    if (scan_read) begin
                        scan_state <= SCAN_WAIT;
                    end else if (searching && eligible != 64'd0) begin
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

    // Clock the remaining entries while searching or clearing
    wire remaining_clk;

    pimc_clock_gate u_remaining_gate (
        .clk         (clk),
        .enable      (searching | clear_request | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (remaining_clk)
    );

    always @(posedge remaining_clk) begin
        if (!rst_n || clear) begin
            remaining <= eligible_next;
        end else if (scan_read) begin
            remaining <= remaining & (remaining - 64'd1);
        end else if (searching && eligible != 64'd0) begin
            remaining <= eligible;
        end
    end

    // Clock the probed entry in the wait and check cycles
    wire probe_clk;

    pimc_clock_gate u_probe_gate (
        .clk         (clk),
        .enable      (scan_state != SCAN_SEARCH),
        .test_enable (scan_en),
        .gated_clk   (probe_clk)
    );

    always @(posedge probe_clk) begin
        if (scan_state == SCAN_WAIT) begin
            probe_desc <= dictionary_rdata;
        end
        if (found) begin
            next_desc <= probe_desc;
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

    // Clock the candidate on scores, promotions and clears
    wire candidate_clk;

    pimc_clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (score_valid | promote_next | clear_request | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (candidate_clk)
    );

    always @(posedge candidate_clk) begin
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

    always @(posedge candidate_clk) begin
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
        if (window_end) begin
            engine_desc <= cand_desc;
        end
    end

    localparam [5:0] ENERGY_STEP = 6'd16;
    localparam [5:0] EDGE_STEP = 6'd19;
    localparam [5:0] SHIFT_STEP = 6'd20;
    localparam [5:0] LAST_SAMPLE_STEP = 6'd20;
    localparam [5:0] FIRST_SQUARE_STEP = 6'd21;
    localparam [5:0] ENERGY_EDGE_STEP = 6'd21;
    localparam [5:0] ENERGY_SHIFT_STEP = 6'd22;
    localparam [5:0] ORDER_STEP = 6'd23;
    localparam [5:0] MASK_STEP = 6'd24;
    localparam [5:0] FIRST_CROSS_STEP = 6'd30;
    localparam [5:0] ALIGN_STEP = 6'd39;
    localparam [5:0] FINE_ALIGN_STEP = 6'd40;
    localparam [5:0] COMPARE_STEP = 6'd41;

    wire engine_done = (step == LAST_SAMPLE_STEP && !engine_last) || (step == COMPARE_STEP);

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
    wire        issue_energy = engine_busy & ((step == ENERGY_STEP) | (step == ENERGY_STEP + 6'd1));
    wire [15:0] energy_part = step[0] ? sample_psi[31:16] : sample_psi[15:0];

    reg [15:0] multiply_x;
    reg [15:0] multiply_y;

    reg [15:0] square_value;
    reg        issue_square;
    reg        issue_cross;
    reg        cross_for_best;
    reg [1:0]  cross_piece_index;
    reg [14:0] cross_piece;
    wire [14:0] cross_factor;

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
        if (issue_energy) begin
            multiply_x = energy_part;
            multiply_y = energy_part;
        end
        if (issue_square) begin
            multiply_x = square_value;
            multiply_y = square_value;
        end
        if (issue_cross) begin
            multiply_x = {1'b0, cross_piece};
            multiply_y = {1'b0, cross_factor};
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
    reg [2:0] energy_valid_pipe;
    reg [2:0] cross_valid_pipe;
    reg [8:0] target_pipe;
    reg [2:0] negate_pipe;
    reg [2:0] cross_new_pipe;
    reg [2:0] cross_first_pipe;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            product_valid_pipe <= 3'd0;
            square_valid_pipe <= 3'd0;
            energy_valid_pipe <= 3'd0;
            cross_valid_pipe <= 3'd0;
        end else begin
            product_valid_pipe <= {product_valid_pipe[1:0], issue_product};
            square_valid_pipe <= {square_valid_pipe[1:0], issue_square};
            energy_valid_pipe <= {energy_valid_pipe[1:0], issue_energy};
            cross_valid_pipe <= {cross_valid_pipe[1:0], issue_cross};
        end
    end

    always @(posedge clk) begin
        target_pipe <= {target_pipe[5:0], product_target};
        negate_pipe <= {negate_pipe[1:0], product_negate};
        cross_new_pipe <= {cross_new_pipe[1:0], ~cross_for_best};
        cross_first_pipe <= {cross_first_pipe[1:0], cross_piece_index == 2'd0};
    end

    // Accumulate by chain and part
    wire [383:0] accumulator;

    wire [2:0]  accumulate_index = target_pipe[8:6];
    wire [47:0] accumulate_old = accumulator[48*accumulate_index +: 48];
    wire [47:0] product_wide = {{16{product[31]}}, product};
    wire [47:0] accumulate_new = negate_pipe[2] ? accumulate_old - product_wide : accumulate_old + product_wide;
    wire        engine_clear = engine_busy & (step == COMPARE_STEP);
    wire        engine_reset = ~rst_n | clear_request | engine_clear;

    // One clock gate a part
    genvar part;

    generate
        for (part = 0; part < 8; part = part + 1) begin : g_part
            wire       part_clk;
            wire       part_load = product_valid_pipe[2] & (accumulate_index == part);
            reg [47:0] part_sum;

            pimc_clock_gate u_part_gate (
                .clk         (clk),
                .enable      (part_load | engine_reset),
                .test_enable (scan_en),
                .gated_clk   (part_clk)
            );

            always @(posedge part_clk) begin
                if (!rst_n || clear || engine_clear) begin
                    part_sum <= 48'd0;
                end else if (part_load) begin
                    part_sum <= accumulate_new;
                end
            end

            assign accumulator[48*part +: 48] = part_sum;
        end
    endgenerate

    // Accumulate the energy of psi
    reg [46:0] energy;
    wire       energy_clk;

    pimc_clock_gate u_energy_gate (
        .clk         (clk),
        .enable      (energy_valid_pipe[2] | engine_reset),
        .test_enable (scan_en),
        .gated_clk   (energy_clk)
    );

    always @(posedge energy_clk) begin
        if (!rst_n || clear || engine_clear) begin
            energy <= 47'd0;
        end else if (energy_valid_pipe[2]) begin
            energy <= energy + {15'd0, product};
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

    wire edge_clk;

    pimc_clock_gate u_edge_gate (
        .clk         (clk),
        .enable      (engine_busy & ((step == EDGE_STEP) | (step == SHIFT_STEP))),
        .test_enable (scan_en),
        .gated_clk   (edge_clk)
    );

    always @(posedge edge_clk) begin
        if (step == EDGE_STEP) begin
            top_changes <= sign_changes[46:15];
        end
        if (step == SHIFT_STEP) begin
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

    wire square_clk;

    pimc_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (load_square),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always @(posedge square_clk) begin
        square_value <= square_shifted;
    end

    reg [33:0] score_sum;
    wire       sum_clk;

    pimc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (square_valid_pipe[2] | engine_reset),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        if (!rst_n || clear || engine_clear) begin
            score_sum <= 34'd0;
        end else if (square_valid_pipe[2]) begin
            score_sum <= score_sum + {2'd0, product};
        end
    end

    // Normalize the energy
    reg [5:0]  energy_shift;
    reg [14:0] energy_mantissa;
    reg [5:0]  energy_shift_next;

    always @(*) begin
        energy_shift_next = 6'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (energy[15+i]) begin
                energy_shift_next = i[5:0] + 6'd1;
            end
        end
    end

    wire [78:0] energy_extended = {32'd0, energy};
    wire        normal_clk;

    pimc_clock_gate u_normal_gate (
        .clk         (clk),
        .enable      (engine_busy & ((step == ENERGY_EDGE_STEP) | (step == ENERGY_SHIFT_STEP))),
        .test_enable (scan_en),
        .gated_clk   (normal_clk)
    );

    always @(posedge normal_clk) begin
        if (step == ENERGY_EDGE_STEP) begin
            energy_shift <= energy_shift_next;
        end
        if (step == ENERGY_SHIFT_STEP) begin
            energy_mantissa <= energy_extended[{1'b0, energy_shift} +: 15];
        end
    end

    // Keep the running best
    reg        running_valid;
    reg [20:0] running_desc;
    reg [5:0]  running_shift;
    reg [33:0] running_sum;
    reg [5:0]  running_energy_shift;
    reg [14:0] running_energy_mantissa;

    // Order the two sides by their powers of two.
    // The new side carries 2^(2 e_new + g_best), the best side 2^(2 e_best + g_new).
    wire [6:0] new_weight = {score_shift, 1'b0} + {1'b0, running_energy_shift};
    wire [6:0] best_weight = {running_shift, 1'b0} + {1'b0, energy_shift};
    wire       new_heavier = (new_weight >= best_weight);
    wire [6:0] weight_distance = new_heavier ? new_weight - best_weight : best_weight - new_weight;

    reg        order_new_heavier;
    reg [6:0]  order_distance;
    reg [47:0] overflow_mask;
    wire       order_clk;

    pimc_clock_gate u_order_gate (
        .clk         (clk),
        .enable      (engine_busy & ((step == ORDER_STEP) | (step == MASK_STEP))),
        .test_enable (scan_en),
        .gated_clk   (order_clk)
    );

    always @(posedge order_clk) begin
        if (step == ORDER_STEP) begin
            order_new_heavier <= new_heavier;
            order_distance <= weight_distance;
        end
        if (step == MASK_STEP) begin
            overflow_mask <= ~({48{1'b1}} >> order_distance);
        end
    end

    // Issue the cross products, best side first, high piece first.
    // A zero energy mantissa enters as 1, so that a window whose psi were all zero ranks lowest.
    wire [14:0] new_factor = energy_mantissa | {14'd0, energy_mantissa == 15'd0};
    wire [14:0] best_factor = running_energy_mantissa | {14'd0, running_energy_mantissa == 15'd0};
    wire [5:0]  cross_offset = step - (FIRST_CROSS_STEP - 6'd1);
    wire        cross_ahead = engine_busy & (step >= FIRST_CROSS_STEP - 6'd1) & (cross_offset < 6'd6);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            issue_cross <= 1'b0;
        end else begin
            issue_cross <= cross_ahead;
        end
    end

    always @(posedge clk) begin
        cross_for_best <= (cross_offset < 6'd3);
        cross_piece_index <= (cross_offset < 6'd3) ? cross_offset[1:0] : cross_offset[1:0] - 2'd3;
    end

    wire [33:0] cross_source = cross_for_best ? running_sum : score_sum;

    assign cross_factor = cross_for_best ? new_factor : best_factor;

    always @(*) begin
        case (cross_piece_index)
            2'd0: cross_piece = {11'd0, cross_source[33:30]};
            2'd1: cross_piece = cross_source[29:15];
            default: cross_piece = cross_source[14:0];
        endcase
    end

    // Gather each cross product from its pieces, straight into the heavy or the light side
    reg [47:0] heavy;
    reg [47:0] light;

    wire        gather_heavy = (cross_new_pipe[2] == order_new_heavier);
    wire [32:0] gather_old = gather_heavy ? heavy[32:0] : light[32:0];
    wire [47:0] gather_base = cross_first_pipe[2] ? 48'd0 : {gather_old, 15'd0};
    wire [47:0] gather_sum = gather_base + {16'd0, product};
    wire        gather_clk;

    pimc_clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (cross_valid_pipe[2]),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    always @(posedge gather_clk) begin
        if (gather_heavy) begin
            heavy <= gather_sum;
        end else begin
            light <= gather_sum;
        end
    end

    // Align the heavy side, by whole bytes and then by the remaining bits.
    // The overflow bit flags a heavy bit that the shift would move past bit 47, since the light side
    // is below 2^48. It is taken from a mask made early, so that no shifter lies ahead of it.
    reg        align_overflow;
    reg [47:0] align_low;

    wire [47:0] coarse_shifted = heavy << {order_distance[5:3], 3'd0};
    wire [47:0] fine_shifted = align_low << order_distance[2:0];
    wire        align_clk;

    pimc_clock_gate u_align_gate (
        .clk         (clk),
        .enable      (engine_busy & ((step == ALIGN_STEP) | (step == FINE_ALIGN_STEP))),
        .test_enable (scan_en),
        .gated_clk   (align_clk)
    );

    always @(posedge align_clk) begin
        if (step == ALIGN_STEP) begin
            align_overflow <= |(heavy & overflow_mask);
            align_low <= coarse_shifted;
        end
        if (step == FINE_ALIGN_STEP) begin
            align_low <= fine_shifted;
        end
    end

    // Compare with the running best
    wire heavy_above = align_overflow | (align_low > light);
    wire heavy_same = ~align_overflow & (align_low == light);
    wire new_greater = order_new_heavier ? heavy_above : ~(heavy_above | heavy_same);
    wire compare = engine_busy & (step == COMPARE_STEP);
    wire take_new = compare & (~running_valid | new_greater);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            running_valid <= 1'b0;
        end else begin
            if (take_new) begin
                running_valid <= 1'b1;
            end
            if (publish) begin
                running_valid <= 1'b0;
            end
        end
    end

    // Clock the running best in the compare cycle
    wire running_clk;

    pimc_clock_gate u_running_gate (
        .clk         (clk),
        .enable      (compare),
        .test_enable (scan_en),
        .gated_clk   (running_clk)
    );

    always @(posedge running_clk) begin
        if (take_new) begin
            running_desc <= engine_desc;
            running_shift <= score_shift;
            running_sum <= score_sum;
            running_energy_shift <= energy_shift;
            running_energy_mantissa <= energy_mantissa;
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
    reg [5:0]  best_energy_shift;
    reg [14:0] best_energy_mantissa;
    wire       best_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_sweep_done <= 1'b0;
        end else begin
            ev_sweep_done <= publish & running_valid;
        end
    end

    // Clock the best while a publish is pending
    pimc_clock_gate u_best_gate (
        .clk         (clk),
        .enable      ((publish_request & running_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always @(posedge best_clk) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            best_desc <= 21'd0;
            best_shift <= 6'd0;
            best_sum <= 26'd0;
            best_energy_shift <= 6'd0;
            best_energy_mantissa <= 15'd0;
        end else begin
            if (publish && running_valid) begin
                best_valid <= 1'b1;
                best_desc <= running_desc;
                best_shift <= running_shift;
                best_sum <= running_sum[33:8];
                best_energy_shift <= running_energy_shift;
                best_energy_mantissa <= running_energy_mantissa;
            end
        end
    end

    assign best_score = {best_shift, best_sum};
    assign best_energy = {best_energy_shift, 11'd0, best_energy_mantissa};

endmodule
