// Selection unit test

`timescale 1ns/1ps

module front_select_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    reg          cfg_select_en = 1'b0;
    reg  [15:0]  cfg_window = 16'd256;
    reg  [11:0]  slot_used = 12'd0;
    reg  [251:0] slot_desc = 252'd0;
    reg          sweep_restart = 1'b0;
    wire         cand_valid;
    wire [20:0]  cand_desc;
    wire [7:0]   cand_tag;
    reg          score_valid = 1'b0;
    reg  [31:0]  score_psi = 32'd0;
    reg  [7:0]   score_tag = 8'd0;
    reg  [127:0] score_err = 128'd0;
    wire         best_valid;
    wire [20:0]  best_desc;
    wire [31:0]  best_score;
    wire [31:0]  best_energy;
    wire         ev_sweep_done;
    reg          win_req = 1'b0;
    reg          win_we = 1'b0;
    reg  [9:0]   win_addr = 10'd0;
    reg  [31:0]  win_wdata = 32'd0;
    wire         win_ack;
    wire [31:0]  win_rdata;

    pimc_select u_select (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .cfg_select_en (cfg_select_en),
        .cfg_window    (cfg_window),
        .slot_used     (slot_used),
        .slot_desc     (slot_desc),
        .sweep_restart (sweep_restart),
        .cand_valid    (cand_valid),
        .cand_desc     (cand_desc),
        .cand_tag      (cand_tag),
        .score_valid   (score_valid),
        .score_psi     (score_psi),
        .score_tag     (score_tag),
        .score_err     (score_err),
        .best_valid    (best_valid),
        .best_desc     (best_desc),
        .best_score    (best_score),
        .best_energy   (best_energy),
        .ev_sweep_done (ev_sweep_done),
        .win_req       (win_req),
        .win_we        (win_we),
        .win_addr      (win_addr),
        .win_wdata     (win_wdata),
        .win_ack       (win_ack),
        .win_rdata     (win_rdata)
    );

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task check;
        input condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at cycle %0d", name, cycle);
            end
        end
    endtask

    // Keep the dictionary as written
    reg [20:0] dictionary [0:63];
    reg [63:0] written = 64'd0;
    integer    ack_wait;

    task bus_access;
        input we;
        input [5:0] entry;
        input [20:0] value;
        begin
            @(negedge clk);
            win_req = 1'b1;
            win_we = we;
            win_addr = entry;
            win_wdata = {11'h7FF, value};
            ack_wait = 0;
            @(negedge clk);
            while (!win_ack) begin
                ack_wait = ack_wait + 1;
                @(negedge clk);
            end
            if (we) begin
                dictionary[entry] = value;
                written[entry] = 1'b1;
            end else begin
                check(win_rdata == (written[entry] ? {11'd0, dictionary[entry]} : 32'd0), "dictionary read data");
            end
            win_req = 1'b0;
        end
    endtask

    function [20:0] descriptor;
        input integer d;
        input integer ob;
        input integer oc;
        begin
            descriptor = {oc[3:0], ob[3:0], 6'b100100, d[6:0]};
        end
    endfunction

    function eligible_entry;
        input integer index;
        reg [20:0] value;
        integer t;
        integer offset;
        begin
            value = dictionary[index];
            offset = (value[16:13] > value[20:17]) ? value[16:13] : value[20:17];
            eligible_entry = written[index] && (value[6:0] + offset <= 127);
            for (t = 0; t < 12; t = t + 1) begin
                if (slot_used[t] && slot_desc[21*t +: 21] == value) begin
                    eligible_entry = 1'b0;
                end
            end
        end
    endfunction

    // Score windows by reference
    reg signed [63:0] acc [0:7];
    reg [63:0]        energy = 64'd0;
    integer           counted = 0;
    integer           windows = 0;
    integer           sweeps = 0;
    reg               running_valid = 1'b0;
    reg [33:0]        running_sum;
    reg [5:0]         running_shift;
    reg [20:0]        running_energy;
    reg [20:0]        running_desc;
    reg [31:0]        running_score;
    reg [20:0]        published_desc;
    reg [31:0]        published_score;
    reg [31:0]        published_energy;
    reg               published_valid = 1'b0;
    integer           sweep_windows = 0;
    reg [20:0]        window_desc [0:255];
    integer           window_switch_cycle [0:255];
    integer           window_end_cycle [0:255];
    reg [31:0]        window_score [0:255];
    reg [33:0]        window_sum [0:255];
    reg [20:0]        window_energy [0:255];
    reg [127:0]       window_value [0:255];
    reg               window_ranked [0:255];
    reg               window_above [0:255];
    reg [5:0]         window_best_shift [0:255];
    reg [33:0]        window_best_sum [0:255];
    reg [20:0]        window_best_energy [0:255];
    reg [14:0]        new_factor;
    reg [14:0]        best_factor;
    reg [191:0]       cross_a;
    reg [191:0]       cross_b;
    reg [191:0]       aligned;
    integer           weight_new;
    integer           weight_best;
    integer           compared = 0;
    integer           ties = 0;
    integer           ties_best_heavier = 0;
    integer           empty_best_beaten = 0;
    integer           expected_order [0:255];
    integer           expected_count = 0;

    // Compare every window score
    always @(posedge clk) begin
        if (u_select.compare) begin
            check(u_select.engine_desc == window_desc[compared] && u_select.score_shift == window_score[compared][31:26]
                  && u_select.score_sum == window_sum[compared], "window score");
            check({u_select.energy_shift, u_select.energy_mantissa} == window_energy[compared], "window energy");
            check(u_select.running_valid == window_ranked[compared], "running best present");
            if (window_ranked[compared]) begin
                check(u_select.new_greater == window_above[compared], "window ranked against the best");

                // Check the cross products and the aligned side
                new_factor = (window_energy[compared][14:0] == 15'd0) ? 15'd1 : window_energy[compared][14:0];
                best_factor = (window_best_energy[compared][14:0] == 15'd0) ? 15'd1 : window_best_energy[compared][14:0];
                cross_a = {158'd0, window_sum[compared]} * {177'd0, best_factor};
                cross_b = {158'd0, window_best_sum[compared]} * {177'd0, new_factor};
                weight_new = 2 * window_score[compared][31:26] + window_best_energy[compared][20:15];
                weight_best = 2 * window_best_shift[compared] + window_energy[compared][20:15];
                if (weight_new >= weight_best) begin
                    aligned = cross_a << (weight_new - weight_best);
                    check(u_select.heavy == cross_a[47:0] && u_select.light == cross_b[47:0], "cross products");
                end else begin
                    aligned = cross_b << (weight_best - weight_new);
                    check(u_select.heavy == cross_b[47:0] && u_select.light == cross_a[47:0], "cross products");
                end
                check(u_select.align_overflow == (aligned[191:48] != 144'd0), "aligned side overflow");
                check(u_select.align_overflow || u_select.align_low == aligned[47:0], "aligned side");

                // Count equal ratios, which keep the best, and wins over a best whose psi were all zero
                if (aligned == ((weight_new >= weight_best) ? cross_b : cross_a)) begin
                    ties = ties + 1;
                    if (weight_new < weight_best) begin
                        ties_best_heavier = ties_best_heavier + 1;
                    end
                end
                if (window_best_energy[compared] == 21'd0 && window_above[compared]) begin
                    empty_best_beaten = empty_best_beaten + 1;
                end
            end
            compared = compared + 1;
        end
    end

    task clear_acc;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                acc[k] = 64'sd0;
            end
            energy = 64'd0;
            counted = 0;
        end
    endtask

    task add_sample;
        input [31:0] psi;
        input [127:0] err;
        integer c;
        reg signed [63:0] pi;
        reg signed [63:0] pq;
        reg signed [63:0] ei;
        reg signed [63:0] eq;
        begin
            pi = {{48{psi[15]}}, psi[15:0]};
            pq = {{48{psi[31]}}, psi[31:16]};
            for (c = 0; c < 4; c = c + 1) begin
                ei = {{48{err[32*c+15]}}, err[32*c +: 16]};
                eq = {{48{err[32*c+31]}}, err[32*c+16 +: 16]};
                acc[2*c] = acc[2*c] + pi * ei + pq * eq;
                acc[2*c+1] = acc[2*c+1] + pi * eq - pq * ei;
            end
            energy = energy + pi * pi + pq * pq;
            counted = counted + 1;
        end
    endtask

    task score_window;
        output [127:0] value;
        output [31:0] encoded;
        integer e;
        integer k;
        reg fits;
        reg signed [63:0] m;
        reg [63:0] sum;
        begin
            e = 0;
            fits = 1'b0;
            while (!fits) begin
                fits = 1'b1;
                for (k = 0; k < 8; k = k + 1) begin
                    m = acc[k] >>> e;
                    if (m > 64'sd32767 || m < -64'sd32768) begin
                        fits = 1'b0;
                    end
                end
                if (!fits) begin
                    e = e + 1;
                end
            end
            sum = 64'd0;
            for (k = 0; k < 8; k = k + 1) begin
                m = acc[k] >>> e;
                sum = sum + m * m;
            end
            value = {64'd0, sum} << (2 * e);
            encoded = {e[5:0], sum[33:8]};
        end
    endtask

    // Form the energy pair {g, F}
    function [20:0] energy_pair;
        input [63:0] total;
        integer g;
        reg [63:0] mantissa;
        begin
            g = 0;
            while ((total >> g) >= 64'd32768) begin
                g = g + 1;
            end
            mantissa = total >> g;
            energy_pair = {g[5:0], mantissa[14:0]};
        end
    endfunction

    // Rank V / E' by exact wide products
    function ranks_above;
        input [5:0] new_shift;
        input [33:0] new_sum;
        input [20:0] new_energy;
        input [5:0] best_shift;
        input [33:0] best_sum;
        input [20:0] best_energy_pair;
        reg [191:0] left;
        reg [191:0] right;
        reg [14:0] new_factor;
        reg [14:0] best_factor;
        begin
            new_factor = (new_energy[14:0] == 15'd0) ? 15'd1 : new_energy[14:0];
            best_factor = (best_energy_pair[14:0] == 15'd0) ? 15'd1 : best_energy_pair[14:0];
            left = {158'd0, new_sum} * {177'd0, best_factor};
            right = {158'd0, best_sum} * {177'd0, new_factor};
            left = left << (2 * new_shift + best_energy_pair[20:15]);
            right = right << (2 * best_shift + new_energy[20:15]);
            ranks_above = (left > right);
        end
    endfunction

    // Drive scored samples.
    // The first counted sample of a window comes no sooner than L + 50 cycles after the last one of the
    // previous window in the block, so the driver keeps that gap.
    integer    period = 40;
    integer    gap = 80;
    reg        driving = 1'b0;
    reg        directed = 1'b0;
    reg        spread = 1'b0;
    reg        boundary = 1'b0;
    integer    spread_psi_shift;
    integer    spread_error_shift;
    integer    spread_mode;
    reg        stale = 1'b0;
    reg [20:0] strong_desc;
    reg [20:0] weak_desc;
    reg [20:0] twin_desc;
    reg [127:0] strong_value;
    reg [127:0] weak_value;
    reg [20:0]  weak_energy;
    reg [31:0]  replay_psi [0:255];
    reg [127:0] replay_err [0:255];
    reg [31:0] psi;
    reg [127:0] err;
    reg [127:0] value;
    reg [31:0]  encoded;
    integer     last_window_end = -1;
    integer     sweep_done_count = 0;
    reg         sweep_pending = 1'b0;

    always @(posedge clk) begin
        if (ev_sweep_done) begin
            sweep_done_count = sweep_done_count + 1;
            check(cycle == last_window_end + 44, "sweep done 44 cycles after the last counted sample");
        end
    end

    // Make a sample by the candidate's role.
    // The strong term has 24 dB more power and explains about 6% of the error, the weak one about 80%.
    // The twin replays the weak window sample for sample, and every other entry gives psi = 0.
    task directed_sample;
        output [31:0] psi_out;
        output [127:0] err_out;
        integer c;
        integer psi_range;
        integer noise_range;
        integer part_i;
        integer part_q;
        integer error_i;
        integer error_q;
        begin
            err_out = {$random, $random, $random, $random};
            psi_out = 32'd0;
            if (cand_desc == strong_desc || cand_desc == weak_desc) begin
                psi_range = (cand_desc == strong_desc) ? 16384 : 1024;
                noise_range = (cand_desc == strong_desc) ? 4096 : 2048;
                part_i = $random % psi_range;
                part_q = $random % psi_range;
                psi_out = {part_q[15:0], part_i[15:0]};
                for (c = 0; c < 4; c = c + 1) begin
                    error_i = ((cand_desc == strong_desc) ? part_i / 16 : 4 * part_i) + $random % noise_range;
                    error_q = ((cand_desc == strong_desc) ? part_q / 16 : 4 * part_q) + $random % noise_range;
                    err_out[32*c +: 32] = {error_q[15:0], error_i[15:0]};
                end
                if (cand_desc == weak_desc) begin
                    replay_psi[counted] = psi_out;
                    replay_err[counted] = err_out;
                end
            end
            if (cand_desc == twin_desc) begin
                psi_out = replay_psi[counted];
                err_out = replay_err[counted];
            end
        end
    endtask

    // Make a sample whose window has its own power of psi and its own error, so that the two sides of the
    // ranking differ by up to some 50 powers of two. The error is an independent word, a copy of psi or zero.
    // The first windows of a sweep are fixed: a zero error with full psi, a full copy (aligned by about 50
    // bits to the new side), tiny psi, the zero error again (about 50 bits to the best side), a mid copy.
    task spread_sample;
        output [31:0] psi_out;
        output [127:0] err_out;
        integer c;
        reg [31:0] word;
        reg signed [15:0] part_i;
        reg signed [15:0] part_q;
        begin
            if (counted == 0) begin
                spread_psi_shift = {$random} % 15;
                spread_error_shift = {$random} % 15;
                spread_mode = {$random} % 3;
                if (sweep_windows == 0 || sweep_windows == 3) begin
                    spread_psi_shift = 0;
                    spread_mode = 2;
                end
                if (sweep_windows == 1) begin
                    spread_psi_shift = 0;
                    spread_error_shift = 0;
                    spread_mode = 1;
                end
                if (sweep_windows == 2) begin
                    spread_psi_shift = 14;
                    spread_error_shift = 0;
                    spread_mode = 0;
                end
                if (sweep_windows == 4) begin
                    spread_psi_shift = 7;
                    spread_error_shift = 7;
                    spread_mode = 1;
                end
            end
            word = $random;
            part_i = $signed(word[15:0]) >>> spread_psi_shift;
            part_q = $signed(word[31:16]) >>> spread_psi_shift;
            psi_out = {part_q, part_i};
            for (c = 0; c < 4; c = c + 1) begin
                word = $random;
                if (spread_mode == 1) begin
                    word = psi_out;
                end
                if (spread_mode == 2) begin
                    word = 32'd0;
                end
                part_i = $signed(word[15:0]) >>> spread_error_shift;
                part_q = $signed(word[31:16]) >>> spread_error_shift;
                err_out[32*c +: 32] = {part_q, part_i};
            end
        end
    endtask

    // Make a sample of a window with exactly known score and energy, W = 1024.
    // Window 0 is faint: psi of full power and one error of 1, so e = 0, S = 2^30, g = 26, F = 2^14.
    // Window 1 is dense: psi = -4 and every error (2^14, 2^14), so e = 11, S = 2^33, g = 0, F = 2^14.
    // It beats window 0 with D = 48, and window 2, faint again, loses to it with D = -48. Each time the
    // heavy side is 2^47, whose low 40 bits are zero. Windows 3 (two chains of error -2^15) and 4 (psi
    // of (-1, -1)) have the ratio of window 1 with D = 4 and D = -2, and psi is zero from window 5 on.
    task boundary_sample;
        output [31:0] psi_out;
        output [127:0] err_out;
        begin
            psi_out = 32'd0;
            err_out = 128'd0;
            case (sweep_windows)
                0, 2: begin
                    psi_out = {16'h0000, 16'h8000};
                    if (counted == 0) begin
                        err_out[31:0] = {16'h0000, 16'h0001};
                    end
                end
                1: begin
                    psi_out = {16'h0000, 16'hFFFC};
                    err_out = {4{16'h4000, 16'h4000}};
                end
                3: begin
                    psi_out = {16'h0000, 16'hFFFC};
                    err_out = {64'd0, {2{16'h0000, 16'h8000}}};
                end
                4: begin
                    psi_out = {16'hFFFF, 16'hFFFF};
                    err_out = {4{16'h4000, 16'h4000}};
                end
                default: begin
                    err_out = {$random, $random, $random, $random};
                end
            endcase
        end
    endtask

    // Count the alignments of the ranking
    integer far_heavier_new = 0;
    integer far_heavier_best = 0;
    integer beyond_width = 0;
    integer full_width_new = 0;
    integer full_width_best = 0;

    always @(posedge clk) begin
        if (u_select.compare && u_select.running_valid) begin
            if (u_select.order_distance >= 7'd16 && u_select.order_new_heavier) begin
                far_heavier_new = far_heavier_new + 1;
            end
            if (u_select.order_distance >= 7'd16 && !u_select.order_new_heavier) begin
                far_heavier_best = far_heavier_best + 1;
            end
            if (u_select.order_distance >= 7'd48) begin
                beyond_width = beyond_width + 1;
            end
            if (u_select.order_distance == 7'd48 && u_select.heavy[39:0] == 40'd0 && u_select.order_new_heavier) begin
                full_width_new = full_width_new + 1;
            end
            if (u_select.order_distance == 7'd48 && u_select.heavy[39:0] == 40'd0 && !u_select.order_new_heavier) begin
                full_width_best = full_width_best + 1;
            end
        end
    end

    always @(negedge clk) begin
        score_valid = 1'b0;
        if (driving && (cycle % period == 0)) begin
            if (directed) begin
                stale = 1'b0;
                directed_sample(psi, err);
            end else if (spread) begin
                stale = 1'b0;
                spread_sample(psi, err);
            end else if (boundary) begin
                stale = 1'b0;
                boundary_sample(psi, err);
            end else begin
                stale = (($random & 7) == 0);
                psi = $random;
                err = {$random, $random, $random, $random};
                if (($random & 3) == 0) begin
                    psi = {16'h8000, 16'h8000};
                    err = {8{16'h8000}};
                end
            end
            if (last_window_end >= 0 && cycle < last_window_end + gap) begin
                stale = 1'b1;
            end
            score_valid = 1'b1;
            score_psi = psi;
            score_err = err;
            score_tag = stale ? cand_tag - 8'd1 : cand_tag;
            if (cand_valid && !stale) begin
                add_sample(psi, err);
                if (counted == cfg_window) begin

                    // The result of the previous sweep stays out until this sweep ends
                    if (published_valid) begin
                        check(best_valid && best_desc == published_desc && best_score == published_score
                              && best_energy == published_energy, "best of the previous sweep held");
                    end
                    score_window(value, encoded);
                    window_end_cycle[windows] = cycle;
                    window_desc[windows] = cand_desc;
                    window_score[windows] = encoded;
                    window_sum[windows] = value >> (2 * encoded[31:26]);
                    window_energy[windows] = energy_pair(energy);
                    window_value[windows] = value;
                    if (directed && cand_desc == strong_desc) begin
                        strong_value = value;
                    end
                    if (directed && cand_desc == weak_desc) begin
                        weak_value = value;
                        weak_energy = window_energy[windows];
                    end
                    window_ranked[windows] = running_valid;
                    window_best_shift[windows] = running_shift;
                    window_best_sum[windows] = running_sum;
                    window_best_energy[windows] = running_energy;
                    window_above[windows] = ranks_above(encoded[31:26], window_sum[windows], window_energy[windows],
                                                        running_shift, running_sum, running_energy);
                    if (!running_valid || window_above[windows]) begin
                        running_valid = 1'b1;
                        running_shift = encoded[31:26];
                        running_sum = window_sum[windows];
                        running_energy = window_energy[windows];
                        running_desc = cand_desc;
                        running_score = encoded;
                    end
                    windows = windows + 1;
                    sweep_windows = sweep_windows + 1;
                    if (sweep_windows == expected_count) begin
                        published_desc = running_desc;
                        published_score = running_score;
                        published_energy = {running_energy[20:15], 11'd0, running_energy[14:0]};
                        published_valid = 1'b1;
                        running_valid = 1'b0;
                        sweep_windows = 0;
                    end
                    clear_acc;
                    last_window_end = cycle;
                end
            end
        end
    end

    // Record candidate changes
    reg [7:0]  previous_tag;
    reg        previous_valid = 1'b0;
    integer    changes = 0;
    integer    change_cycle [0:255];
    reg [20:0] change_desc [0:255];

    always @(negedge clk) begin
        if (cand_valid && (!previous_valid || cand_tag != previous_tag)) begin
            change_cycle[changes] = cycle;
            change_desc[changes] = cand_desc;
            changes = changes + 1;
        end
        previous_valid = cand_valid;
        previous_tag = cand_tag;
    end

    // List the expected sweep order
    task list_sweep;
        integer k;
        begin
            expected_count = 0;
            for (k = 0; k < 64; k = k + 1) begin
                if (eligible_entry(k)) begin
                    expected_order[expected_count] = k;
                    expected_count = expected_count + 1;
                end
            end
        end
    endtask

    integer k;
    integer t;
    integer restart_cycle;
    integer sweeps_before;
    integer order_errors;
    integer timing_errors;

    initial begin
        $display("front_select_tb: reset");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        clear_acc;
        check(!win_ack && win_rdata == 32'd0, "read answer zero after the first reset");
        repeat (4) @(negedge clk);

        $display("front_select_tb: dictionary writes and reads");
        bus_access(1'b0, 6'd9, 21'd0);
        check(win_rdata == 32'd0, "unwritten entry reads zero");
        bus_access(1'b1, 6'd0, descriptor(3, 1, 2));
        bus_access(1'b1, 6'd3, descriptor(0, 0, 0));
        bus_access(1'b1, 6'd5, descriptor(127, 0, 0));
        bus_access(1'b1, 6'd7, descriptor(126, 2, 1));
        bus_access(1'b1, 6'd8, descriptor(10, 4, 4));
        bus_access(1'b1, 6'd20, descriptor(1, 15, 15));
        bus_access(1'b1, 6'd33, descriptor(64, 9, 3));
        bus_access(1'b1, 6'd62, descriptor(2, 2, 2));
        bus_access(1'b1, 6'd63, descriptor(100, 7, 0));
        for (k = 0; k < 64; k = k + 1) begin
            if (written[k]) begin
                bus_access(1'b0, k, 21'd0);
            end
        end
        slot_used = 12'b000000100000;
        slot_desc[21*5 +: 21] = descriptor(10, 4, 4);
        list_sweep;
        check(expected_count == 7, "seven eligible entries");

        $display("front_select_tb: first candidate after enable");
        cfg_window = 16'd3;
        repeat (3) @(negedge clk);
        restart_cycle = cycle - 1;
        cfg_select_en = 1'b1;
        while (!cand_valid) @(negedge clk);
        check(cand_desc == dictionary[0], "first candidate is entry 0");
        check(cycle == restart_cycle + 5, "first candidate at R + 5");

        $display("front_select_tb: two sweeps with window 3");
        driving = 1'b1;
        while (sweep_done_count < 2) @(negedge clk);
        repeat (2) @(negedge clk);
        check(windows == 2 * expected_count, "two sweeps of windows");
        order_errors = 0;
        timing_errors = 0;
        for (k = 0; k < 2 * expected_count; k = k + 1) begin
            if (change_desc[k] != dictionary[expected_order[k % expected_count]]) begin
                order_errors = order_errors + 1;
            end
            if (k > 0 && change_cycle[k] != window_end_cycle[k - 1] + 1) begin
                timing_errors = timing_errors + 1;
                $display("     change %0d at %0d, window end %0d", k, change_cycle[k], window_end_cycle[k - 1]);
            end
        end
        check(order_errors == 0, "candidates in index order, skipping ineligible ones");
        check(timing_errors == 0, "next candidate current from the cycle after the last counted sample");

        $display("front_select_tb: best of the sweep");
        check(best_valid, "best_valid after a sweep");
        check(best_desc == published_desc, "best descriptor");
        check(best_score == published_score, "best score");
        check(best_energy == published_energy, "best energy");
        $display("     best %h score %h energy %h, reference %h %h %h", best_desc, best_score, best_energy,
                 published_desc, published_score, published_energy);

        $display("front_select_tb: dictionary write restarts the sweep");
        running_valid = 1'b0;
        clear_acc;
        driving = 1'b0;
        repeat (10) @(negedge clk);
        bus_access(1'b1, 6'd1, descriptor(10, 4, 4));
        restart_cycle = cycle - 1;
        check(!cand_valid, "candidate dropped on dictionary write");
        check(best_valid, "best kept through a restart");
        list_sweep;
        while (!cand_valid) @(negedge clk);
        check(cand_desc == dictionary[0], "sweep restarts at entry 0");
        $display("     first candidate %0d cycles after the write", cycle - restart_cycle);

        $display("front_select_tb: duplicate entry costs three cycles");
        slot_used = 12'b000000000001;
        slot_desc[20:0] = dictionary[0];
        @(negedge clk);
        restart_cycle = cycle;
        sweep_restart = 1'b1;
        @(negedge clk);
        sweep_restart = 1'b0;
        while (!cand_valid) @(negedge clk);
        check(cand_desc == dictionary[1], "entry 0 skipped as duplicate");
        check(cycle == restart_cycle + 8, "first candidate at R + 5 + 3");
        clear_acc;

        $display("front_select_tb: window change restarts, scores continue");
        list_sweep;
        cfg_window = 16'd2;
        @(negedge clk);
        @(negedge clk);
        clear_acc;
        sweeps_before = sweep_done_count;
        running_valid = 1'b0;
        sweep_windows = 0;
        driving = 1'b1;
        while (sweep_done_count < sweeps_before + 1) @(negedge clk);
        repeat (2) @(negedge clk);
        check(best_desc == published_desc && best_score == published_score && best_energy == published_energy,
              "best after window change");
        $display("     best %h score %h energy %h, reference %h %h %h", best_desc, best_score, best_energy,
                 published_desc, published_score, published_energy);

        $display("front_select_tb: candidates of very different power");
        driving = 1'b0;
        repeat (100) @(negedge clk);
        slot_used = 12'd0;
        strong_desc = dictionary[3];
        weak_desc = dictionary[20];
        twin_desc = dictionary[33];
        list_sweep;
        check(expected_count == 9, "nine eligible entries");
        directed = 1'b1;
        cfg_window = 16'd16;
        @(negedge clk);
        @(negedge clk);
        clear_acc;
        sweeps_before = sweep_done_count;
        running_valid = 1'b0;
        sweep_windows = 0;
        driving = 1'b1;
        while (sweep_done_count < sweeps_before + 1) @(negedge clk);
        repeat (2) @(negedge clk);
        check(best_desc == published_desc && best_score == published_score && best_energy == published_energy,
              "best of the directed sweep");
        check(strong_value > weak_value, "strong term has the larger unnormalized score");
        check(best_desc == weak_desc, "weak term that removes more energy is the best");
        check(best_energy == {weak_energy[20:15], 11'd0, weak_energy[14:0]}, "energy of the weak window read");
        check(ties > 0, "equal ratios met, the twin of the weak term ranks level with it");
        check(empty_best_beaten > 0, "a window beats a best whose energy is zero, which enters as 1");
        $display("     strong V %0d, weak V %0d, best %h energy %h, %0d equal ratios, %0d wins over a zero energy",
                 strong_value, weak_value, best_desc, best_energy, ties, empty_best_beaten);
        directed = 1'b0;

        $display("front_select_tb: windows of widely spread power, W = 1024");
        driving = 1'b0;
        repeat (100) @(negedge clk);
        spread = 1'b1;
        cfg_window = 16'd1024;
        @(negedge clk);
        @(negedge clk);
        clear_acc;
        sweeps_before = sweep_done_count;
        running_valid = 1'b0;
        sweep_windows = 0;
        driving = 1'b1;
        while (sweep_done_count < sweeps_before + 3) @(negedge clk);
        repeat (2) @(negedge clk);
        check(best_desc == published_desc && best_score == published_score && best_energy == published_energy,
              "best of the spread sweeps");
        check(far_heavier_new > 0 && far_heavier_best > 0 && beyond_width > 0, "alignments of 16 bits and more");
        $display("     %0d and %0d rankings aligned by 16 bits or more to the new and the best side, %0d by 48 or more",
                 far_heavier_new, far_heavier_best, beyond_width);
        spread = 1'b0;

        $display("front_select_tb: windows of exactly known ratio, W = 1024");
        driving = 1'b0;
        repeat (100) @(negedge clk);
        boundary = 1'b1;
        ties_best_heavier = 0;
        cfg_window = 16'd1023;
        @(negedge clk);
        cfg_window = 16'd1024;
        @(negedge clk);
        @(negedge clk);
        clear_acc;
        sweeps_before = sweep_done_count;
        running_valid = 1'b0;
        sweep_windows = 0;
        driving = 1'b1;
        while (sweep_done_count < sweeps_before + 1) @(negedge clk);
        repeat (2) @(negedge clk);
        check(best_desc == published_desc && best_score == published_score && best_energy == published_energy,
              "best of the sweep of known ratios");
        check(best_desc == dictionary[expected_order[1]], "dense window kept through two equal ratios");
        check(best_score == {6'd11, 26'h2000000} && best_energy == {6'd0, 11'd0, 15'h4000}, "score and energy of the dense window");
        check(full_width_new > 0 && full_width_best > 0, "heavy side of 2^47 aligned by exactly 48 bits, both ways");
        check(ties_best_heavier > 0, "equal ratio with the best side heavier keeps the best");
        $display("     best %h score %h energy %h, %0d and %0d alignments by 48 bits, %0d equal ratios with the best heavier",
                 best_desc, best_score, best_energy, full_width_new, full_width_best, ties_best_heavier);
        boundary = 1'b0;

        $display("front_select_tb: bus access while the scanner reads");
        driving = 1'b0;
        slot_used = 12'hFFF;
        slot_desc = 252'd0;
        t = 0;
        for (k = 0; k < 64; k = k + 1) begin
            if (written[k] && k != 7 && k != 8) begin
                slot_desc[21*t +: 21] = dictionary[k];
                t = t + 1;
            end
        end
        sweep_restart = 1'b1;
        @(negedge clk);
        sweep_restart = 1'b0;
        for (k = 0; k < 20; k = k + 1) begin
            bus_access(1'b0, 6'd62, 21'd0);
            check(ack_wait <= 2, "bus read waits at most one cycle");
        end
        check(!cand_valid, "no candidate while every entry is a duplicate");

        $display("front_select_tb: disable keeps the best");
        cfg_select_en = 1'b0;
        repeat (5) @(negedge clk);
        check(best_valid && !cand_valid, "stopped, best kept");
        check(compared == windows, "every window compared");
        $display("     %0d window scores compared", compared);

        $display("front_select_tb: reset with the gated banks idle");
        slot_used = 12'd0;
        cfg_window = 16'd2;
        cfg_select_en = 1'b1;
        @(negedge clk);
        @(negedge clk);
        clear_acc;
        running_valid = 1'b0;
        sweep_windows = 0;
        list_sweep;
        driving = 1'b1;

        // Stop after the squares of the first window, before its compare
        while (!(u_select.engine_busy && u_select.engine_last && u_select.step == 6'd34)) @(negedge clk);
        driving = 1'b0;
        check(best_valid && cand_valid && cand_tag != 8'd0 && u_select.written != 64'd0 && u_select.eligible != 64'd0,
              "best, candidate and entry flags set before the reset");
        check(u_select.window_seen == 16'd2 && u_select.energy != 47'd0 && u_select.score_sum != 34'd0,
              "window, energy and score sum set before the reset");
        for (k = 0; k < 8; k = k + 1) begin
            check(u_select.accumulator[48*k +: 48] != 48'd0, "accumulator part set before the reset");
        end

        // Hold every load condition low, so that only the reset opens the gates
        rst_n = 1'b0;
        @(negedge clk);
        check(!best_valid && best_desc == 21'd0 && best_score == 32'd0 && best_energy == 32'd0,
              "best cleared by one reset edge");
        check(!cand_valid && cand_desc == 21'd0 && cand_tag == 8'd0 && u_select.window_count == 16'd0,
              "candidate cleared by one reset edge");
        check(u_select.written == 64'd0 && u_select.eligible == 64'd0, "entry flags cleared by one reset edge");
        check(u_select.window_seen == 16'd256, "window register at 256 after one reset edge");
        check(u_select.energy == 47'd0 && u_select.score_sum == 34'd0, "energy and score sum cleared by one reset edge");
        for (k = 0; k < 8; k = k + 1) begin
            check(u_select.accumulator[48*k +: 48] == 48'd0, "accumulator part cleared by one reset edge");
        end
        check(!win_ack && win_rdata == 32'd0, "read answer cleared by one reset edge");
        @(negedge clk);
        check(u_select.remaining == 64'd0, "remaining entries cleared by two reset edges");
        rst_n = 1'b1;
        written = 64'd0;
        repeat (10) @(negedge clk);
        check(!cand_valid && !best_valid, "no candidate and no best after the reset");
        bus_access(1'b0, 6'd0, 21'd0);

        repeat (10) @(negedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #6000000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
