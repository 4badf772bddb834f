// Datapath unit testbench

`timescale 1ns/1ps

module datapath_tb #(
    parameter LANES = 2
);

    localparam integer LATENCY = LANES == 2 ? 34 : 27;
    localparam integer INTERVAL = LANES == 2 ? 24 : 9;
    localparam integer SILENT_UPDATES = 400;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          rx_valid = 1'b0;
    reg  [127:0] rx_sample = 128'd0;
    wire         co_valid;
    wire [127:0] co_sample;
    reg          cfg_cancel_en = 1'b1;
    reg          cfg_update_en = 1'b0;
    reg  [3:0]   cfg_lambda_m = 4'd6;
    reg  [7:0]   cfg_pair_offset = 8'd0;
    reg  [5:0]   cfg_delta_exp = 6'd10;
    reg          tx_valid = 1'b0;
    reg          tx_strobe = 1'b0;
    reg  [23:0]  tx_num = 24'd0;
    reg          tx_late = 1'b0;
    reg          ev_tx_drop = 1'b0;
    reg          cmd_valid = 1'b0;
    reg  [1:0]   cmd_op = 2'd0;
    reg  [3:0]   cmd_slot = 4'd0;
    reg          best_valid = 1'b1;
    reg  [20:0]  best_desc = 21'd1;
    wire         sweep_restart;
    wire [11:0]  slot_used;
    wire [251:0] slot_desc;
    wire         snap_req;
    wire [23:0]  snap_num;
    reg          snap_hit = 1'b0;
    reg  [383:0] snap_terms = 384'd0;
    reg  [11:0]  snap_live = 12'd0;
    reg  [3:0]   snap_cand_slot = 4'd0;
    reg          snap_cand_valid = 1'b0;
    reg  [7:0]   snap_cand_tag = 8'd0;
    wire         score_valid;
    wire [31:0]  score_psi;
    wire [7:0]   score_tag;
    wire [127:0] score_err;
    wire         ev_rx_drop;
    wire         ev_pair_error;
    wire         ev_update_done;
    wire         ev_cmd_done;
    wire         ev_cmd_refused;
    wire         ev_saturated;
    wire [15:0]  rx_drop_count;
    wire [15:0]  pair_error_count;
    wire [15:0]  update_count;
    wire [31:0]  core_status;
    reg          win_req = 1'b0;
    reg          win_we = 1'b0;
    reg          win_sel = 1'b0;
    reg  [9:0]   win_addr = 10'd0;
    reg  [31:0]  win_wdata = 32'd0;
    wire         win_ack;
    wire [31:0]  win_rdata;

    pimc_datapath #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .rx_valid         (rx_valid),
        .rx_sample        (rx_sample),
        .co_valid         (co_valid),
        .co_sample        (co_sample),
        .cfg_cancel_en    (cfg_cancel_en),
        .cfg_update_en    (cfg_update_en),
        .cfg_lambda_m     (cfg_lambda_m),
        .cfg_pair_offset  (cfg_pair_offset),
        .cfg_delta_exp    (cfg_delta_exp),
        .tx_strobe        (tx_strobe),
        .tx_num           (tx_num),
        .tx_late          (tx_late),
        .ev_tx_drop       (ev_tx_drop),
        .cmd_valid        (cmd_valid),
        .cmd_op           (cmd_op),
        .cmd_slot         (cmd_slot),
        .best_valid       (best_valid),
        .best_desc        (best_desc),
        .sweep_restart    (sweep_restart),
        .slot_used        (slot_used),
        .slot_desc        (slot_desc),
        .snap_req         (snap_req),
        .snap_num         (snap_num),
        .snap_hit         (snap_hit),
        .snap_terms       (snap_terms),
        .snap_live        (snap_live),
        .snap_cand_slot   (snap_cand_slot),
        .snap_cand_valid  (snap_cand_valid),
        .snap_cand_tag    (snap_cand_tag),
        .score_valid      (score_valid),
        .score_psi        (score_psi),
        .score_tag        (score_tag),
        .score_err        (score_err),
        .ev_rx_drop       (ev_rx_drop),
        .ev_pair_error    (ev_pair_error),
        .ev_update_done   (ev_update_done),
        .ev_cmd_done      (ev_cmd_done),
        .ev_cmd_refused   (ev_cmd_refused),
        .ev_saturated     (ev_saturated),
        .rx_drop_count    (rx_drop_count),
        .pair_error_count (pair_error_count),
        .update_count     (update_count),
        .core_status      (core_status),
        .win_req          (win_req),
        .win_we           (win_we),
        .win_sel          (win_sel),
        .win_addr         (win_addr),
        .win_wdata        (win_wdata),
        .win_ack          (win_ack),
        .win_rdata        (win_rdata)
    );

    always #0.5 clk = !clk;

    integer errors = 0;
    integer edge_count = 0;
    integer log_file = 0;
    reg     logging = 1'b0;
    integer seed = 7;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // Transmit capture stand-in. A strobe registered at the pin is accepted
    // when it is the first after the core reset or comes 36 or more edges
    // after the previous accepted one, and is late at 38 or more.
    reg     tx_pin = 1'b0;
    reg     tx_started = 1'b0;
    integer tx_accepted_edge = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_pin <= 1'b0;
            tx_started <= 1'b0;
            tx_strobe <= 1'b0;
            tx_late <= 1'b0;
            ev_tx_drop <= 1'b0;
            tx_num <= 24'd0;
        end else begin
            tx_pin <= tx_valid;
            tx_strobe <= 1'b0;
            tx_late <= 1'b0;
            ev_tx_drop <= 1'b0;
            if (tx_pin && (!tx_started || edge_count - tx_accepted_edge >= 36)) begin
                tx_strobe <= 1'b1;
                tx_late <= tx_started && edge_count - tx_accepted_edge >= 38;
                tx_num <= tx_started ? tx_num + 24'd1 : 24'd0;
                tx_started <= 1'b1;
                tx_accepted_edge <= edge_count;
            end else if (tx_pin) begin
                ev_tx_drop <= 1'b1;
            end
        end
    end

    // Pseudo-random terms of a transmit number
    function [15:0] term_part;
        input integer number;
        input integer slot;
        input integer part;
        integer       mix;
        begin
            mix = number * 7919 + slot * 104729 + part * 1299709;
            mix = mix ^ (mix >>> 7);
            mix = mix * 2654435 + 12345;
            mix = mix ^ (mix >>> 11);
            term_part = $signed(mix[15:0]) >>> 2;
        end
    endfunction

    // Basis generator stand-in. A slot in silent_mask gets a zero term, as
    // every term of a muted transmit chain does.
    integer live_mask = 0;
    integer silent_mask = 0;
    integer hit_enable = 1;
    integer slot_index;

    always @(posedge clk) begin
        if (snap_req) begin
            snap_hit <= hit_enable != 0;
            snap_live <= live_mask[11:0];
            for (slot_index = 0; slot_index < 12; slot_index = slot_index + 1) begin
                if ((silent_mask >> slot_index) & 1) begin
                    snap_terms[32*slot_index+:32] <= 32'd0;
                end else begin
                    snap_terms[32*slot_index+:16] <= term_part(snap_num, slot_index, 0);
                    snap_terms[32*slot_index+16+:16] <= term_part(snap_num, slot_index, 1);
                end
            end
        end
    end

    // Expected pairing errors since the core reset: every late receive
    // strobe, and every strobe that the basis stand-in answers without a
    // vector
    reg     rx_started = 1'b0;
    integer rx_accepted_edge = 0;
    integer expected_pair_errors = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_started <= 1'b0;
            expected_pair_errors <= 0;
        end else if (rx_valid && (!rx_started || edge_count - rx_accepted_edge >= 36)) begin
            if ((rx_started && edge_count - rx_accepted_edge >= 38) || hit_enable == 0) begin
                expected_pair_errors <= expected_pair_errors + 1;
            end
            rx_started <= 1'b1;
            rx_accepted_edge <= edge_count;
        end
    end

    // Channel: received = noise + sum of true weights times terms
    reg signed [31:0] true_i [0:3][0:11];
    reg signed [31:0] true_q [0:3][0:11];
    integer rx_number = 0;

    task automatic make_sample(input integer number, output reg [127:0] sample);
        integer chain;
        integer slot;
        reg signed [63:0] acc_i;
        reg signed [63:0] acc_q;
        reg signed [15:0] t_i;
        reg signed [15:0] t_q;
        reg signed [63:0] value;
        begin
            for (chain = 0; chain < 4; chain = chain + 1) begin
                acc_i = 0;
                acc_q = 0;
                for (slot = 0; slot < 12; slot = slot + 1) begin
                    if ((slot_used[slot] || (live_mask >> slot) & 1) && !((silent_mask >> slot) & 1)) begin
                        t_i = term_part(number, slot, 0);
                        t_q = term_part(number, slot, 1);
                        acc_i = acc_i + true_i[chain][slot] * t_i - true_q[chain][slot] * t_q;
                        acc_q = acc_q + true_i[chain][slot] * t_q + true_q[chain][slot] * t_i;
                    end
                end
                value = (acc_i >>> 15) + ($random(seed) % 64);
                if (value > 32767) value = 32767;
                if (value < -32768) value = -32768;
                sample[32*chain+:16] = value[15:0];
                value = (acc_q >>> 15) + ($random(seed) % 64);
                if (value > 32767) value = 32767;
                if (value < -32768) value = -32768;
                sample[32*chain+16+:16] = value[15:0];
            end
        end
    endtask

    // One transmit strobe and the receive strobe an edge later, then the
    // rest of the frame, so that the next call strobes gap edges after this
    // one. Call at a falling edge. Every receive strobe pairs with the
    // transmit strobe of its own frame, so the two numberings stay equal,
    // but a strobe 38 or more edges after the previous one is late and has
    // no vector.
    reg         use_given = 1'b0;
    reg [127:0] given_sample;

    task automatic strobe(input integer gap);
        reg [127:0] sample;
        begin
            rx_number = dut.u_rx_path.sample_number;
            if (use_given) begin
                sample = given_sample;
                use_given = 1'b0;
            end else begin
                make_sample(rx_number, sample);
            end
            tx_valid = 1'b1;
            @(negedge clk);
            tx_valid = 1'b0;
            rx_valid = 1'b1;
            rx_sample = sample;
            @(negedge clk);
            rx_valid = 1'b0;
            repeat (gap - 2) @(negedge clk);
        end
    endtask

    // Bus window access, one at a time
    task automatic window(input reg select, input reg write, input integer address,
                          input integer data, output integer value);
        integer wait_cycles;
        begin
            @(negedge clk);
            win_req = 1'b1;
            win_sel = select;
            win_we = write;
            win_addr = address[9:0];
            win_wdata = data;
            wait_cycles = 0;
            @(posedge clk);
            while (!win_ack && wait_cycles <= 5000) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk);
            end
            if (!win_ack) begin
                $display("FAIL window access %0d timed out", address);
                errors = errors + 1;
            end
            value = win_rdata;
            @(negedge clk);
            win_req = 1'b0;
        end
    endtask

    // Output latency and X checks
    integer strobe_edges [0:65535];
    integer strobes_seen = 0;
    integer outputs_seen = 0;
    integer hand_index = -1;
    reg [127:0] hand_rx;
    reg [127:0] hand_expected;

    // Power of the received samples and of the outputs of the measured strobes
    integer measure_first = 0;
    integer measure_last = 0;
    integer part_index;
    real    received_power = 0.0;
    real    residual_power = 0.0;

    always @(posedge clk) begin
        if (rst_n && dut.u_rx_path.accept_now) begin
            strobe_edges[strobes_seen] = edge_count - 1;
            strobes_seen = strobes_seen + 1;
        end
        if (rst_n && co_valid) begin
            if (edge_count - strobe_edges[outputs_seen] != LATENCY) begin
                $display("FAIL output %0d came %0d edges after its strobe", outputs_seen,
                         edge_count - strobe_edges[outputs_seen]);
                errors = errors + 1;
            end
            if (outputs_seen == hand_index) begin
                if (co_sample !== hand_expected) begin
                    $display("FAIL hand-computed output %h, expected %h", co_sample, hand_expected);
                    errors = errors + 1;
                end else begin
                    $display("Hand-computed output matches: %h", co_sample);
                end
            end
            if (^co_sample === 1'bx) begin
                $display("FAIL output %0d has unknown bits", outputs_seen);
                errors = errors + 1;
            end
            if (outputs_seen >= measure_first && outputs_seen < measure_last) begin
                for (part_index = 0; part_index < 8; part_index = part_index + 1) begin
                    received_power = received_power + $itor($signed(dut.u_rx_path.held[16*part_index+:16])) ** 2;
                    residual_power = residual_power + $itor($signed(co_sample[16*part_index+:16])) ** 2;
                end
            end
            outputs_seen = outputs_seen + 1;
        end
    end

    // Log of every output and every update for the offline check
    integer chain_index;
    integer word;
    integer macro;

    always @(posedge clk) begin
        if (logging && rst_n && co_valid) begin
            $fwrite(log_file, "out %0d %0d %0d %h %h %h %h %h %0d %h", outputs_seen, dut.u_rx_path.paired,
                    dut.u_rx_path.cancel_taken, dut.u_rx_path.held, co_sample, score_err, dut.u_rx_path.mask,
                    dut.u_rls.bank_exponents, dut.u_network.frame_bank, snap_terms);
            for (word = 0; word < 12; word = word + 1) begin
                $fwrite(log_file, " %h", dut.u_weights.u_macro.mem[12 * dut.u_network.frame_bank + word]);
            end
            $fwrite(log_file, "\n");
        end
        if (logging && rst_n && dut.u_rls.phase == dut.u_rls.PREPARE && dut.u_rls.step == 3'd0) begin
            $fwrite(log_file, "snap %h %h %h %0d %0d\n", dut.u_rls.update_used, dut.u_rls.error,
                    {dut.u_rls.phi[11], dut.u_rls.phi[10], dut.u_rls.phi[9], dut.u_rls.phi[8],
                     dut.u_rls.phi[7], dut.u_rls.phi[6], dut.u_rls.phi[5], dut.u_rls.phi[4],
                     dut.u_rls.phi[3], dut.u_rls.phi[2], dut.u_rls.phi[1], dut.u_rls.phi[0]},
                    dut.u_rls.lambda_m, $signed(dut.u_rls.delta_exp));
        end
    end

    // State dump: exponents and memories
    task automatic dump_state(input integer tag);
        begin
            $fwrite(log_file, "state %0d bank %0d exp", tag, dut.u_rls.bank);
            for (chain_index = 0; chain_index < 8; chain_index = chain_index + 1) begin
                $fwrite(log_file, " %0d", $signed(dut.u_rls.exp_w[chain_index]));
            end
            $fwrite(log_file, " %0d %0d %0d len", $signed(dut.u_rls.exp_p), $signed(dut.u_rls.exp_k),
                    $signed(dut.u_rls.exp_u));
            for (chain_index = 0; chain_index < 8; chain_index = chain_index + 1) begin
                $fwrite(log_file, " %0d", dut.u_rls.length_w[chain_index]);
            end
            $fwrite(log_file, " %0d used %h\n", dut.u_rls.length_p, slot_used);
            for (word = 0; word < 24; word = word + 1) begin
                $fwrite(log_file, "w %0d %h\n", word, dut.u_weights.u_macro.mem[word]);
            end
            for (macro = 0; macro < 4; macro = macro + 1) begin
                for (word = 0; word < 36; word = word + 1) begin
                    $fwrite(log_file, "p %0d %0d %h\n", macro, word, macro == 0 ? dut.g_cov[0].u_cov.u_macro.mem[word]
                            : macro == 1 ? dut.g_cov[1].u_cov.u_macro.mem[word]
                            : macro == 2 ? dut.g_cov[2].u_cov.u_macro.mem[word]
                            : dut.g_cov[3].u_cov.u_macro.mem[word]);
                end
            end
        end
    endtask

    // Dump at the start of each update and when it is done
    reg [3:0] phase_before = 4'd0;
    integer   phase_prints = 0;

    always @(posedge clk) begin
        if ($test$plusargs("phases") && dut.u_rls.phase != phase_before && phase_prints < 80) begin
            $display("%0d phase %0d -> %0d", edge_count, phase_before, dut.u_rls.phase);
            phase_prints = phase_prints + 1;
        end
    end

    always @(posedge clk) begin
        phase_before <= dut.u_rls.phase;
        if (logging && rst_n && phase_before == dut.u_rls.SEED_WAIT && dut.u_rls.phase == dut.u_rls.U_PASS) begin
            dump_state(0);
        end
        if (logging && rst_n && phase_before == dut.u_rls.PW_WAIT && dut.u_rls.phase == dut.u_rls.DONE) begin
            dump_state(1);
        end
    end

    // Commands, one edge long so that the next strobe is not late
    task automatic command(input integer op, input integer slot, input integer desc);
        begin
            cmd_valid = 1'b1;
            cmd_op = op[1:0];
            cmd_slot = slot[3:0];
            best_desc = desc[20:0];
            @(negedge clk);
            cmd_valid = 1'b0;
        end
    endtask

    integer slot;
    integer chain;
    integer value;
    integer count;
    integer last_update_count;
    integer update_index;
    integer sample_index;
    integer highest_exp_p;
    integer held_before;
    integer saturations_before;
    integer rescales_before;
    integer folds_before;
    real    level_load;
    real    level_before;
    real    level_after;
    real    level_cross;
    reg signed [15:0] phi_i;
    reg signed [15:0] phi_q;
    reg signed [63:0] product;
    reg signed [63:0] rounded;
    reg signed [63:0] level;

    // Round half to even of x / 2^shift
    function signed [63:0] round_even;
        input signed [63:0] x;
        input integer       shift;
        reg signed [63:0]   quotient;
        reg signed [63:0]   rest;
        begin
            quotient = x >>> shift;
            rest = x - (quotient <<< shift);
            if (rest > (64'sd1 <<< (shift - 1)) || (rest == (64'sd1 <<< (shift - 1)) && quotient[0])) begin
                quotient = quotient + 1;
            end
            round_even = quotient;
        end
    endfunction


    // Longest update, from the boundary strobe of its snapshot to its last
    // store, and the start of the u pass with and without a rescale at the
    // snapshot
    integer boundary_edge = 0;
    integer update_edge = 0;
    integer rescale_edge = 0;
    integer longest_update = 0;
    integer u_start_plain = 0;
    integer u_start_rescaled = 0;
    integer update_rescaled = 0;
    integer longest_plain = 0;
    reg     rescale_at_snapshot = 1'b0;

    // Last store against the boundary at which the update completes
    integer last_store = 0;
    integer least_margin = 1 << 30;
    integer margin_store = 0;
    integer margin_boundary = 0;
    integer overruns = 0;

    always @(posedge clk) begin
        if (rst_n && dut.u_rx_path.boundary_now) begin
            boundary_edge = edge_count - 1;
            if (dut.u_rls.phase == dut.u_rls.DONE && boundary_edge - update_edge - last_store < least_margin) begin
                least_margin = boundary_edge - update_edge - last_store;
                margin_store = last_store;
                margin_boundary = boundary_edge - update_edge;
            end
            if (dut.u_rls.running) begin
                overruns = overruns + 1;
                if (overruns <= 5) begin
                    $display("FAIL update of the boundary at edge %0d still running at the boundary %0d cycles later, phase %0d",
                             update_edge, boundary_edge - update_edge, dut.u_rls.phase);
                end
                errors = errors + 1;
            end
        end
        if (rst_n && phase_before == dut.u_rls.IDLE && dut.u_rls.phase == dut.u_rls.SEED_WAIT) begin
            update_edge = boundary_edge;
        end
        if (rst_n && phase_before == dut.u_rls.SEED_WAIT && dut.u_rls.phase == dut.u_rls.U_PASS) begin
            rescale_at_snapshot = rescale_edge > update_edge;
            if (rescale_at_snapshot) begin
                u_start_rescaled = edge_count - update_edge - 1;
            end else if (edge_count - update_edge - 1 > u_start_plain) begin
                u_start_plain = edge_count - update_edge - 1;
            end
        end
        if (rst_n && phase_before == dut.u_rls.PW_WAIT && dut.u_rls.phase == dut.u_rls.DONE) begin
            last_store = edge_count - update_edge;
            if (last_store > longest_update) begin
                longest_update = last_store;
            end
            if (rescale_at_snapshot) begin
                update_rescaled = last_store;
            end else if (last_store > longest_plain) begin
                longest_plain = last_store;
            end
        end
    end

    // Steps of each update from the boundary strobe of its snapshot, kept for
    // the longest one, and the free lane cycles of its P and weight pass
    integer step_edge [0:15];
    integer longest_steps [0:15];
    integer free_cycles = 0;
    integer room_waits = 0;
    integer word_waits = 0;
    integer longest_free = 0;
    integer longest_room = 0;
    integer longest_word = 0;
    integer step;
    integer launch_first [0:7];
    integer launch_last [0:7];
    integer longest_first [0:7];
    integer longest_last [0:7];
    integer kind;

    // Free window of the lanes that holds an edge, counted from the boundary strobe, or -1 in the
    // busy part of a frame
    function integer lane_window;
        input integer offset;
        begin
            lane_window = offset >= 18 && (offset - 18) % 36 < 20 ? (offset - 18) / 36 : -1;
        end
    endfunction

    always @(posedge clk) begin
        if (rst_n && dut.u_rls.phase != phase_before) begin
            step_edge[dut.u_rls.phase] = edge_count - 1 - update_edge;
            if (dut.u_rls.phase == dut.u_rls.SEED_WAIT) begin
                step_edge[dut.u_rls.phase] = 0;
                free_cycles = 0;
                room_waits = 0;
                word_waits = 0;
                for (kind = 0; kind < 8; kind = kind + 1) begin
                    launch_first[kind] = -1;
                    launch_last[kind] = -1;
                end
            end
            if (dut.u_rls.phase == dut.u_rls.DONE && edge_count - update_edge >= longest_update) begin
                for (step = 0; step < 16; step = step + 1) begin
                    longest_steps[step] = step_edge[step];
                end
                longest_steps[dut.u_rls.DONE] = edge_count - update_edge;
                longest_free = free_cycles;
                longest_room = room_waits;
                longest_word = word_waits;
                for (kind = 0; kind < 8; kind = kind + 1) begin
                    longest_first[kind] = launch_first[kind];
                    longest_last[kind] = launch_last[kind];
                end
            end
        end
        if (rst_n && dut.u_rls.phase != dut.u_rls.IDLE && dut.u_rls.go_valid != 0 && !dut.u_rls.rescale_run) begin
            kind = dut.u_rls.go_kind;
            if (launch_first[kind] < 0) launch_first[kind] = edge_count - update_edge;
            launch_last[kind] = edge_count - update_edge;
        end
        if (rst_n && dut.u_rls.phase == dut.u_rls.PW_PASS && dut.u_rls.launch_ok) begin
            free_cycles = free_cycles + 1;
            if (!dut.u_rls.weight_go && !dut.u_rls.pair_go) begin
                if (dut.u_rls.pair_index != dut.u_rls.P_GROUPS) begin
                    room_waits = room_waits + 1;
                end else begin
                    word_waits = word_waits + 1;
                end
            end
        end
    end

    // Scoring outputs carry the candidate's term
    integer scores = 0;

    always @(posedge clk) begin
        if (rst_n && score_valid) begin
            scores = scores + 1;
            if (score_psi !== snap_terms[32*11+:32] || score_tag !== 8'h5A || score_err !== dut.u_rx_path.score_err) begin
                $display("FAIL score outputs %h %h", score_psi, score_tag);
                errors = errors + 1;
            end
        end
    end

    integer expected;
    integer window_checks;

    function [63:0] cov_word;
        input integer macro_number;
        input integer word_number;
        begin
            case (macro_number)
                0: cov_word = dut.g_cov[0].u_cov.u_macro.mem[word_number];
                1: cov_word = dut.g_cov[1].u_cov.u_macro.mem[word_number];
                2: cov_word = dut.g_cov[2].u_cov.u_macro.mem[word_number];
                default: cov_word = dut.g_cov[3].u_cov.u_macro.mem[word_number];
            endcase
        end
    endfunction

    // Arithmetic of the covariance pass: align(v, s) saturates to 44 bits
    // or rounds half to even, store(y) rounds by 20 bits and saturates to 20
    function signed [63:0] align_value;
        input signed [63:0] value;
        input integer       shift;
        reg signed [127:0]  moved;
        begin
            if (shift < 0) begin
                align_value = round_even(value, -shift > 62 ? 62 : -shift);
            end else begin
                moved = value;
                moved = moved <<< (shift > 80 ? 80 : shift);
                align_value = moved > 128'sh7FF_FFFF_FFFF ? 64'sh7FF_FFFF_FFFF
                              : moved < -128'sh800_0000_0000 ? -64'sh800_0000_0000 : moved[63:0];
            end
        end
    endfunction

    function signed [63:0] saturate20;
        input signed [63:0] value;
        begin
            saturate20 = value > 64'sd524287 ? 64'sd524287 : value < -64'sd524288 ? -64'sd524288 : value;
        end
    endfunction

    // Held row to check after a folded load, and the end of each weight pass
    integer held_probe = -1;
    integer held_from_rounding = 0;
    integer pass_end_edge = 0;
    integer weight_request_edge = 0;
    integer weight_answer_edge = 0;
    reg     pass_busy_before = 1'b0;

    always @(posedge clk) begin
        pass_busy_before <= dut.u_wmem.pass_busy;
        if (rst_n && pass_busy_before === 1'b1 && dut.u_wmem.pass_busy === 1'b0) begin
            pass_end_edge = edge_count;
        end
    end

    // Rescaled and reseeded P of a load folded into the u pass, formed below
    reg [63:0] folded [0:3][0:35];
    integer    folded_length = 0;

    // Check every P pass against the held-row rule. P, E_P, MP, D and m are
    // saved as the u pass starts, and at the end of the update every entry
    // is compared with X or X / lambda from the saved P and the k and u of
    // the update, entries of free slots with their old value.
    reg [63:0] pass_saved [0:3][0:35];
    reg [11:0] pass_used;
    reg [11:0] pass_held;
    reg        pass_armed = 1'b0;
    reg [63:0] pass_word;
    reg [63:0] pass_wanted;
    reg [63:0] pass_stored;
    reg [39:0] gain_word;
    reg [39:0] u_word;
    reg signed [63:0] x_i;
    reg signed [63:0] x_q;
    reg signed [63:0] y_i;
    reg signed [63:0] y_q;
    reg signed [63:0] new_i;
    reg signed [63:0] new_q;
    reg signed [63:0] mirror_q;
    reg signed [63:0] product_i;
    reg signed [63:0] product_q;
    integer    pass_exp;
    integer    pass_length;
    integer    pass_delta;
    integer    pass_m;
    integer    pass_new_exp;
    integer    pass_largest;
    integer    pass_new_length;
    integer    held_bit;
    integer    delta_bit_new;
    integer    pass_row;
    integer    upper_row;
    integer    upper_column;
    integer    pass_column;
    integer    pass_failures = 0;
    integer    passes_checked = 0;
    integer    held_checks = 0;
    integer    held_entries = 0;
    integer    held_failures = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_armed = 1'b0;
        end
        if (rst_n && phase_before == dut.u_rls.SEED_WAIT && dut.u_rls.phase == dut.u_rls.U_PASS) begin
            for (macro = 0; macro < 4; macro = macro + 1) begin
                for (word = 0; word < 36; word = word + 1) begin
                    pass_saved[macro][word] = cov_word(macro, word);
                end
            end
            pass_exp = $signed(dut.u_rls.exp_p);
            pass_length = dut.u_rls.length_p;
            if (dut.u_rls.fold_run === 1'b1) begin
                for (macro = 0; macro < 4; macro = macro + 1) begin
                    for (word = 0; word < 36; word = word + 1) begin
                        pass_saved[macro][word] = folded[macro][word];
                    end
                end
                pass_length = folded_length;
            end
            pass_delta = $signed(dut.u_rls.delta_exp);
            pass_m = dut.u_rls.lambda_m;
            pass_used = dut.u_rls.update_used;
            held_bit = pass_delta - pass_exp + 19;
            held_bit = held_bit < 0 ? 0 : held_bit > 19 ? 19 : held_bit;
            for (pass_row = 0; pass_row < 12; pass_row = pass_row + 1) begin
                pass_word = pass_saved[(2 * pass_row) % 4][3 * pass_row + pass_row / 4];
                pass_held[pass_row] = pass_used[pass_row] && $signed(pass_word[19:0]) >= (64'sd1 <<< held_bit);
            end
            pass_armed = 1'b1;
        end
        if (rst_n && pass_armed && phase_before == dut.u_rls.PW_WAIT && dut.u_rls.phase == dut.u_rls.DONE) begin
            pass_armed = 1'b0;
            passes_checked = passes_checked + 1;
            pass_new_exp = pass_exp + pass_length - 18;
            pass_new_exp = pass_new_exp < -32 ? -32 : pass_new_exp > 31 ? 31 : pass_new_exp;
            delta_bit_new = pass_delta - pass_new_exp + 39;
            delta_bit_new = delta_bit_new < 0 ? 0 : delta_bit_new > 46 ? 46 : delta_bit_new;
            pass_largest = 0;
            for (pass_row = 0; pass_row < 12; pass_row = pass_row + 1) begin
                for (pass_column = 0; pass_column < 12; pass_column = pass_column + 1) begin
                    pass_wanted = pass_saved[(pass_row + pass_column) % 4][3 * pass_row + pass_column / 4];
                    if (pass_used[pass_row] && pass_used[pass_column]) begin
                        // Entry (i, j) of the upper triangle, mirrored below it
                        upper_row = pass_row < pass_column ? pass_row : pass_column;
                        upper_column = pass_row < pass_column ? pass_column : pass_row;
                        pass_word = pass_saved[(upper_row + upper_column) % 4][3 * upper_row + upper_column / 4];
                        gain_word = dut.u_rls.k[upper_row];
                        u_word = {dut.u_rls.u_q[upper_column][19:0], dut.u_rls.u_i[upper_column][19:0]};
                        product_i = $signed(gain_word[19:0]) * $signed(u_word[19:0])
                                    + $signed(gain_word[39:20]) * $signed(u_word[39:20]);
                        product_q = $signed(gain_word[39:20]) * $signed(u_word[19:0])
                                    - $signed(gain_word[19:0]) * $signed(u_word[39:20]);
                        x_i = align_value($signed(pass_word[19:0]), pass_exp - pass_new_exp + 20)
                              - align_value(product_i, $signed(dut.u_rls.exp_k) + $signed(dut.u_rls.exp_u) - pass_new_exp + 1);
                        x_q = align_value($signed(pass_word[39:20]), pass_exp - pass_new_exp + 20)
                              - align_value(product_q, $signed(dut.u_rls.exp_k) + $signed(dut.u_rls.exp_u) - pass_new_exp + 1);
                        if (upper_row == upper_column && x_i >= (64'sd1 <<< delta_bit_new)) begin
                            y_i = x_i;
                            y_q = x_q;
                        end else if (upper_row != upper_column && (pass_held[upper_row] || pass_held[upper_column])) begin
                            y_i = x_i;
                            y_q = x_q;
                        end else begin
                            y_i = x_i + (x_i >>> pass_m);
                            y_q = x_q + (x_q >>> pass_m);
                            y_i = y_i + (y_i >>> (2 * pass_m));
                            y_q = y_q + (y_q >>> (2 * pass_m));
                        end
                        new_i = saturate20(round_even(y_i, 20));
                        new_q = upper_row == upper_column ? 64'sd0 : saturate20(round_even(y_q, 20));
                        mirror_q = saturate20(-new_q);
                        if (pass_row <= pass_column) begin
                            pass_wanted = {24'd0, new_q[19:0], new_i[19:0]};
                            pass_largest = new_i < 0 && -new_i > pass_largest ? -new_i
                                           : new_i > pass_largest ? new_i : pass_largest;
                            pass_largest = new_q < 0 && -new_q > pass_largest ? -new_q
                                           : new_q > pass_largest ? new_q : pass_largest;
                        end else begin
                            pass_wanted = {24'd0, mirror_q[19:0], new_i[19:0]};
                        end
                        if (pass_row < pass_column) begin
                            held_checks = held_checks + 1;
                            if (pass_held[upper_row] || pass_held[upper_column]) begin
                                held_entries = held_entries + 1;
                            end
                        end
                    end
                    pass_stored = cov_word((pass_row + pass_column) % 4, 3 * pass_row + pass_column / 4);
                    if (pass_stored !== pass_wanted) begin
                        if (pass_failures < 10) begin
                            $display("FAIL P(%0d,%0d) after update %0d is %h, expected %h (held rows %h)", pass_row,
                                     pass_column, update_count + 1, pass_stored, pass_wanted, pass_held);
                        end
                        pass_failures = pass_failures + 1;
                        if (pass_row != pass_column && (pass_held[pass_row] || pass_held[pass_column])) begin
                            held_failures = held_failures + 1;
                        end
                        errors = errors + 1;
                    end
                end
            end
            pass_new_length = 0;
            while (pass_new_length < 20 && (pass_largest >> pass_new_length) != 0) begin
                pass_new_length = pass_new_length + 1;
            end
            if ($signed(dut.u_rls.exp_p) != pass_new_exp || dut.u_rls.length_p != pass_new_length) begin
                if (pass_failures < 10) begin
                    $display("FAIL E_P %0d and MP length %0d after update %0d, expected %0d and %0d",
                             $signed(dut.u_rls.exp_p), dut.u_rls.length_p, update_count + 1, pass_new_exp, pass_new_length);
                end
                pass_failures = pass_failures + 1;
                errors = errors + 1;
            end
        end
    end

    // Save P as a rescale starts, and check every stored entry once the
    // reseed after it is written: used entries rounded to E_P = D + 2,
    // the loaded row and column reseeded, all others unchanged
    reg [63:0] saved [0:3][0:35];
    reg [11:0] saved_used;
    reg [63:0] stored;
    reg [63:0] source;
    reg [63:0] wanted;
    reg signed [63:0] part_i;
    reg signed [63:0] part_q;
    integer    saved_exp;
    integer    saved_delta;
    integer    saved_slot;
    integer    rescale_exp;
    integer    rescale_largest;
    integer    rescale_length;
    integer    seed_mantissa;
    integer    rescales = 0;
    integer    rescale_cycles = 0;
    integer    seed_written = 0;
    integer    rescale_checks = 0;
    integer    rescale_failures = 0;
    integer    check_countdown = 0;
    integer    row;
    integer    column;
    reg        seed_busy_before = 1'b0;

    always @(posedge clk) begin
        seed_busy_before <= dut.u_rls.seed_busy;
        if (rst_n && dut.u_rls.rescale_begin) begin
            for (macro = 0; macro < 4; macro = macro + 1) begin
                for (word = 0; word < 36; word = word + 1) begin
                    saved[macro][word] = cov_word(macro, word);
                end
            end
            saved_exp = $signed(dut.u_rls.exp_p);
            saved_delta = $signed(dut.u_rls.command_delta);
            saved_slot = dut.u_rls.load_slot;
            saved_used = slot_used & ~(12'd1 << saved_slot);
            rescales = rescales + 1;
            rescale_edge = edge_count;
            check_countdown = -1;
        end
        if (rst_n && dut.u_rls.rescale_done) begin
            rescale_cycles = edge_count - rescale_edge;
        end
        if (rst_n && check_countdown == -1 && dut.u_covq.mem_we != 4'd0) begin
            seed_written = edge_count - boundary_edge;
        end
        if (rst_n && check_countdown == -1 && seed_busy_before && !dut.u_rls.seed_busy) begin
            check_countdown = 3;
        end
        if (check_countdown > 0) begin
            check_countdown = check_countdown - 1;
        end
        if (rst_n && check_countdown == 0 && rescales > 0 && rescale_checks < rescales) begin
            rescale_checks = rescale_checks + 1;
            rescale_exp = saved_delta + 2 > 31 ? 31 : saved_delta + 2;
            seed_mantissa = 19 + saved_delta - rescale_exp >= 19 ? 20'h7FFFF : 1 << (19 + saved_delta - rescale_exp);
            rescale_largest = 0;
            for (row = 0; row < 12; row = row + 1) begin
                for (column = 0; column < 12; column = column + 1) begin
                    stored = cov_word((row + column) % 4, 3 * row + column / 4);
                    if (row == saved_slot || column == saved_slot) begin
                        wanted = row == column ? seed_mantissa : 64'd0;
                    end else if (saved_used[row] && saved_used[column]) begin
                        source = row <= column ? saved[(row + column) % 4][3 * row + column / 4]
                                               : saved[(row + column) % 4][3 * column + row / 4];
                        part_i = round_even($signed(source[19:0]), rescale_exp - saved_exp);
                        part_q = round_even($signed(source[39:20]), rescale_exp - saved_exp);
                        if (row == column) begin
                            part_q = 0;
                        end else if (row > column) begin
                            part_q = part_q == -64'sd524288 ? 64'sd524287 : -part_q;
                        end
                        if (row <= column) begin
                            rescale_largest = part_i < 0 && -part_i > rescale_largest ? -part_i
                                              : part_i > rescale_largest ? part_i : rescale_largest;
                            rescale_largest = part_q < 0 && -part_q > rescale_largest ? -part_q
                                              : part_q > rescale_largest ? part_q : rescale_largest;
                        end
                        wanted = {24'd0, part_q[19:0], part_i[19:0]};
                    end else begin
                        wanted = saved[(row + column) % 4][3 * row + column / 4];
                    end
                    if (stored !== wanted) begin
                        if (rescale_failures < 10) begin
                            $display("FAIL P(%0d,%0d) after the rescale is %h, expected %h (from %h)", row, column,
                                     stored, wanted, saved[(row + column) % 4][3 * row + column / 4]);
                        end
                        rescale_failures = rescale_failures + 1;
                        errors = errors + 1;
                    end
                end
            end
            rescale_largest = rescale_largest > seed_mantissa ? rescale_largest : seed_mantissa;
            rescale_length = 0;
            while (rescale_length < 20 && (rescale_largest >> rescale_length) != 0) begin
                rescale_length = rescale_length + 1;
            end
            $display("Rescale %0d: E_P %0d -> %0d for delta 2^%0d, cycles P + %0d to P + %0d, reseed written by edge P + %0d, largest mantissa %0d, %0d entries checked",
                     rescales, saved_exp, $signed(dut.u_rls.exp_p), saved_delta, rescale_edge - boundary_edge,
                     rescale_edge - boundary_edge + rescale_cycles, seed_written, rescale_largest, 144);
            if ($signed(dut.u_rls.exp_p) != rescale_exp || dut.u_rls.length_p != rescale_length) begin
                $display("FAIL E_P %0d and MP length %0d after the rescale, expected %0d and %0d",
                         $signed(dut.u_rls.exp_p), dut.u_rls.length_p, rescale_exp, rescale_length);
                errors = errors + 1;
            end
        end
    end

    // A load folded into the u pass: save P as the load is taken, form the
    // rescaled and reseeded P that the u pass must use and write back, and
    // check the memories once the u pass is done
    reg [63:0] fold_raw [0:3][0:35];
    reg [11:0] fold_used;
    integer    fold_old_exp;
    integer    fold_new_exp;
    integer    fold_delta_exp;
    integer    fold_slot;
    integer    fold_mantissa;
    integer    fold_largest;
    integer    folds = 0;
    integer    fold_checks = 0;
    integer    folds_abandoned = 0;
    integer    fold_failures = 0;
    integer    fold_edge = 0;
    integer    fold_u_end = 0;
    integer    fold_row;
    integer    fold_column;
    reg [63:0] fold_source;
    reg [63:0] fold_stored;
    reg signed [63:0] fold_i;
    reg signed [63:0] fold_q;

    always @(posedge clk) begin
        if (!rst_n && folds > fold_checks) begin
            folds_abandoned = folds_abandoned + 1;
            fold_checks = folds;
        end
        if (rst_n && dut.u_rls.fold_begin === 1'b1) begin
            folds = folds + 1;
            fold_edge = edge_count;
            rescale_edge = edge_count;
            fold_old_exp = $signed(dut.u_rls.exp_p);
            fold_delta_exp = $signed(dut.u_rls.command_delta);
            fold_slot = dut.u_rls.load_slot;
            fold_used = slot_used;
            fold_new_exp = fold_delta_exp + 2 > 31 ? 31 : fold_delta_exp + 2;
            fold_mantissa = 19 + fold_delta_exp - fold_new_exp >= 19 ? 20'h7FFFF : 1 << (19 + fold_delta_exp - fold_new_exp);
            fold_largest = 0;
            for (macro = 0; macro < 4; macro = macro + 1) begin
                for (word = 0; word < 36; word = word + 1) begin
                    fold_raw[macro][word] = cov_word(macro, word);
                    saved[macro][word] = fold_raw[macro][word];
                end
            end
            saved_exp = fold_old_exp;
            saved_delta = fold_delta_exp;
            for (fold_row = 0; fold_row < 12; fold_row = fold_row + 1) begin
                for (fold_column = 0; fold_column < 12; fold_column = fold_column + 1) begin
                    fold_source = fold_raw[(fold_row + fold_column) % 4][3 * fold_row + fold_column / 4];
                    if (!(fold_used[fold_row] && fold_used[fold_column])) begin
                        folded[(fold_row + fold_column) % 4][3 * fold_row + fold_column / 4] = fold_source;
                    end else begin
                        if (fold_row == fold_slot || fold_column == fold_slot) begin
                            fold_i = fold_row == fold_column ? fold_mantissa : 0;
                            fold_q = 0;
                        end else begin
                            fold_i = round_even($signed(fold_source[19:0]), fold_new_exp - fold_old_exp);
                            fold_q = round_even($signed(fold_source[39:20]), fold_new_exp - fold_old_exp);
                        end
                        fold_largest = fold_i < 0 && -fold_i > fold_largest ? -fold_i : fold_i > fold_largest ? fold_i : fold_largest;
                        fold_largest = fold_q < 0 && -fold_q > fold_largest ? -fold_q : fold_q > fold_largest ? fold_q : fold_largest;
                        folded[(fold_row + fold_column) % 4][3 * fold_row + fold_column / 4] = {24'd0, fold_q[19:0], fold_i[19:0]};
                    end
                end
            end
            folded_length = 0;
            while (folded_length < 20 && (fold_largest >> folded_length) != 0) begin
                folded_length = folded_length + 1;
            end
        end
        if (rst_n && folds > fold_checks && phase_before == dut.u_rls.U_WAIT && dut.u_rls.phase == dut.u_rls.U_SCALE) begin
            fold_checks = fold_checks + 1;
            fold_u_end = edge_count - boundary_edge;
            for (fold_row = 0; fold_row < 12; fold_row = fold_row + 1) begin
                for (fold_column = 0; fold_column < 12; fold_column = fold_column + 1) begin
                    fold_stored = cov_word((fold_row + fold_column) % 4, 3 * fold_row + fold_column / 4);
                    if (fold_stored !== folded[(fold_row + fold_column) % 4][3 * fold_row + fold_column / 4]) begin
                        if (fold_failures < 10) begin
                            $display("FAIL P(%0d,%0d) after the folded load is %h, expected %h (from %h)", fold_row, fold_column,
                                     fold_stored, folded[(fold_row + fold_column) % 4][3 * fold_row + fold_column / 4],
                                     fold_raw[(fold_row + fold_column) % 4][3 * fold_row + fold_column / 4]);
                        end
                        fold_failures = fold_failures + 1;
                        errors = errors + 1;
                    end
                end
            end
            $display("Folded load %0d of slot %0d: E_P %0d -> %0d for delta 2^%0d, taken at edge P + %0d, u pass done by edge P + %0d, largest mantissa %0d, 144 entries checked",
                     folds, fold_slot, fold_old_exp, $signed(dut.u_rls.exp_p), fold_delta_exp, fold_edge - boundary_edge,
                     fold_u_end, fold_largest);
            if (held_probe >= 0) begin
                fold_source = fold_raw[(2 * held_probe) % 4][3 * held_probe + held_probe / 4];
                fold_i = fold_delta_exp - fold_old_exp + 19;
                fold_i = fold_i < 0 ? 0 : fold_i > 19 ? 19 : fold_i;
                fold_q = fold_delta_exp - fold_new_exp + 19;
                fold_q = fold_q < 0 ? 0 : fold_q > 19 ? 19 : fold_q;
                $display("  row %0d: raw diagonal %0d against 2^%0d at E_P %0d, rounded %0d against 2^%0d at E_P %0d, held %b",
                         held_probe, fold_source[19:0], fold_i, fold_old_exp,
                         folded[(2 * held_probe) % 4][3 * held_probe + held_probe / 4] & 20'hFFFFF, fold_q, fold_new_exp,
                         dut.u_rls.held_rows[held_probe]);
                if (dut.u_rls.held_rows[held_probe] !== 1'b1 || fold_source[19:0] >= (64'd1 << fold_i)
                    || (folded[(2 * held_probe) % 4][3 * held_probe + held_probe / 4] & 20'hFFFFF) < (64'd1 << fold_q)) begin
                    $display("FAIL row %0d is not held from its rounded diagonal alone", held_probe);
                    errors = errors + 1;
                end else begin
                    held_from_rounding = held_from_rounding + 1;
                end
                held_probe = -1;
            end
        end
        if (rst_n && fold_checks > 0 && dut.u_rls.fold_run === 1'b1 && phase_before == dut.u_rls.U_SCALE
            && dut.u_rls.phase == dut.u_rls.U_SCALE && dut.u_rls.step == 3'd2) begin
            if (dut.u_rls.length_p != folded_length || $signed(dut.u_rls.exp_p) != fold_new_exp) begin
                $display("FAIL E_P %0d and MP length %0d after the folded load, expected %0d and %0d",
                         $signed(dut.u_rls.exp_p), dut.u_rls.length_p, fold_new_exp, folded_length);
                errors = errors + 1;
            end
        end
    end

    // Watch the covariance write queues for overflow, and keep their largest
    // fill during a rescale
    integer queue_macro;
    integer rescale_fill = 0;

    always @(posedge clk) begin
        for (queue_macro = 0; queue_macro < 4; queue_macro = queue_macro + 1) begin
            if (rst_n && dut.u_covq.fill[queue_macro] > dut.u_covq.DEPTH) begin
                $display("FAIL covariance write queue %0d overflows", queue_macro);
                errors = errors + 1;
            end
            if (rst_n && dut.u_rls.rescale_run && dut.u_covq.fill[queue_macro] > rescale_fill) begin
                rescale_fill = dut.u_covq.fill[queue_macro];
            end
        end
    end

    // Count saturated stores
    integer saturations = 0;

    always @(posedge clk) begin
        if (rst_n && ev_saturated) begin
            saturations = saturations + 1;
        end
    end

    // Measure the residual over the next samples, in dB relative to the
    // received power. One more strobe lets the last output arrive without a
    // pause that would make the following strobe late.
    task automatic measure(input integer samples, output real level);
        begin
            received_power = 0.0;
            residual_power = 0.0;
            measure_first = strobes_seen;
            measure_last = strobes_seen + samples;
            for (count = 0; count < samples; count = count + 1) strobe(36);
            strobe(36);
            level = 10.0 * $log10(residual_power / received_power);
        end
    endtask

    // Give the larger part of P(i, j) as a fraction of delta
    function real covariance_level;
        input integer row;
        input integer column;
        reg   [63:0]  entry_word;
        integer       part_i;
        integer       part_q;
        integer       largest;
        begin
            entry_word = cov_word((row + column) % 4, 3 * row + column / 4);
            part_i = $signed(entry_word[19:0]);
            part_q = $signed(entry_word[39:20]);
            part_i = part_i < 0 ? -part_i : part_i;
            part_q = part_q < 0 ? -part_q : part_q;
            largest = part_i > part_q ? part_i : part_q;
            covariance_level = $itor(largest) * 2.0 ** ($signed(dut.u_rls.exp_p) - 19 - $signed(cfg_delta_exp));
        end
    endfunction

    // Reciprocal of fixed length, on an instance of its own, against the
    // arithmetic of the specification: random operands, the divisor at 2^23
    // after a carry and at 2^24 - 1, and one cycle count for every operand
    reg         recip_start = 1'b0;
    reg  [43:0] recip_phi_u = 44'd0;
    reg  [5:0]  recip_exp_u = 6'd0;
    reg  [3:0]  recip_m = 4'd6;
    wire        recip_done;
    wire [19:0] recip_mant;
    wire [6:0]  recip_exp;
    integer     recip_cases = 0;
    integer     recip_cycles;
    integer     recip_first_cycles = -1;
    integer     recip_divisors_low = 0;
    integer     recip_divisors_high = 0;
    reg         recip_finished = 1'b0;
    integer     recip_seed = 11;

    pimc_dp_recip #(
        .FIXED (1)
    ) u_recip_fixed (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (1'b0),
        .start    (recip_start),
        .phi_u    (recip_phi_u),
        .exp_u    (recip_exp_u),
        .lambda_m (recip_m),
        .done     (recip_done),
        .r_mant   (recip_mant),
        .r_exp    (recip_exp)
    );

    // Expected R and Er, and the divisor D24 on the way
    task automatic recip_expected(input [43:0] phi_u, input integer exp_u, input integer m,
                                  output integer mantissa, output integer exponent, output integer divisor);
        reg [127:0] b_plus;
        reg [127:0] a;
        reg [127:0] quotient;
        reg [127:0] rest;
        integer     length;
        integer     shift;
        begin
            b_plus = phi_u[43] ? 128'd0 : {84'd0, phi_u};
            shift = 10 - exp_u;
            if (shift >= 0) begin
                quotient = b_plus >> shift;
                rest = b_plus - (quotient << shift);
                if (shift > 0 && (rest > (128'd1 << (shift - 1)) || (rest == (128'd1 << (shift - 1)) && quotient[0]))) begin
                    quotient = quotient + 1;
                end
            end else begin
                quotient = (b_plus << (-shift)) & ((128'd1 << 62) - 1);
            end
            a = (128'd1 << 24) - (128'd1 << (24 - m)) + quotient;
            length = 0;
            while (length < 127 && (a >> length) != 0) length = length + 1;
            if (length > 24) begin
                shift = length - 24;
                quotient = a >> shift;
                rest = a - (quotient << shift);
                if (rest > (128'd1 << (shift - 1)) || (rest == (128'd1 << (shift - 1)) && quotient[0])) begin
                    quotient = quotient + 1;
                end
            end else begin
                quotient = a;
            end
            if (quotient == (128'd1 << 24)) begin
                quotient = 128'd1 << 23;
                length = length + 1;
            end
            divisor = quotient;
            a = (128'd1 << 42) / quotient;
            rest = (128'd1 << 42) - a * quotient;
            if (2 * rest > quotient || (2 * rest == quotient && a[0])) begin
                a = a + 1;
            end
            mantissa = a > 128'h7FFFF ? 32'h7FFFF : a;
            exponent = 25 - length;
        end
    endtask

    task automatic recip_case(input [43:0] phi_u, input integer exp_u, input integer m);
        integer mantissa;
        integer exponent;
        integer divisor;
        begin
            recip_expected(phi_u, exp_u, m, mantissa, exponent, divisor);
            recip_phi_u = phi_u;
            recip_exp_u = exp_u;
            recip_m = m;
            @(negedge clk);
            recip_start = 1'b1;
            @(negedge clk);
            recip_start = 1'b0;
            recip_cycles = 1;
            while (!recip_done && recip_cycles < 200) begin
                @(negedge clk);
                recip_cycles = recip_cycles + 1;
            end
            recip_cases = recip_cases + 1;
            if (divisor == 1 << 23) recip_divisors_low = recip_divisors_low + 1;
            if (divisor == (1 << 24) - 1) recip_divisors_high = recip_divisors_high + 1;
            if (recip_first_cycles < 0) recip_first_cycles = recip_cycles;
            if (recip_mant !== mantissa[19:0] || $signed(recip_exp) != exponent || recip_cycles != recip_first_cycles) begin
                $display("FAIL reciprocal of B %h at E_u %0d, m %0d: R %0d, Er %0d after %0d cycles, expected %0d, %0d after %0d (D24 %h)",
                         phi_u, exp_u, m, recip_mant, $signed(recip_exp), recip_cycles, mantissa, exponent,
                         recip_first_cycles, divisor);
                errors = errors + 1;
            end
        end
    endtask

    initial begin : recip_test
        integer number;
        integer draw;
        wait (rst_n === 1'b1);
        repeat (3) @(negedge clk);
        recip_case(44'd262143, 10, 6);
        recip_case((44'd1 << 24) + (44'd1 << 18) - 44'd1, 10, 6);
        recip_case((44'd1 << 24) + (44'd1 << 12) - 44'd1, 10, 12);
        recip_case(44'd0, 10, 6);
        recip_case(44'hFFFF_FFFF_FFF, 3, 9);
        recip_case(44'h3FF_FFFF_FFFF, -32, 12);
        recip_case(44'h000_0000_0001, 31, 6);
        for (number = 0; number < 400; number = number + 1) begin
            draw = $random(recip_seed);
            recip_case({$random(recip_seed), $random(recip_seed)} >> (draw & 31), ($random(recip_seed) & 63) - 32,
                       6 + (draw >>> 8 & 32'h7FFFFFFF) % 7);
        end
        $display("Reciprocal of fixed length: %0d cases, %0d cycles from start to result each, divisor 2^23 in %0d and 2^24 - 1 in %0d",
                 recip_cases, recip_first_cycles, recip_divisors_low, recip_divisors_high);
        if (recip_divisors_low == 0 || recip_divisors_high == 0) begin
            $display("FAIL the reciprocal cases missed a divisor bound");
            errors = errors + 1;
        end
        recip_finished = 1'b1;
    end

    // Covariance read from a second process while a rescale runs: either
    // the entry before its rescale or after it
    reg     probe_go = 1'b0;
    reg     probe_finished = 1'b0;
    integer probe_value;
    integer probe_old;
    integer probe_new;

    initial begin
        wait (probe_go);
        wait (dut.u_rls.rescale_run === 1'b1 || dut.u_rls.fold_run === 1'b1);
        probe_old = $signed(saved[1][0][19:0]);
        window(1'b1, 1'b0, 2 * 1, 0, probe_value);
        if (dut.u_rls.rescale_run !== 1'b1 && dut.u_rls.fold_run !== 1'b1) begin
            $display("FAIL covariance read came after the rescale");
            errors = errors + 1;
        end
        probe_new = round_even(probe_old, (saved_delta + 2 > 31 ? 31 : saved_delta + 2) - saved_exp);
        if (probe_value != probe_old && probe_value != probe_new) begin
            $display("FAIL covariance read during the rescale returned %0d, from %0d", probe_value, probe_old);
            errors = errors + 1;
        end
        $display("Covariance read during the %0s: %0d, %0s", LANES == 3 ? "folded load" : "rescale", probe_value,
                 probe_value == probe_old ? "before its rescale" : "after its rescale");
        probe_finished = 1'b1;
    end

    // Bus reads from a second process
    reg     bus_go = 1'b0;
    reg     bus_finished = 1'b0;
    integer bus_value;

    initial begin
        wait (bus_go);
        repeat (100) @(negedge clk);
        window(1'b0, 1'b0, 8 * 1 + 2 * 2 + 0, 0, bus_value);
        window(1'b1, 1'b0, 2 * (12 * 1 + 2), 0, bus_value);
        window(1'b0, 1'b0, 10'h200 + 8, 0, bus_value);
        window(1'b0, 1'b0, 10'h200 + 11, 0, bus_value);
        bus_finished = 1'b1;
        $display("Bus reads during the update finished at edge %0d", edge_count);
    end

    // Flags with a reset value in every lane and store unit, and the load
    // conditions of the first banks of lane 0 and its store unit
    wire [LANES-1:0] lane_flags;
    wire [LANES-1:0] store_flags;
    wire [3:0]       lane_stages = {dut.g_lane[0].u_lane.m3_valid, dut.g_lane[0].u_lane.m2_valid,
                                    dut.g_lane[0].u_lane.m1_valid, dut.g_lane[0].u_lane.op_valid};
    wire [8:0]       store_stages = {dut.g_lane[0].u_store.s7_valid, dut.g_lane[0].u_store.s6_valid,
                                     dut.g_lane[0].u_store.s5_valid, dut.g_lane[0].u_store.s4_valid,
                                     dut.g_lane[0].u_store.s3_valid, dut.g_lane[0].u_store.s2_valid,
                                     dut.g_lane[0].u_store.s1_valid, dut.g_lane[0].u_store.sa_valid,
                                     dut.g_lane[0].u_store.s0_valid};
    wire             gated_off = !dut.lane_valid[0] && !dut.store_in_valid[0];

    genvar probe;
    generate
        for (probe = 0; probe < LANES; probe = probe + 1) begin : g_probe
            assign lane_flags[probe] = |{dut.g_lane[probe].u_lane.op_valid, dut.g_lane[probe].u_lane.m1_valid,
                                         dut.g_lane[probe].u_lane.m2_valid, dut.g_lane[probe].u_lane.m3_valid,
                                         dut.g_lane[probe].u_lane.res_valid};
            assign store_flags[probe] = |{dut.g_lane[probe].u_store.s0_valid, dut.g_lane[probe].u_store.sa_valid,
                                          dut.g_lane[probe].u_store.s1_valid, dut.g_lane[probe].u_store.s2_valid,
                                          dut.g_lane[probe].u_store.s3_valid, dut.g_lane[probe].u_store.s4_valid,
                                          dut.g_lane[probe].u_store.s5_valid, dut.g_lane[probe].u_store.s6_valid,
                                          dut.g_lane[probe].u_store.s7_valid, dut.g_lane[probe].u_store.out_valid};
        end
    endgenerate

    // Gated banks of every lane and its store unit, nine in the lane and ten in the store unit.
    // The enables are rebuilt from the stage flags rather than read at the gate pins, so that an
    // enable stuck at a pin still shows as a bank that loads while it should hold.
    localparam integer UNIT_BANKS = 19;
    localparam integer BANKS = UNIT_BANKS * LANES;

    wire [511:0]     bank_value [0:BANKS-1];
    wire [BANKS-1:0] bank_enable;

    generate
        for (probe = 0; probe < LANES; probe = probe + 1) begin : g_bank
            // Lane banks: operands, three multiplier stages, four chains and the result
            assign bank_enable[UNIT_BANKS*probe+:9] = {
                dut.g_lane[probe].u_lane.m3_valid && dut.g_lane[probe].u_lane.m3_acc == 3'd4,
                dut.g_lane[probe].u_lane.m3_valid && dut.g_lane[probe].u_lane.m3_acc == 3'd3,
                dut.g_lane[probe].u_lane.m3_valid && dut.g_lane[probe].u_lane.m3_acc == 3'd2,
                dut.g_lane[probe].u_lane.m3_valid && dut.g_lane[probe].u_lane.m3_acc == 3'd1,
                dut.g_lane[probe].u_lane.m3_valid && dut.g_lane[probe].u_lane.m3_acc == 3'd0,
                dut.g_lane[probe].u_lane.m2_valid, dut.g_lane[probe].u_lane.m1_valid,
                dut.g_lane[probe].u_lane.op_valid, dut.g_lane[probe].u_lane.in_valid};
            assign bank_value[UNIT_BANKS*probe] = {
                dut.g_lane[probe].u_lane.op_acc, dut.g_lane[probe].u_lane.op_first,
                dut.g_lane[probe].u_lane.op_last, dut.g_lane[probe].u_lane.op_conj,
                dut.g_lane[probe].u_lane.op_a_i, dut.g_lane[probe].u_lane.op_a_q,
                dut.g_lane[probe].u_lane.op_b_i, dut.g_lane[probe].u_lane.op_b_q,
                dut.g_lane[probe].u_lane.op_tag};
            assign bank_value[UNIT_BANKS*probe+1] = {
                dut.g_lane[probe].u_lane.m1_acc, dut.g_lane[probe].u_lane.m1_first,
                dut.g_lane[probe].u_lane.m1_last, dut.g_lane[probe].u_lane.m1_conj,
                dut.g_lane[probe].u_lane.m1_tag,
                dut.g_lane[probe].u_lane.ii_part3, dut.g_lane[probe].u_lane.ii_part2,
                dut.g_lane[probe].u_lane.ii_part1, dut.g_lane[probe].u_lane.ii_part0,
                dut.g_lane[probe].u_lane.qq_part3, dut.g_lane[probe].u_lane.qq_part2,
                dut.g_lane[probe].u_lane.qq_part1, dut.g_lane[probe].u_lane.qq_part0,
                dut.g_lane[probe].u_lane.iq_part3, dut.g_lane[probe].u_lane.iq_part2,
                dut.g_lane[probe].u_lane.iq_part1, dut.g_lane[probe].u_lane.iq_part0,
                dut.g_lane[probe].u_lane.qi_part3, dut.g_lane[probe].u_lane.qi_part2,
                dut.g_lane[probe].u_lane.qi_part1, dut.g_lane[probe].u_lane.qi_part0};
            assign bank_value[UNIT_BANKS*probe+2] = {
                dut.g_lane[probe].u_lane.m2_acc, dut.g_lane[probe].u_lane.m2_first,
                dut.g_lane[probe].u_lane.m2_last, dut.g_lane[probe].u_lane.m2_conj,
                dut.g_lane[probe].u_lane.m2_tag,
                dut.g_lane[probe].u_lane.prod_ii, dut.g_lane[probe].u_lane.prod_qq,
                dut.g_lane[probe].u_lane.prod_iq, dut.g_lane[probe].u_lane.prod_qi};
            assign bank_value[UNIT_BANKS*probe+3] = {
                dut.g_lane[probe].u_lane.m3_acc, dut.g_lane[probe].u_lane.m3_first,
                dut.g_lane[probe].u_lane.m3_last, dut.g_lane[probe].u_lane.m3_tag,
                dut.g_lane[probe].u_lane.m3_re, dut.g_lane[probe].u_lane.m3_im};
            assign bank_value[UNIT_BANKS*probe+4] = {dut.g_lane[probe].u_lane.acc_i[0], dut.g_lane[probe].u_lane.acc_q[0]};
            assign bank_value[UNIT_BANKS*probe+5] = {dut.g_lane[probe].u_lane.acc_i[1], dut.g_lane[probe].u_lane.acc_q[1]};
            assign bank_value[UNIT_BANKS*probe+6] = {dut.g_lane[probe].u_lane.acc_i[2], dut.g_lane[probe].u_lane.acc_q[2]};
            assign bank_value[UNIT_BANKS*probe+7] = {dut.g_lane[probe].u_lane.acc_i[3], dut.g_lane[probe].u_lane.acc_q[3]};
            assign bank_value[UNIT_BANKS*probe+8] = {
                dut.g_lane[probe].u_lane.acc_i[4], dut.g_lane[probe].u_lane.acc_q[4],
                dut.g_lane[probe].u_lane.res_tag};

            // Store banks: inputs, alignment, seven stages and the outputs
            assign bank_enable[UNIT_BANKS*probe+9+:10] = {
                dut.g_lane[probe].u_store.s7_valid, dut.g_lane[probe].u_store.s6_valid,
                dut.g_lane[probe].u_store.s5_valid, dut.g_lane[probe].u_store.s4_valid,
                dut.g_lane[probe].u_store.s3_valid, dut.g_lane[probe].u_store.s2_valid,
                dut.g_lane[probe].u_store.s1_valid, dut.g_lane[probe].u_store.sa_valid,
                dut.g_lane[probe].u_store.s0_valid, dut.g_lane[probe].u_store.in_valid};
            assign bank_value[UNIT_BANKS*probe+9] = {
                dut.g_lane[probe].u_store.s0_kind, dut.g_lane[probe].u_store.s0_index_a,
                dut.g_lane[probe].u_store.s0_index_b, dut.g_lane[probe].u_store.s0_old_i,
                dut.g_lane[probe].u_store.s0_old_q, dut.g_lane[probe].u_store.s0_prod_i,
                dut.g_lane[probe].u_store.s0_prod_q, dut.g_lane[probe].u_store.s0_shift_old,
                dut.g_lane[probe].u_store.s0_shift_prod, dut.g_lane[probe].u_store.s0_subtract,
                dut.g_lane[probe].u_store.s0_divide, dut.g_lane[probe].u_store.s0_diagonal,
                dut.g_lane[probe].u_store.s0_delta_bit, dut.g_lane[probe].u_store.s0_extra};
            assign bank_value[UNIT_BANKS*probe+10] = {
                dut.g_lane[probe].u_store.sa_kind, dut.g_lane[probe].u_store.sa_index_a,
                dut.g_lane[probe].u_store.sa_index_b, dut.g_lane[probe].u_store.sa_old_i,
                dut.g_lane[probe].u_store.sa_old_q, dut.g_lane[probe].u_store.sa_prod_i,
                dut.g_lane[probe].u_store.sa_prod_q, dut.g_lane[probe].u_store.sa_subtract,
                dut.g_lane[probe].u_store.sa_divide, dut.g_lane[probe].u_store.sa_diagonal,
                dut.g_lane[probe].u_store.sa_delta_bit, dut.g_lane[probe].u_store.sa_extra};
            assign bank_value[UNIT_BANKS*probe+11] = {
                dut.g_lane[probe].u_store.s1_kind, dut.g_lane[probe].u_store.s1_index_a,
                dut.g_lane[probe].u_store.s1_index_b, dut.g_lane[probe].u_store.s1_old_i,
                dut.g_lane[probe].u_store.s1_old_q, dut.g_lane[probe].u_store.s1_prod_i,
                dut.g_lane[probe].u_store.s1_prod_q, dut.g_lane[probe].u_store.s1_increment,
                dut.g_lane[probe].u_store.s1_saturated, dut.g_lane[probe].u_store.s1_subtract,
                dut.g_lane[probe].u_store.s1_divide, dut.g_lane[probe].u_store.s1_diagonal,
                dut.g_lane[probe].u_store.s1_delta_bit, dut.g_lane[probe].u_store.s1_extra};
            assign bank_value[UNIT_BANKS*probe+12] = {
                dut.g_lane[probe].u_store.s2_kind, dut.g_lane[probe].u_store.s2_index_a,
                dut.g_lane[probe].u_store.s2_index_b, dut.g_lane[probe].u_store.s2_i,
                dut.g_lane[probe].u_store.s2_q, dut.g_lane[probe].u_store.s2_saturated,
                dut.g_lane[probe].u_store.s2_divide, dut.g_lane[probe].u_store.s2_diagonal,
                dut.g_lane[probe].u_store.s2_delta_bit, dut.g_lane[probe].u_store.s2_extra};
            assign bank_value[UNIT_BANKS*probe+13] = {
                dut.g_lane[probe].u_store.s3_kind, dut.g_lane[probe].u_store.s3_index_a,
                dut.g_lane[probe].u_store.s3_index_b, dut.g_lane[probe].u_store.s3_i,
                dut.g_lane[probe].u_store.s3_q, dut.g_lane[probe].u_store.s3_i_term,
                dut.g_lane[probe].u_store.s3_q_term, dut.g_lane[probe].u_store.s3_divide,
                dut.g_lane[probe].u_store.s3_saturated, dut.g_lane[probe].u_store.s3_extra};
            assign bank_value[UNIT_BANKS*probe+14] = {
                dut.g_lane[probe].u_store.s4_kind, dut.g_lane[probe].u_store.s4_index_a,
                dut.g_lane[probe].u_store.s4_index_b, dut.g_lane[probe].u_store.s4_i,
                dut.g_lane[probe].u_store.s4_q, dut.g_lane[probe].u_store.s4_divide,
                dut.g_lane[probe].u_store.s4_saturated, dut.g_lane[probe].u_store.s4_extra};
            assign bank_value[UNIT_BANKS*probe+15] = {
                dut.g_lane[probe].u_store.s5_kind, dut.g_lane[probe].u_store.s5_index_a,
                dut.g_lane[probe].u_store.s5_index_b, dut.g_lane[probe].u_store.s5_i,
                dut.g_lane[probe].u_store.s5_q, dut.g_lane[probe].u_store.s5_i_term,
                dut.g_lane[probe].u_store.s5_q_term, dut.g_lane[probe].u_store.s5_divide,
                dut.g_lane[probe].u_store.s5_saturated};
            assign bank_value[UNIT_BANKS*probe+16] = {
                dut.g_lane[probe].u_store.s6_kind, dut.g_lane[probe].u_store.s6_index_a,
                dut.g_lane[probe].u_store.s6_index_b, dut.g_lane[probe].u_store.s6_i,
                dut.g_lane[probe].u_store.s6_q, dut.g_lane[probe].u_store.s6_saturated};
            assign bank_value[UNIT_BANKS*probe+17] = {
                dut.g_lane[probe].u_store.s7_kind, dut.g_lane[probe].u_store.s7_index_a,
                dut.g_lane[probe].u_store.s7_index_b, dut.g_lane[probe].u_store.s7_i,
                dut.g_lane[probe].u_store.s7_q, dut.g_lane[probe].u_store.s7_inc_i,
                dut.g_lane[probe].u_store.s7_inc_q, dut.g_lane[probe].u_store.s7_saturated};
            assign bank_value[UNIT_BANKS*probe+18] = {
                dut.g_lane[probe].u_store.out_kind, dut.g_lane[probe].u_store.out_index_a,
                dut.g_lane[probe].u_store.out_index_b, dut.g_lane[probe].u_store.out_i,
                dut.g_lane[probe].u_store.out_q, dut.g_lane[probe].u_store.out_saturated};
        end
    endgenerate

    // Name of a bank by its place in a unit
    function [127:0] bank_name;
        input integer index;
        begin
            case (index)
                0: bank_name = "u_lane op";
                1: bank_name = "u_lane m1";
                2: bank_name = "u_lane m2";
                3: bank_name = "u_lane m3";
                4: bank_name = "u_lane chain0";
                5: bank_name = "u_lane chain1";
                6: bank_name = "u_lane chain2";
                7: bank_name = "u_lane chain3";
                8: bank_name = "u_lane result";
                9: bank_name = "u_store s0";
                10: bank_name = "u_store sa";
                11: bank_name = "u_store s1";
                12: bank_name = "u_store s2";
                13: bank_name = "u_store s3";
                14: bank_name = "u_store s4";
                15: bank_name = "u_store s5";
                16: bank_name = "u_store s6";
                17: bank_name = "u_store s7";
                default: bank_name = "u_store out";
            endcase
        end
    endfunction

    // Compare each bank, at every edge, with its value before the previous edge, and fail it if
    // it changed although its enable was low at that edge. The blocks read the registers before
    // this edge's updates.
    // A pipeline bank's inputs change only at an edge where the bank before it loads, and that
    // raises its own enable for the next edge, so a bank that loads when it should hold shows
    // only after a reset in that edge. Such holds are counted apart for the pipeline banks.
    localparam [UNIT_BANKS-1:0] PIPELINE_MASK = 19'b1111111110000001110;

    wire [BANKS-1:0] pipeline_banks = {LANES{PIPELINE_MASK}};
    reg  [BANKS-1:0] enable_before = {BANKS{1'b1}};
    reg  [BANKS-1:0] exposed = {BANKS{1'b0}};
    integer          changed_edge [0:BANKS-1];
    integer          held_cycles [0:BANKS-1];
    integer          exposed_holds [0:BANKS-1];
    integer          hold_failures [0:BANKS-1];
    integer          bank;
    integer          gain;
    integer          gain_wanted;
    integer          bank_resets = 0;
    integer          reset_rounds;

    initial begin
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            changed_edge[bank] = -2;
            held_cycles[bank] = 0;
            exposed_holds[bank] = 0;
            hold_failures[bank] = 0;
        end
    end

    always @(posedge clk) begin
        enable_before <= bank_enable;
    end

    generate
        for (probe = 0; probe < BANKS; probe = probe + 1) begin : g_hold
            reg [511:0] value_before;

            always @(posedge clk) begin
                if (enable_before[probe] === 1'b0) begin
                    held_cycles[probe] = held_cycles[probe] + 1;
                    if (bank_value[probe] !== value_before) begin
                        if (hold_failures[probe] < 3) begin
                            $display("FAIL bank g_lane[%0d].%0s changed at edge %0d with its enable low",
                                     probe / UNIT_BANKS, bank_name(probe % UNIT_BANKS), edge_count);
                        end
                        hold_failures[probe] = hold_failures[probe] + 1;
                        errors = errors + 1;
                        value_before = bank_value[probe];
                        changed_edge[probe] <= edge_count;
                    end
                end else if (bank_value[probe] !== value_before) begin
                    value_before = bank_value[probe];
                    changed_edge[probe] <= edge_count;
                end
            end

            if (PIPELINE_MASK[probe % UNIT_BANKS]) begin : g_exposure
                always @(posedge clk) begin
                    if (enable_before[probe] === 1'b0 && changed_edge[probe - 1] == edge_count - 1) begin
                        exposed[probe] = 1'b1;
                        exposed_holds[probe] = exposed_holds[probe] + 1;
                    end
                end
            end
        end
    endgenerate

    // Pipeline banks that a reset at the coming edge would leave holding new inputs
    function integer reset_gain;
        input [BANKS-1:0] wanted;
        integer           position;
        begin
            reset_gain = 0;
            for (position = 0; position < BANKS; position = position + 1) begin
                reset_gain = reset_gain + (wanted[position] === 1'b1);
            end
        end
    endfunction

    // Report the held cycles of every bank. A bank fails if it never held, if it changed, or if
    // it is a pipeline bank that never held just after the bank before it loaded.
    task automatic report_holds;
        integer unit;
        integer index;
        begin
            for (unit = 0; unit < LANES; unit = unit + 1) begin
                $display("Held cycles checked in g_lane[%0d], with those just after a load before them:", unit);
                for (index = 0; index < UNIT_BANKS; index = index + 1) begin
                    bank = UNIT_BANKS * unit + index;
                    if (pipeline_banks[bank]) begin
                        $display("  %0s %0d, %0d after a load, %0d changed", bank_name(index), held_cycles[bank],
                                 exposed_holds[bank], hold_failures[bank]);
                    end else begin
                        $display("  %0s %0d, %0d changed", bank_name(index), held_cycles[bank], hold_failures[bank]);
                    end
                    if (held_cycles[bank] == 0) begin
                        $display("FAIL bank g_lane[%0d].%0s never held", unit, bank_name(index));
                        errors = errors + 1;
                    end
                    if (pipeline_banks[bank] && exposed_holds[bank] == 0) begin
                        $display("FAIL bank g_lane[%0d].%0s never held just after a load before it", unit,
                                 bank_name(index));
                        errors = errors + 1;
                    end
                    if (hold_failures[bank] != 0) begin
                        $display("FAIL bank g_lane[%0d].%0s changed in %0d cycles with its enable low", unit,
                                 bank_name(index), hold_failures[bank]);
                    end
                end
            end
        end
    endtask

    // Wait for the next boundary sample to be the one strobed next
    // Compare the pairing errors since the core reset with the late strobes
    // and the strobes without a vector
    task automatic check_pairing;
        begin
            $display("Pairing errors since the core reset: %0d, expected %0d", pair_error_count, expected_pair_errors);
            if (pair_error_count != expected_pair_errors) begin
                $display("FAIL pairing error count");
                errors = errors + 1;
            end
        end
    endtask

    task automatic run_to_boundary;
        begin
            while (core_status[8:4] != 5'd0) begin
                strobe(36);
            end
        end
    endtask

    // Turn updates off and wait until the last one has completed at its boundary
    task automatic wait_idle;
        begin
            cfg_update_en = 1'b0;
            while (core_status[1]) strobe(36);
        end
    endtask

    // Load a slot at the next boundary with updates on, where the load must be folded
    task automatic expect_fold(input integer load_slot, input integer desc);
        begin
            run_to_boundary();
            folds_before = folds;
            rescales_before = rescales;
            cfg_update_en = 1'b1;
            command(1, load_slot, desc);
            while (dut.u_slots.pending) strobe(36);
            for (count = 0; count < INTERVAL + 2; count = count + 1) strobe(36);
            if (folds != folds_before + 1 || fold_checks != folds || rescales != rescales_before) begin
                $display("FAIL load of slot %0d: %0d folded loads, %0d checked, %0d rescales, expected one folded load",
                         load_slot, folds - folds_before, fold_checks, rescales - rescales_before);
                errors = errors + 1;
            end
        end
    endtask

    // Load a slot at a boundary that starts no update, where the load must rescale alone
    task automatic expect_rescale(input integer load_slot, input integer desc, input reg pairing_error);
        begin
            run_to_boundary();
            folds_before = folds;
            rescales_before = rescales;
            cfg_update_en = pairing_error;
            command(1, load_slot, desc);
            if (pairing_error) hit_enable = 0;
            strobe(36);
            hit_enable = 1;
            while (dut.u_slots.pending) strobe(36);
            for (count = 0; count < INTERVAL + 2; count = count + 1) strobe(36);
            if (rescales != rescales_before + 1 || rescale_checks != rescales || folds != folds_before) begin
                $display("FAIL load of slot %0d: %0d rescales, %0d checked, %0d folded loads, expected one rescale",
                         load_slot, rescales - rescales_before, rescale_checks, folds - folds_before);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        if ($test$plusargs("log")) begin
            logging = 1'b1;
            log_file = $fopen("datapath_tb.log", "w");
        end
        for (chain = 0; chain < 4; chain = chain + 1) begin
            for (slot = 0; slot < 12; slot = slot + 1) begin
                true_i[chain][slot] = ((chain * 37 + slot * 11) % 23 - 11) * 1200;
                true_q[chain][slot] = ((chain * 19 + slot * 29) % 17 - 8) * 1500;
            end
        end

        $display("Reset with LANES = %0d, latency %0d, interval %0d", LANES, LATENCY, INTERVAL);
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        // Uncancelled samples while no slot is used, one strobe dropped
        $display("Strobes with an empty slot table, one too early");
        strobe(36);
        strobe(20);
        strobe(36);
        strobe(37);
        if (rx_drop_count != 16'd1) begin
            $display("FAIL drop count %0d", rx_drop_count);
            errors = errors + 1;
        end

        // Load slots 0 to 5, one command point each
        $display("Loading six slots");
        for (slot = 0; slot < 6; slot = slot + 1) begin
            command(1, slot, 100 + slot);
            while (slot_used[slot] !== 1'b1) begin
                strobe(36);
            end
        end
        live_mask = 12'h03F;

        // Refused commands: a used slot, a duplicate descriptor, an old descriptor
        $display("Refused commands");
        command(1, 2, 500);
        while (dut.u_slots.pending) strobe(36);
        command(1, 8, 101);
        while (dut.u_slots.pending) strobe(36);
        command(1, 8, (15 << 17) | 113);
        while (dut.u_slots.pending) strobe(36);
        command(2, 9, 0);
        while (dut.u_slots.pending) strobe(36);
        if (slot_used !== 12'h03F) begin
            $display("FAIL slot table %h after refused commands", slot_used);
            errors = errors + 1;
        end

        // One weight written over the bus, then one output checked by hand
        $display("Writing one weight and checking one output by hand");
        window(1'b0, 1'b1, 10'h200 + 2, 0, value);
        window(1'b0, 1'b1, 10'h200 + 6, 0, value);
        window(1'b0, 1'b1, 8 * 1 + 2 * 2 + 0, 20'h20000, value);
        window(1'b0, 1'b1, 8 * 1 + 2 * 2 + 1, 20'hF0000, value);
        window(1'b0, 1'b1, 8 * 13 + 2 * 2 + 0, 20'h20000, value);
        window(1'b0, 1'b1, 8 * 13 + 2 * 2 + 1, 20'hF0000, value);
        window(1'b0, 1'b0, 8 * 1 + 2 * 2 + 1, 0, value);
        if (value !== 32'hFFFF0000) begin
            $display("FAIL weight read back %h", value);
            errors = errors + 1;
        end
        window(1'b0, 1'b0, 10'h200 + 2, 0, value);
        if (value !== 0) begin
            $display("FAIL exponent read back %h", value);
            errors = errors + 1;
        end
        window(1'b0, 1'b0, 10'h200 + 0, 0, value);
        if (value !== 32'hFFFFFFE0) begin
            $display("FAIL exponent after reset reads %h", value);
            errors = errors + 1;
        end

        // Weight (0x20000, -0x10000) at exponent 0 on slot 1 chain 2, every other weight zero:
        // co2 = r2 - rne(w * phi1, 19), the other chains pass unchanged.
        // Strobe once first, because a strobe after the bus accesses is late and has no vector.
        strobe(36);
        rx_number = dut.u_rx_path.sample_number;
        make_sample(rx_number, hand_rx);
        phi_i = term_part(rx_number, 1, 0);
        phi_q = term_part(rx_number, 1, 1);
        hand_expected = hand_rx;
        product = 64'sd131072 * phi_i + 64'sd65536 * phi_q;
        rounded = round_even(product, 19);
        level = $signed(hand_rx[79:64]) - rounded;
        hand_expected[79:64] = level > 32767 ? 16'h7FFF : level < -32768 ? 16'h8000 : level[15:0];
        product = 64'sd131072 * phi_q - 64'sd65536 * phi_i;
        rounded = round_even(product, 19);
        level = $signed(hand_rx[95:80]) - rounded;
        hand_expected[95:80] = level > 32767 ? 16'h7FFF : level < -32768 ? 16'h8000 : level[15:0];
        hand_index = strobes_seen;
        given_sample = hand_rx;
        use_given = 1'b1;
        strobe(36);
        repeat (LATENCY + 2) @(negedge clk);

        // Random weights and exponents of the current bank. The first strobe
        // after the writes is late, so the second is the one cancelled.
        $display("Random weights and exponents");
        for (count = 0; count < 40; count = count + 1) begin
            for (chain = 0; chain < 4; chain = chain + 1) begin
                value = $random(seed) % 52;
                value = value < 0 ? -value : value;
                window(1'b0, 1'b1, 10'h200 + 4 * core_status[0] + chain, 19 - value, value);
            end
            for (slot = 0; slot < 3; slot = slot + 1) begin
                value = $random(seed);
                window(1'b0, 1'b1, 8 * ((value >>> 4) % 6 + 12 * core_status[0]) + (value & 7), $random(seed), value);
            end
            strobe(36);
            strobe(36);
        end

        // Cancellation off, then on again
        $display("Cancellation disabled for a few samples");
        cfg_cancel_en = 1'b0;
        for (count = 0; count < 5; count = count + 1) strobe(36);
        cfg_cancel_en = 1'b1;

        // Candidate in the free slot 11: masked, scored
        snap_cand_valid = 1'b1;
        snap_cand_slot = 4'd11;
        snap_cand_tag = 8'h5A;
        live_mask = 12'h83F;
        for (count = 0; count < 10; count = count + 1) strobe(36);

        // Updates on: weights change, an update every INTERVAL samples
        $display("Updates on");
        cfg_update_en = 1'b1;
        for (count = 0; count < INTERVAL * 30; count = count + 1) begin
            strobe(36 + (count % 5 == 3 ? 1 : 0));
        end
        $display("Updates completed: %0d", update_count);
        if (update_count < 28) begin
            $display("FAIL too few updates");
            errors = errors + 1;
        end

        // Bus reads while an update runs
        $display("Bus reads during an update");
        run_to_boundary();
        strobe(36);
        bus_go = 1'b1;
        for (count = 0; count < INTERVAL; count = count + 1) strobe(36);
        if (!bus_finished) begin
            $display("FAIL bus reads did not finish within an interval");
            errors = errors + 1;
        end

        // A boundary sample without a vector starts no update
        $display("Pairing error at a boundary");
        run_to_boundary();
        last_update_count = update_count;
        hit_enable = 0;
        strobe(36);
        hit_enable = 1;
        for (count = 1; count < INTERVAL; count = count + 1) strobe(36);
        strobe(36);
        if (update_count != last_update_count + 1) begin
            $display("FAIL update count %0d after a skipped snapshot, expected %0d", update_count, last_update_count + 1);
            errors = errors + 1;
        end
        for (count = 1; count < INTERVAL; count = count + 1) strobe(36);
        strobe(36);
        if (update_count != last_update_count + 2) begin
            $display("FAIL no update after the skipped interval");
            errors = errors + 1;
        end

        // Free one slot and load another while updates run, the load at a snapshot
        $display("Free slot 3 and load slot 7 with updates running");
        command(2, 3, 0);
        while (dut.u_slots.pending) strobe(36);
        command(1, 7, 207);
        while (dut.u_slots.pending) strobe(36);
        live_mask = 12'h8B7;
        for (count = 0; count < INTERVAL * 6; count = count + 1) begin
            strobe(36);
        end
        window(1'b1, 1'b0, 2 * (12 * 3 + 3), 0, value);
        if (value !== 0) begin
            $display("FAIL P(3,3) of a free slot reads %h", value);
            errors = errors + 1;
        end

        // Every covariance and weight mantissa through the windows, against the memories
        $display("Reading both windows whole");
        repeat (INTERVAL * 40) @(negedge clk);
        window_checks = 0;
        for (word = 0; word < 144; word = word + 1) begin
            for (chain = 0; chain < 2; chain = chain + 1) begin
                window(1'b1, 1'b0, 2 * word + chain, 0, value);
                expected = 0;
                if (slot_used[word / 12] && slot_used[word % 12]) begin
                    expected = cov_word((word / 12 + word % 12) % 4, 3 * (word / 12) + (word % 12) / 4) >> (20 * chain);
                    expected = {{12{expected[19]}}, expected[19:0]};
                end
                if (value !== expected) begin
                    $display("FAIL covariance window entry %0d part %0d reads %h, expected %h", word, chain, value, expected);
                    errors = errors + 1;
                end
                window_checks = window_checks + 1;
            end
        end
        for (word = 0; word < 26; word = word + 1) begin
            for (chain = 0; chain < 8; chain = chain + 1) begin
                window(1'b0, 1'b0, 8 * word + chain, 0, value);
                expected = 0;
                if (word < 24 && slot_used[word % 12]) begin
                    expected = dut.u_weights.u_macro.mem[word] >> (64 * (chain / 2) + 20 * (chain % 2));
                    expected = {{12{expected[19]}}, expected[19:0]};
                end
                if (value !== expected) begin
                    $display("FAIL weight window word %0d field %0d reads %h, expected %h", word, chain, value, expected);
                    errors = errors + 1;
                end
                window_checks = window_checks + 1;
            end
        end
        $display("Window reads checked: %0d", window_checks);

        // Updates off: the running update completes, no further one
        $display("Updates off mid-stream");
        cfg_update_en = 1'b0;
        for (count = 0; count < INTERVAL * 2 + 1; count = count + 1) strobe(36);
        last_update_count = update_count;
        for (count = 0; count < INTERVAL * 2; count = count + 1) strobe(36);
        if (update_count != last_update_count || core_status[1]) begin
            $display("FAIL updates continue after update_en was cleared");
            errors = errors + 1;
        end

        // Core reset in the middle of an update
        $display("Core reset during an update");
        cfg_update_en = 1'b1;
        run_to_boundary();
        for (count = 0; count < 6; count = count + 1) strobe(36);
        check_pairing();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        outputs_seen = strobes_seen;
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (slot_used !== 12'd0 || update_count !== 16'd0 || core_status[3:0] !== 4'd0) begin
            $display("FAIL state after the core reset: slots %h updates %0d status %h", slot_used, update_count, core_status);
            errors = errors + 1;
        end
        rx_number = 0;
        live_mask = 0;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            command(1, slot, 300 + slot);
            while (slot_used[slot] !== 1'b1) strobe(36);
        end
        live_mask = 12'h807;
        for (count = 0; count < INTERVAL * 8; count = count + 1) strobe(36);

        // Reset for one edge while lane 0 and its store unit hold work, in a cycle in which
        // the load conditions of their first banks are low. Every flag must take its reset
        // value at that edge, and no result may leave a lane or a store unit until new work
        // arrives, because the gated banks keep their stale contents.
        $display("One-edge core reset with work in the lanes and store units");
        run_to_boundary();
        strobe(36);
        check_pairing();
        count = 0;
        @(negedge clk);
        while (count < 5000 && !(gated_off && |lane_stages && |store_stages)) begin
            count = count + 1;
            @(negedge clk);
        end
        if (count == 5000) begin
            $display("FAIL no cycle with work in lane 0 and its store unit and their first banks gated off");
            errors = errors + 1;
        end
        $display("Reset at edge %0d with lane 0 stages %b and store stages %b busy", edge_count + 1, lane_stages,
                 store_stages);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        outputs_seen = strobes_seen;
        if (lane_flags !== {LANES{1'b0}} || store_flags !== {LANES{1'b0}}) begin
            $display("FAIL flags after the reset: lanes %b, store units %b", lane_flags, store_flags);
            errors = errors + 1;
        end
        for (count = 0; count < 64; count = count + 1) begin
            @(negedge clk);
            if (dut.res_valid !== {LANES{1'b0}} || dut.store_valid !== {LANES{1'b0}} || ev_saturated !== 1'b0) begin
                $display("FAIL result %b or store %b leaves the lanes %0d cycles after the reset", dut.res_valid,
                         dut.store_valid, count + 1);
                errors = errors + 1;
            end
        end
        last_update_count = update_count;
        rx_number = 0;
        live_mask = 0;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            command(1, slot, 500 + slot);
            while (slot_used[slot] !== 1'b1) strobe(36);
        end
        live_mask = 12'h807;
        for (count = 0; count < INTERVAL * 4; count = count + 1) strobe(36);
        $display("Updates after the one-edge reset: %0d", update_count);
        if (last_update_count !== 16'd0 || update_count < 2) begin
            $display("FAIL updates after the one-edge reset: %0d before, %0d after", last_update_count, update_count);
            errors = errors + 1;
        end

        // Silence two slots for many updates, after a core reset and with a small delta so
        // that their diagonals reach it. Their rows are held, the entry between them stops
        // growing and P stays positive definite, so cancellation recovers when they return.
        $display("Transmit chain muted: slots 4 and 5 silent for %0d updates", SILENT_UPDATES);
        check_pairing();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        outputs_seen = strobes_seen;
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        cfg_delta_exp = 6'd1;
        snap_cand_valid = 1'b0;
        live_mask = 0;
        for (slot = 0; slot < 6; slot = slot + 1) begin
            command(1, slot, 400 + slot);
            while (slot_used[slot] !== 1'b1) strobe(36);
        end
        live_mask = 12'h03F;
        for (count = 0; count < INTERVAL * 72; count = count + 1) strobe(36);
        measure(INTERVAL * 4, level_before);
        $display("Residual %.1f dB before the silence, E_P %0d", level_before, $signed(dut.u_rls.exp_p));
        silent_mask = 12'h030;
        highest_exp_p = -32;
        held_before = held_entries;
        for (update_index = 0; update_index < SILENT_UPDATES; update_index = update_index + 1) begin
            for (sample_index = 0; sample_index < INTERVAL; sample_index = sample_index + 1) strobe(36);
            if ($signed(dut.u_rls.exp_p) > highest_exp_p) highest_exp_p = $signed(dut.u_rls.exp_p);
            if (update_index % 50 == 49) begin
                $display("  %0d silent updates: E_P %0d, P(4,4) %.3f, P(5,5) %.3f, P(4,5) %.3f of delta",
                         update_index + 1, $signed(dut.u_rls.exp_p), covariance_level(4, 4),
                         covariance_level(5, 5), covariance_level(4, 5));
            end
        end
        level_cross = covariance_level(4, 5);
        $display("Highest E_P %0d (reseed exponent %0d), P(4,5) %.3f of delta, %0d held entries stored",
                 highest_exp_p, $signed(cfg_delta_exp) + 2, level_cross, held_entries - held_before);
        if (highest_exp_p > $signed(cfg_delta_exp) + 2) begin
            $display("FAIL E_P rose to %0d during the silence", highest_exp_p);
            errors = errors + 1;
        end
        if (level_cross > 1.0) begin
            $display("FAIL entry (4, 5) grew past delta");
            errors = errors + 1;
        end
        if (held_entries == held_before) begin
            $display("FAIL no held entry was stored during the silence");
            errors = errors + 1;
        end
        silent_mask = 0;
        for (count = 0; count < INTERVAL * 72; count = count + 1) strobe(36);
        measure(INTERVAL * 4, level_after);
        $display("Residual %.1f dB after the restore", level_after);
        if (level_after > -30.0) begin
            $display("FAIL residual after the restore");
            errors = errors + 1;
        end

        // Fill the table up to slot 10, then raise delta far above the converged P and
        // load slot 11 at a snapshot. The reseed must first move every used entry to
        // E_P = D + 2 so that delta fits.
        $display("Loading slots 6 to 10");
        for (slot = 6; slot < 11; slot = slot + 1) begin
            command(1, slot, 400 + slot);
            while (slot_used[slot] !== 1'b1) strobe(36);
        end
        live_mask = 12'h7FF;
        for (count = 0; count < INTERVAL * 72; count = count + 1) strobe(36);
        $display("Load of slot 11 with delta far above P, E_P %0d", $signed(dut.u_rls.exp_p));
        cfg_delta_exp = 6'd12;
        saturations_before = saturations;
        rescales_before = rescales;
        folds_before = folds;
        update_rescaled = 0;
        run_to_boundary();
        command(1, 11, 411);
        probe_go = 1'b1;
        while (dut.u_slots.pending) strobe(36);
        live_mask = 12'hFFF;
        for (count = 0; count < INTERVAL * 72; count = count + 1) strobe(36);
        $display("Update with the rescale at its snapshot: u pass from edge P + %0d (P + %0d at most without a load), last store by edge P + %0d",
                 u_start_rescaled, u_start_plain, update_rescaled);
        if (update_rescaled == 0) begin
            $display("FAIL the load did not meet a snapshot");
            errors = errors + 1;
        end
        measure(INTERVAL * 4, level_load);
        $display("Residual %.1f dB after the load, %0d saturated stores", level_load, saturations - saturations_before);
        if (LANES == 3 && (folds != folds_before + 1 || fold_checks != folds || rescales != rescales_before)) begin
            $display("FAIL %0d folded loads seen and %0d checked, expected %0d, and %0d rescales", folds, fold_checks,
                     folds_before + 1, rescales - rescales_before);
            errors = errors + 1;
        end
        if (LANES == 2 && (rescales != rescales_before + 1 || rescale_checks != rescales)) begin
            $display("FAIL %0d rescales seen and %0d checked, expected %0d", rescales, rescale_checks, rescales_before + 1);
            errors = errors + 1;
        end
        if (level_load > -30.0 || saturations != saturations_before) begin
            $display("FAIL residual or saturation after the load");
            errors = errors + 1;
        end
        if (!probe_finished) begin
            $display("FAIL covariance read during the rescale did not finish");
            errors = errors + 1;
        end

        // Loads folded into the u pass, three lanes only
        if (LANES == 3) begin
            // Fold a load into each slot position in turn, with E_P set below delta
            $display("Folded loads of every slot position");
            cfg_delta_exp = 6'd12;
            for (slot = 0; slot < 12; slot = slot + 1) begin
                wait_idle();
                command(2, slot, 0);
                while (dut.u_slots.pending) strobe(36);
                wait_idle();
                window(1'b0, 1'b1, 10'h200 + 8, 10, value);
                expect_fold(slot, 700 + slot);
            end

            // Hold a row whose rounded diagonal reaches delta while its raw one cannot: a shift
            // of two from p = 2^19 - 2, and a shift of one at the top exponent from p = 2^19 - 1
            $display("Held row from the rounded diagonal, shift of two");
            wait_idle();
            command(2, 5, 0);
            while (dut.u_slots.pending) strobe(36);
            wait_idle();
            dut.g_cov[2].u_cov.u_macro.mem[9] = {24'd0, 20'd0, 20'h7FFFE};
            window(1'b0, 1'b1, 10'h200 + 8, 12, value);
            held_probe = 3;
            expect_fold(5, 720);
            $display("Held row from the rounded diagonal, shift of one to E_P 31");
            cfg_delta_exp = 6'd30;
            wait_idle();
            command(2, 5, 0);
            while (dut.u_slots.pending) strobe(36);
            wait_idle();
            dut.g_cov[2].u_cov.u_macro.mem[9] = {24'd0, 20'd0, 20'h7FFFF};
            window(1'b0, 1'b1, 10'h200 + 8, 30, value);
            held_probe = 3;
            expect_fold(5, 721);

            // Reset the core while the u pass of a folded load runs
            $display("Core reset in the middle of a folded load");
            wait_idle();
            command(2, 6, 0);
            while (dut.u_slots.pending) strobe(36);
            wait_idle();
            window(1'b0, 1'b1, 10'h200 + 8, 20, value);
            run_to_boundary();
            cfg_update_en = 1'b1;
            command(1, 6, 722);
            strobe(36);
            while (!(dut.u_rls.fold_run === 1'b1 && dut.u_rls.phase == dut.u_rls.U_PASS)) @(negedge clk);
            repeat (20) @(negedge clk);
            check_pairing();
            $display("Reset at edge %0d, %0d edges after the boundary strobe, in the u pass of the folded load",
                     edge_count + 1, edge_count - boundary_edge);
            rst_n = 1'b0;
            repeat (3) @(negedge clk);
            outputs_seen = strobes_seen;
            rst_n = 1'b1;
            repeat (3) @(negedge clk);
            if (dut.u_rls.fold_run !== 1'b0 || slot_used !== 12'd0 || update_count !== 16'd0 || core_status[3:0] !== 4'd0) begin
                $display("FAIL state after the reset in the folded load: fold %b, slots %h, updates %0d, status %h",
                         dut.u_rls.fold_run, slot_used, update_count, core_status);
                errors = errors + 1;
            end
            cfg_delta_exp = 6'd12;
            rx_number = 0;
            live_mask = 0;
            for (slot = 0; slot < 3; slot = slot + 1) begin
                command(1, slot, 740 + slot);
                while (slot_used[slot] !== 1'b1) strobe(36);
            end
            live_mask = 12'hFFF;
            for (count = 0; count < INTERVAL * 4; count = count + 1) strobe(36);
            $display("Updates after the reset in the folded load: %0d", update_count);
            if (update_count < 2) begin
                $display("FAIL too few updates after the reset in the folded load");
                errors = errors + 1;
            end

            // Rescale alone when the load's boundary starts no update: updates off, then a pairing error
            $display("Load with updates off at its boundary");
            wait_idle();
            window(1'b0, 1'b1, 10'h200 + 8, 10, value);
            expect_rescale(3, 750, 1'b0);
            $display("Load with a pairing error at its boundary");
            wait_idle();
            window(1'b0, 1'b1, 10'h200 + 8, 10, value);
            expect_rescale(4, 751, 1'b1);

            // Fold loads at two consecutive boundaries, updates every N samples
            $display("Folded loads at consecutive boundaries");
            wait_idle();
            window(1'b0, 1'b1, 10'h200 + 8, 10, value);
            run_to_boundary();
            folds_before = folds;
            rescales_before = rescales;
            cfg_update_en = 1'b1;
            command(1, 5, 752);
            while (dut.u_slots.pending) strobe(36);
            cfg_delta_exp = 6'd15;
            command(1, 6, 753);
            while (dut.u_slots.pending) strobe(36);
            for (count = 0; count < INTERVAL + 2; count = count + 1) strobe(36);
            if (folds != folds_before + 2 || rescales != rescales_before || fold_checks != folds) begin
                $display("FAIL %0d folded loads and %0d rescales at consecutive boundaries, expected 2 and 0",
                         folds - folds_before, rescales - rescales_before);
                errors = errors + 1;
            end
            cfg_delta_exp = 6'd12;

            // Read a weight mantissa while the weight pass runs: the access waits for the pass
            $display("Weights read during the weight pass");
            for (count = 0; count < INTERVAL; count = count + 1) strobe(36);
            while (!(dut.u_rls.phase == dut.u_rls.PW_PASS && dut.u_wmem.pass_busy === 1'b1)) @(negedge clk);
            weight_request_edge = edge_count;
            window(1'b0, 1'b0, 8 * 13 + 2 * 1 + 0, 0, value);
            weight_answer_edge = edge_count;
            expected = dut.u_weights.u_macro.mem[13] >> 64;
            expected = {{12{expected[19]}}, expected[19:0]};
            $display("Weights read asked at edge %0d during the pass, answered at edge %0d, pass ended at edge %0d, value %h",
                     weight_request_edge, weight_answer_edge, pass_end_edge, value);
            if (pass_end_edge < weight_request_edge || pass_end_edge > weight_answer_edge || value !== expected) begin
                $display("FAIL weights read during the pass: answered at edge %0d, pass ended at edge %0d, value %h, expected %h",
                         weight_answer_edge, pass_end_edge, value, expected);
                errors = errors + 1;
            end
            for (count = 0; count < INTERVAL * 2; count = count + 1) strobe(36);
            $display("Folded loads checked: %0d, abandoned by a core reset: %0d, held rows from a rounded diagonal: %0d",
                     fold_checks - folds_abandoned, folds_abandoned, held_from_rounding);
            if (folds_abandoned != 1 || held_from_rounding != 2) begin
                $display("FAIL folded loads abandoned %0d and held rows from rounding %0d, expected 1 and 2", folds_abandoned,
                         held_from_rounding);
                errors = errors + 1;
            end
        end

        // One-edge resets while the lanes and store units are busy, until every pipeline bank has
        // held just after the bank before it loaded. Each reset is taken at the first edge of an
        // update that would expose at least gain_wanted more banks, and gain_wanted is halved
        // after an update without such an edge.
        $display("One-edge core resets while the pipeline banks load");
        gain_wanted = reset_gain(pipeline_banks);
        reset_rounds = 0;
        while ((exposed & pipeline_banks) != pipeline_banks && reset_rounds < 40) begin
            reset_rounds = reset_rounds + 1;
            if (gain_wanted > reset_gain(pipeline_banks & ~exposed)) begin
                gain_wanted = reset_gain(pipeline_banks & ~exposed);
            end
            run_to_boundary();
            strobe(36);
            check_pairing();
            gain = 0;
            count = 0;
            while (count < INTERVAL * 36 && gain < gain_wanted) begin
                @(negedge clk);
                gain = reset_gain(pipeline_banks & ~exposed & (bank_enable << 1));
                count = count + 1;
            end
            if (gain < gain_wanted) begin
                gain_wanted = (gain_wanted + 1) / 2;
            end else begin
                bank_resets = bank_resets + 1;
                $display("Reset %0d at edge %0d, %0d edges after the boundary strobe, for %0d more banks",
                         bank_resets, edge_count + 1, count, gain);
                rst_n = 1'b0;
                @(negedge clk);
                rst_n = 1'b1;
                outputs_seen = strobes_seen;
                rx_number = 0;
                live_mask = 0;
                for (slot = 0; slot < 3; slot = slot + 1) begin
                    command(1, slot, 600 + 10 * bank_resets + slot);
                    while (slot_used[slot] !== 1'b1) strobe(36);
                end
                live_mask = 12'h007;
                for (count = 0; count < INTERVAL * 2; count = count + 1) strobe(36);
            end
        end
        $display("Pipeline banks held just after a load before them: %0d of %0d, after %0d resets in %0d updates",
                 reset_gain(exposed & pipeline_banks), reset_gain(pipeline_banks), bank_resets, reset_rounds);

        repeat (200) @(negedge clk);
        check_pairing();
        $display("Outputs %0d of %0d strobes, drops %0d, pairing errors %0d, updates %0d, scores %0d",
                 outputs_seen, strobes_seen, rx_drop_count, pair_error_count, update_count, scores);
        $display("Longest update: %0d cycles from the boundary strobe, against %0d", longest_update, INTERVAL * 36);
        $display("Longest update without a rescale at its snapshot: %0d cycles", longest_plain);
        $display("Least margin: last store by edge P + %0d, next boundary strobe at edge P + %0d, %0d cycles before it",
                 margin_store, margin_boundary, least_margin);
        $display("Updates still running at their boundary: %0d", overruns);
        $display("Steps of the longest update from edge P: u pass P + %0d, alpha P + %0d, reciprocal P + %0d to P + %0d, P and weight pass P + %0d to P + %0d, last store P + %0d",
                 longest_steps[dut.u_rls.U_PASS], longest_steps[dut.u_rls.ALPHA], longest_steps[dut.u_rls.RECIP],
                 longest_steps[dut.u_rls.K_PASS], longest_steps[dut.u_rls.PW_PASS], longest_steps[dut.u_rls.PW_WAIT],
                 longest_steps[dut.u_rls.DONE]);
        $display("Free lane cycles of its P and weight pass: %0d, %0d waiting for queue room, %0d waiting for weight words",
                 longest_free, longest_room, longest_word);
        $display("Launches of the longest update against the free windows Wk (edges P + 36k + 18 to P + 36k + 37):");
        $display("  u pass        P + %0d (W%0d) to P + %0d (W%0d)", longest_first[1], lane_window(longest_first[1]),
                 longest_last[1], lane_window(longest_last[1]));
        $display("  alpha         P + %0d (W%0d) to P + %0d (W%0d)", longest_first[2], lane_window(longest_first[2]),
                 longest_last[2], lane_window(longest_last[2]));
        $display("  reciprocal    P + %0d to P + %0d, %0d cycles", longest_steps[dut.u_rls.RECIP],
                 longest_steps[dut.u_rls.K_PASS], longest_steps[dut.u_rls.K_PASS] - longest_steps[dut.u_rls.RECIP]);
        $display("  k             P + %0d (W%0d) to P + %0d (W%0d)", longest_first[3], lane_window(longest_first[3]),
                 longest_last[3], lane_window(longest_last[3]));
        $display("  P groups      P + %0d (W%0d) to P + %0d (W%0d)", longest_first[4], lane_window(longest_first[4]),
                 longest_last[4], lane_window(longest_last[4]));
        $display("  weight words  P + %0d (W%0d) to P + %0d (W%0d)", longest_first[5], lane_window(longest_first[5]),
                 longest_last[5], lane_window(longest_last[5]));
        $display("  last store    P + %0d, boundary strobe of a %0d-sample grid at P + %0d, %0d cycles of margin",
                 longest_update, INTERVAL, INTERVAL * 36, INTERVAL * 36 - longest_update);
        $display("Rescales checked: %0d, largest write queue fill during them %0d", rescale_checks, rescale_fill);
        $display("P passes checked: %0d, %0d entries wrong", passes_checked, pass_failures);
        $display("Off-diagonal P stores checked against the held rows: %0d, %0d of them held, %0d wrong",
                 held_checks, held_entries, held_failures);
        if (outputs_seen != strobes_seen) begin
            $display("FAIL outputs missing");
            errors = errors + 1;
        end
        if (longest_update == 0 || longest_update >= INTERVAL * 36) begin
            $display("FAIL update time %0d cycles", longest_update);
            errors = errors + 1;
        end
        if (scores == 0) begin
            $display("FAIL no scoring outputs");
            errors = errors + 1;
        end
        if (!recip_finished) begin
            $display("FAIL reciprocal cases did not finish");
            errors = errors + 1;
        end
        report_holds();
        if (logging) begin
            $fclose(log_file);
        end
        if (errors == 0) begin
            $display("PASS datapath unit test");
        end else begin
            $display("FAIL datapath unit test, %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20000000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
