// Receive path

module pimc_rx_path #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rx_valid,
    input  wire [127:0] rx_sample,
    output reg          co_valid,
    output reg  [127:0] co_sample,
    input  wire         cfg_cancel_en,
    input  wire [7:0]   cfg_pair_offset,
    input  wire         tx_strobe,
    input  wire [23:0]  tx_num,
    input  wire         tx_late,
    input  wire         ev_tx_drop,
    output reg          snap_req,
    output reg  [23:0]  snap_num,
    input  wire         snap_hit,
    input  wire [383:0] snap_terms,
    input  wire [11:0]  snap_live,
    input  wire [3:0]   snap_cand_slot,
    input  wire         snap_cand_valid,
    input  wire [7:0]   snap_cand_tag,
    input  wire [11:0]  slot_used,
    input  wire [23:0]  bank_exponents,
    input  wire         sum_valid,
    input  wire [351:0] sum,
    output wire         accept_now,
    output wire         boundary_now,
    output reg          vector_ready,
    output reg          paired,
    output reg          boundary,
    output reg  [11:0]  mask,
    output reg          score_valid,
    output reg  [31:0]  score_psi,
    output reg  [7:0]   score_tag,
    output reg  [127:0] score_err,
    output reg          ev_rx_drop,
    output reg          ev_pair_error,
    output reg  [15:0]  rx_drop_count,
    output reg  [15:0]  pair_error_count,
    output reg  [4:0]   position,
    output wire [15:0]  sample_low
);

    localparam [4:0] INTERVAL = LANES == 2 ? 5'd24 : 5'd9;

    reg [23:0] sample_number;
    reg        frame_go;

    assign sample_low = sample_number[15:0];

    // Port registers
    reg         port_valid;
    reg [127:0] port_sample;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= rx_valid;
        end
    end

    always @(posedge clk) begin
        port_sample <= rx_sample;
    end

    // Strobe spacing, counted up to a late strobe
    reg [5:0] since;
    reg       started;

    assign accept_now = port_valid && (!started || since >= 6'd35);
    assign boundary_now = accept_now && position == 5'd0;

    wire drop_now = port_valid && !accept_now;
    wire late_now = accept_now && started && since == 6'd37;

    always @(posedge clk) begin
        if (!rst_n) begin
            since <= 6'd0;
            started <= 1'b0;
        end else if (accept_now) begin
            since <= 6'd0;
            started <= 1'b1;
        end else if (since != 6'd37) begin
            since <= since + 6'd1;
        end
    end

    // Realign the numbering with the transmit side.
    // The transmit strobe seen in this cycle was sampled an edge before the receive strobe judged
    // in it, so a receive strobe counts as the earlier one at an edge that both use.
    reg       armed;
    reg       fresh;
    reg [1:0] strobes_since;

    wire pending = armed || ev_tx_drop;
    wire realign = tx_strobe && (pending || tx_late);
    wire unaligned = (pending && !realign) || late_now;
    wire opening = accept_now && (fresh || realign);

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b1;
            fresh <= 1'b0;
            strobes_since <= 2'd0;
        end else begin
            armed <= (pending && !realign) || drop_now || late_now;
            fresh <= (fresh || realign) && !accept_now;
            if (realign) begin
                strobes_since <= 2'd1;
            end else if (tx_strobe && strobes_since != 2'd3) begin
                strobes_since <= strobes_since + 2'd1;
            end
        end
    end

    // Count the transmit strobes from the core reset.
    // rebased is the number of the latest transmit strobe seen before this cycle, and rebased_next
    // one more, so the sums below take only local registers and a transmit strobe seen in this cycle
    // just picks the result. Before transmit strobe 0, rebased_next is 0.
    reg [23:0] rebased;
    reg [23:0] rebased_next;
    wire       rebase_clk;

    pimc_clock_gate u_rebase_gate (
        .clk         (clk),
        .enable      (tx_strobe || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (rebase_clk)
    );

    always @(posedge rebase_clk) begin
        if (!rst_n) begin
            rebased <= 24'hFFFFFF;
            rebased_next <= 24'd0;
        end else if (tx_strobe) begin
            rebased <= rebased_next;
            rebased_next <= rebased_next + 24'd1;
        end
    end

    // Sample numbering and the update grid.
    // Every choice of each number is formed before the selects, and the opening select comes last.
    reg cancel_taken;
    reg candidate;

    wire [23:0] offset_wide = {16'd0, cfg_pair_offset};
    wire [23:0] rebased_vector = rebased - offset_wide;
    wire [23:0] rebased_next_vector = rebased_next - offset_wide;
    wire [23:0] rebased_after = rebased_next + 24'd1;
    wire [23:0] opened_next = tx_strobe ? rebased_after : rebased_next;
    wire [23:0] opened_vector = tx_strobe ? rebased_next_vector : rebased_vector;
    wire [23:0] counted_next = sample_number + 24'd1;
    wire [23:0] counted_vector = sample_number - offset_wide;

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_number <= 24'd0;
            position <= 5'd0;
            frame_go <= 1'b0;
            snap_req <= 1'b0;
            ev_rx_drop <= 1'b0;
            rx_drop_count <= 16'd0;
        end else begin
            frame_go <= accept_now;
            snap_req <= accept_now;
            ev_rx_drop <= drop_now;
            if (drop_now) begin
                rx_drop_count <= rx_drop_count + 16'd1;
            end
            if (accept_now) begin
                sample_number <= opening ? opened_next : counted_next;
                if (position == INTERVAL - 5'd1) begin
                    position <= 5'd0;
                end else begin
                    position <= position + 5'd1;
                end
            end
        end
    end

    // Settings and held sample of the strobe, loaded once a strobe
    reg         withheld;
    wire        held_clk;
    reg [127:0] held;

    pimc_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (accept_now),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        snap_num <= opening ? opened_vector : counted_vector;
        withheld <= unaligned;
        cancel_taken <= cfg_cancel_en;
        boundary <= position == 5'd0;
        held <= port_sample;
    end

    // Withhold a vector built before the realigning strobe.
    // In the cycle after the strobe, tx_num of the cycle before is the latest transmit number before
    // the strobe, and strobes_since counts the transmit strobes from the realigning one up to it. A
    // vector less than that count behind the latest one was built from the realigning strobe on. With
    // three strobes since then no older vector can be found.
    reg [23:0] tx_num_before;
    reg        stale;

    wire [23:0] behind = tx_num_before - snap_num;

    always @(posedge clk) begin
        tx_num_before <= tx_num;
    end

    always @(posedge clk) begin
        if (snap_req) begin
            stale <= strobes_since != 2'd3 && (behind[23:2] != 22'd0 || behind[1:0] >= strobes_since);
        end
    end

    // Vector lookup answer and the masks
    reg [11:0] mask_now;
    integer    slot;

    always @(*) begin
        for (slot = 0; slot < 12; slot = slot + 1) begin
            mask_now[slot] = slot_used[slot] && snap_live[slot] && !(snap_cand_valid && snap_cand_slot == slot[3:0]);
        end
    end

    wire hit_now = snap_hit && !withheld && !stale;
    reg  lookup_now;
    reg [31:0]  candidate_term;
    integer     term;

    // Term of the candidate slot
    always @(*) begin
        candidate_term = 32'd0;
        for (term = 0; term < 12; term = term + 1) begin
            if (snap_cand_slot == term[3:0]) begin
                candidate_term = snap_terms[32*term+:32];
            end
        end
    end

    reg [23:0]  amounts;
    reg [23:0]  amounts_next;
    reg [175:0] sticky_masks;
    reg [175:0] sticky_masks_next;
    reg [5:0]   chain_amount;
    integer     chain;

    // Output shift of each chain, 19 - E clamped at 45, and the mask of the
    // bits below its rounding bit
    always @(*) begin
        for (chain = 0; chain < 4; chain = chain + 1) begin
            chain_amount = 6'd19 - bank_exponents[6*chain+:6];
            if (chain_amount > 6'd45) begin
                chain_amount = 6'd45;
            end
            amounts_next[6*chain+:6] = chain_amount;
            if (chain_amount == 6'd0) begin
                sticky_masks_next[44*chain+:44] = 44'd0;
            end else begin
                sticky_masks_next[44*chain+:44] = (44'd1 << (chain_amount - 6'd1)) - 44'd1;
            end
        end
    end


    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_now <= 1'b0;
            vector_ready <= 1'b0;
            ev_pair_error <= 1'b0;
            pair_error_count <= 16'd0;
        end else begin
            lookup_now <= snap_req;
            vector_ready <= lookup_now;
            ev_pair_error <= lookup_now && !hit_now;
            if (lookup_now && !hit_now) begin
                pair_error_count <= pair_error_count + 16'd1;
            end
        end
    end

    // Output shifts, once a frame
    wire amount_clk;

    pimc_clock_gate u_amount_gate (
        .clk         (clk),
        .enable      (frame_go),
        .test_enable (scan_en),
        .gated_clk   (amount_clk)
    );

    always @(posedge amount_clk) begin
        amounts <= amounts_next;
        sticky_masks <= sticky_masks_next;
    end

    // Lookup answer, once a frame
    wire lookup_clk;

    pimc_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (lookup_now),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        paired <= hit_now;
        mask <= hit_now ? mask_now : 12'd0;
        candidate <= snap_cand_valid && snap_cand_slot < 4'd12;
        score_tag <= snap_cand_tag;
        score_psi <= candidate_term;
    end

    // Output shift with rounding bits. Shifts of 45 and more give the same
    // result as 45, so the shift is clamped there, and one shifter of the sum
    // with a bit appended gives both the shifted sum and its rounding bit.
    reg [19:0] shifted [0:7];
    reg [7:0]  increment;
    reg        shift_valid;
    reg [19:0] shifted_next [0:7];
    reg [7:0]  increment_next;
    reg [5:0]  amount;
    reg [43:0] value;
    reg [44:0] moved;
    reg [43:0] result;
    reg        round_bit;
    reg        sticky;
    integer    part;

    always @(*) begin
        for (part = 0; part < 8; part = part + 1) begin
            amount = amounts[6*(part/2)+:6];
            value = sum[44*part+:44];
            moved = $signed({value, 1'b0}) >>> amount;
            result = moved[44:1];
            round_bit = moved[0];
            sticky = |(value & sticky_masks[44*(part/2)+:44]);
            increment_next[part] = round_bit && (sticky || result[0]);
            if (!result[43] && |result[42:19]) begin
                shifted_next[part] = 20'h7FFFF;
            end else if (result[43] && !(&result[42:19])) begin
                shifted_next[part] = 20'h80000;
            end else begin
                shifted_next[part] = result[19:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
        end else begin
            shift_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        for (part = 0; part < 8; part = part + 1) begin
            shifted[part] <= shifted_next[part];
        end
        increment <= increment_next;
    end

    // Subtraction, saturation and the output registers
    reg [21:0]  difference;
    reg [127:0] residual;

    always @(*) begin
        for (part = 0; part < 8; part = part + 1) begin
            difference = {{6{held[16*part+15]}}, held[16*part+:16]} - {{2{shifted[part][19]}}, shifted[part]} - {21'd0, increment[part]};
            if (!difference[21] && |difference[20:15]) begin
                residual[16*part+:16] = 16'h7FFF;
            end else if (difference[21] && !(&difference[20:15])) begin
                residual[16*part+:16] = 16'h8000;
            end else begin
                residual[16*part+:16] = difference[15:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            co_valid <= 1'b0;
            score_valid <= 1'b0;
        end else begin
            co_valid <= shift_valid;
            score_valid <= shift_valid && paired && candidate;
        end
    end

    // Keep the output port registers on the ungated clock, so that they stay
    // balanced with the other sample port registers.
    always @(posedge clk) begin
        if (shift_valid) begin
            co_sample <= cancel_taken && paired ? residual : held;
        end
    end

    // Residuals for the selection unit
    wire score_clk;

    pimc_clock_gate u_score_gate (
        .clk         (clk),
        .enable      (shift_valid),
        .test_enable (scan_en),
        .gated_clk   (score_clk)
    );

    always @(posedge score_clk) begin
        score_err <= residual;
    end

endmodule
