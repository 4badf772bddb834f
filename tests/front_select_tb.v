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
    integer           counted = 0;
    integer           windows = 0;
    integer           sweeps = 0;
    reg               running_valid = 1'b0;
    reg [127:0]       running_value;
    reg [20:0]        running_desc;
    reg [31:0]        running_score;
    reg [20:0]        published_desc;
    reg [31:0]        published_score;
    integer           sweep_windows = 0;
    reg [20:0]        window_desc [0:255];
    integer           window_switch_cycle [0:255];
    integer           window_end_cycle [0:255];
    reg [31:0]        window_score [0:255];
    reg [33:0]        window_sum [0:255];
    integer           compared = 0;

    // Compare every window score
    always @(posedge clk) begin
        if (u_select.compare) begin
            check(u_select.engine_desc == window_desc[compared] && u_select.score_shift == window_score[compared][31:26]
                  && u_select.score_sum == window_sum[compared], "window score");
            compared = compared + 1;
        end
    end

    task clear_acc;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                acc[k] = 64'sd0;
            end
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

    // Drive scored samples
    integer    period = 40;
    reg        driving = 1'b0;
    reg        stale = 1'b0;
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
            check(cycle == last_window_end + 36, "sweep done 36 cycles after the last counted sample");
        end
    end

    always @(negedge clk) begin
        score_valid = 1'b0;
        if (driving && (cycle % period == 0)) begin
            stale = (($random & 7) == 0);
            psi = $random;
            err = {$random, $random, $random, $random};
            if (($random & 3) == 0) begin
                psi = {16'h8000, 16'h8000};
                err = {8{16'h8000}};
            end
            score_valid = 1'b1;
            score_psi = psi;
            score_err = err;
            score_tag = stale ? cand_tag - 8'd1 : cand_tag;
            if (cand_valid && !stale) begin
                add_sample(psi, err);
                if (counted == cfg_window) begin
                    score_window(value, encoded);
                    window_end_cycle[windows] = cycle;
                    window_desc[windows] = cand_desc;
                    window_score[windows] = encoded;
                    window_sum[windows] = value >> (2 * encoded[31:26]);
                    if (!running_valid || value > running_value) begin
                        running_valid = 1'b1;
                        running_value = value;
                        running_desc = cand_desc;
                        running_score = encoded;
                    end
                    windows = windows + 1;
                    sweep_windows = sweep_windows + 1;
                    if (sweep_windows == expected_count) begin
                        published_desc = running_desc;
                        published_score = running_score;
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
    integer expected_order [0:255];
    integer expected_count;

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
        $display("     best %h score %h, reference %h %h", best_desc, best_score, published_desc, published_score);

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
        check(best_desc == published_desc && best_score == published_score, "best after window change");
        $display("     best %h score %h, reference %h %h", best_desc, best_score, published_desc, published_score);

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

        repeat (10) @(negedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
