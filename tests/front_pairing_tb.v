// Pairing across stream breaks, unit test

`timescale 1ns/1ps

module front_pairing_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    reg          tx_valid = 1'b0;
    reg  [127:0] tx_sample = 128'd0;
    reg          rx_valid = 1'b0;
    reg  [127:0] rx_sample = 128'd0;
    reg  [7:0]   offset = 8'd2;

    wire         tx_strobe;
    wire [23:0]  tx_num;
    wire [127:0] tx_current;
    wire [7:0]   tx_filled;
    wire         tx_late;
    wire         ev_tx_drop;
    wire [15:0]  tx_drop_count;
    wire [3:0]   hist_re;
    wire [5:0]   hist_raddr;
    wire [255:0] hist_rdata;

    wire         snap_req;
    wire [23:0]  snap_num;
    wire         snap_hit;
    wire [383:0] snap_terms;
    wire [11:0]  snap_live;
    wire [3:0]   snap_cand_slot;
    wire         snap_cand_valid;
    wire [7:0]   snap_cand_tag;

    wire         co_valid;
    wire [127:0] co_sample;
    wire         accept_now;
    wire         boundary_now;
    wire         vector_ready;
    wire         paired;
    wire         boundary;
    wire [11:0]  mask;
    wire         score_valid;
    wire [31:0]  score_psi;
    wire [7:0]   score_tag;
    wire [127:0] score_err;
    wire         ev_rx_drop;
    wire         ev_pair_error;
    wire [15:0]  rx_drop_count;
    wire [15:0]  pair_error_count;
    wire [4:0]   position;
    wire [15:0]  sample_low;
    wire         win_ack;
    wire [31:0]  win_rdata;

    wire core_rst_n;

    pimc_reset_sync u_reset (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));

    pimc_tx_capture u_capture (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (1'b0),
        .tx_valid      (tx_valid),
        .tx_sample     (tx_sample),
        .tx_strobe     (tx_strobe),
        .tx_num        (tx_num),
        .tx_current    (tx_current),
        .tx_filled     (tx_filled),
        .tx_late       (tx_late),
        .ev_tx_drop    (ev_tx_drop),
        .tx_drop_count (tx_drop_count),
        .hist_re       (hist_re),
        .hist_raddr    (hist_raddr),
        .hist_rdata    (hist_rdata)
    );

    pimc_basis u_basis (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (1'b0),
        .tx_strobe       (tx_strobe),
        .tx_num          (tx_num),
        .tx_current      (tx_current),
        .tx_filled       (tx_filled),
        .hist_re         (hist_re),
        .hist_raddr      (hist_raddr),
        .hist_rdata      (hist_rdata),
        .slot_used       (12'd0),
        .slot_desc       (252'd0),
        .cand_valid      (1'b0),
        .cand_desc       (21'd0),
        .cand_tag        (8'd0),
        .snap_req        (snap_req),
        .snap_num        (snap_num),
        .snap_hit        (snap_hit),
        .snap_terms      (snap_terms),
        .snap_live       (snap_live),
        .snap_cand_slot  (snap_cand_slot),
        .snap_cand_valid (snap_cand_valid),
        .snap_cand_tag   (snap_cand_tag),
        .win_req         (1'b0),
        .win_addr        (10'd0),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata)
    );

    pimc_rx_path #(
        .LANES (2)
    ) u_rx_path (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (1'b0),
        .rx_valid         (rx_valid),
        .rx_sample        (rx_sample),
        .co_valid         (co_valid),
        .co_sample        (co_sample),
        .cfg_cancel_en    (1'b1),
        .cfg_pair_offset  (offset),
        .tx_strobe        (tx_strobe),
        .tx_num           (tx_num),
        .tx_late          (tx_late),
        .ev_tx_drop       (ev_tx_drop),
        .snap_req         (snap_req),
        .snap_num         (snap_num),
        .snap_hit         (snap_hit),
        .snap_terms       (snap_terms),
        .snap_live        (snap_live),
        .snap_cand_slot   (snap_cand_slot),
        .snap_cand_valid  (snap_cand_valid),
        .snap_cand_tag    (snap_cand_tag),
        .slot_used        (12'd0),
        .bank_exponents   (24'd0),
        .sum_valid        (1'b0),
        .sum              (352'd0),
        .accept_now       (accept_now),
        .boundary_now     (boundary_now),
        .vector_ready     (vector_ready),
        .paired           (paired),
        .boundary         (boundary),
        .mask             (mask),
        .score_valid      (score_valid),
        .score_psi        (score_psi),
        .score_tag        (score_tag),
        .score_err        (score_err),
        .ev_rx_drop       (ev_rx_drop),
        .ev_pair_error    (ev_pair_error),
        .rx_drop_count    (rx_drop_count),
        .pair_error_count (pair_error_count),
        .position         (position),
        .sample_low       (sample_low)
    );

    integer passed = 0;
    integer failed = 0;
    integer edge_index = 0;

    task check;
        input condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed < 20) begin
                    $display("FAIL %0s at edge %0d", name, edge_index);
                end
            end
        end
    endtask

    // Count the verdict of a whole group. Every failing one is printed, where check stops after 19.
    task judge;
        input condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    always @(posedge clk) begin
        edge_index <= edge_index + 1;
    end

    // Strobe plans, as the edges at which the pins sample each strobe
    localparam PLAN = 16384;

    integer tx_plan [0:PLAN-1];
    integer rx_plan [0:PLAN-1];
    integer tx_planned = 0;
    integer rx_planned = 0;
    integer tx_played = 0;
    integer rx_played = 0;

    // Play the plans at the falling edge before each sampling edge.
    // A planned edge that has already passed is a fault of the plan, and is reported and skipped.
    always @(negedge clk) begin
        tx_valid = 1'b0;
        rx_valid = 1'b0;
        tx_sample = {$random, $random, $random, $random};
        rx_sample = {$random, $random, $random, $random};
        if (tx_played < tx_planned && tx_plan[tx_played] <= edge_index) begin
            check(1'b0, "transmit plan in edge order");
            tx_played = tx_played + 1;
        end
        if (rx_played < rx_planned && rx_plan[rx_played] <= edge_index) begin
            check(1'b0, "receive plan in edge order");
            rx_played = rx_played + 1;
        end
        if (tx_played < tx_planned && tx_plan[tx_played] == edge_index + 1) begin
            tx_valid = 1'b1;
            tx_played = tx_played + 1;
        end
        if (rx_played < rx_planned && rx_plan[rx_played] == edge_index + 1) begin
            rx_valid = 1'b1;
            rx_played = rx_played + 1;
        end
    end

    // Account of acceptance, realignment and pairing, from the strobes at the pins
    localparam FIFO = 64;

    integer tx_edge [0:PLAN-1];
    integer tx_count = 0;
    integer tx_last = 0;
    integer rx_last = 0;
    reg     tx_any = 1'b0;
    reg     rx_any = 1'b0;
    reg     armed = 1'b1;
    reg     fresh = 1'b0;
    reg     opened = 1'b0;
    integer floor = 0;
    integer rx_number = 0;
    integer errors = 0;
    integer realignments = 0;
    integer tx_drops = 0;
    integer rx_drops = 0;
    integer number_base = 0;

    // Pairing of the first samples after the reset, as the outputs show it
    localparam OBSERVED = 256;

    reg        observed [0:OBSERVED-1];

    reg [23:0] expect_number [0:FIFO-1];
    reg     expect_hit [0:FIFO-1];
    integer expect_edge [0:FIFO-1];
    integer pushed = 0;
    integer snapped = 0;
    integer readied = 0;

    reg     tx_accepted;
    reg     rx_accepted;
    reg     tx_is_late;
    reg     rx_is_late;
    reg     rx_dropped;
    reg     aligned;
    reg     hit;
    integer now;
    integer wanted;
    reg [1:0] strobe_expected = 2'b00;
    reg [1:0] late_expected = 2'b00;
    reg       preloaded = 1'b0;

    always @(posedge clk) begin
        now = edge_index + 1;
        if (core_rst_n !== 1'b1) begin
            tx_count = 0;
            tx_any = 1'b0;
            rx_any = 1'b0;
            armed = 1'b1;
            fresh = 1'b0;
            opened = 1'b0;
            rx_number = 0;
            errors = 0;
            tx_drops = 0;
            rx_drops = 0;
            strobe_expected = 2'b00;
            late_expected = 2'b00;
            pushed = 0;
            snapped = 0;
            readied = 0;
        end else begin

            // Judge the strobes sampled at this edge
            tx_accepted = tx_valid && (!tx_any || now - tx_last >= 36);
            tx_is_late = tx_accepted && tx_any && now - tx_last >= 38;
            rx_accepted = rx_valid && (!rx_any || now - rx_last >= 36);
            rx_is_late = rx_accepted && rx_any && now - rx_last >= 38;
            rx_dropped = rx_valid && !rx_accepted;

            // Number the received sample first, as it counts before a transmit strobe at its edge.
            // The first one after a realignment takes the latest transmit number.
            if (rx_accepted) begin
                if (fresh) begin
                    rx_number = tx_count - 1;
                    opened = 1'b1;
                    fresh = 1'b0;
                end
                aligned = !armed && !rx_is_late;
                wanted = rx_number - offset;
                hit = aligned && wanted >= floor && wanted < tx_count;
                if (hit) begin
                    hit = tx_edge[wanted] + 51 <= now;
                end
                if (hit && wanted + 3 < tx_count) begin
                    hit = now <= tx_edge[wanted + 3];
                end
                expect_number[pushed % FIFO] = opened ? wanted + number_base : wanted;
                expect_hit[pushed % FIFO] = hit;
                expect_edge[pushed % FIFO] = now;
                pushed = pushed + 1;
                if (!hit) begin
                    errors = errors + 1;
                end
                rx_number = rx_number + 1;
                rx_last = now;
                rx_any = 1'b1;
            end
            if (rx_dropped || rx_is_late || (tx_valid && !tx_accepted)) begin
                armed = 1'b1;
            end
            if (rx_dropped) begin
                rx_drops = rx_drops + 1;
            end
            if (tx_valid && !tx_accepted) begin
                tx_drops = tx_drops + 1;
            end

            // Realign at an armed or late transmit strobe
            if (tx_accepted) begin
                if (armed || tx_is_late) begin
                    armed = 1'b0;
                    fresh = 1'b1;
                    floor = tx_count;
                    realignments = realignments + 1;
                end
                tx_edge[tx_count] = now;
                tx_count = tx_count + 1;
                tx_last = now;
                tx_any = 1'b1;
            end

            // Compare the transmit strobe and its late flag, seen two edges after the pins
            check(tx_strobe == strobe_expected[1], "transmit strobe accepted as the rules say");
            check(!tx_strobe || preloaded || tx_late == late_expected[1], "transmit strobe late as the rules say");
            if (tx_strobe) begin
                preloaded = 1'b0;
            end
            strobe_expected = {strobe_expected[0], tx_accepted};
            late_expected = {late_expected[0], tx_is_late};

            // Compare the lookup and the answer of each sample
            if (snap_req) begin
                check(snapped < pushed, "lookup of an accepted sample");
                check(snap_num == expect_number[snapped % FIFO], "vector number looked up");
                if (snap_num != expect_number[snapped % FIFO]) begin
                    $display("     sample at edge %0d looked up %0d, expected %0d", expect_edge[snapped % FIFO],
                             snap_num, expect_number[snapped % FIFO]);
                end
                snapped = snapped + 1;
            end
            if (vector_ready) begin
                check(paired == expect_hit[readied % FIFO], "sample paired as the rules say");
                note_pairing(expect_edge[readied % FIFO], paired);
                if (readied < OBSERVED) begin
                    observed[readied] = paired;
                end
                readied = readied + 1;
            end
        end
    end

    // Follow each break. Of the samples sampled at or after its last strobe, only the first
    // offset + 2 may lack a vector.
    integer break_first [0:63];
    integer break_end [0:63];
    integer breaks = 0;
    integer current = -1;
    integer after_break = 0;
    integer latest_unpaired = 0;
    integer worst_unpaired = 0;

    task add_break;
        input integer first;
        input integer last;
        begin
            break_first[breaks] = first;
            break_end[breaks] = last;
            breaks = breaks + 1;
        end
    endtask

    task close_break;
        begin
            if (latest_unpaired > worst_unpaired) begin
                worst_unpaired = latest_unpaired;
            end
            after_break = 0;
            latest_unpaired = 0;
        end
    endtask

    task note_pairing;
        input integer strobe_edge;
        input         with_vector;
        begin
            while (current + 1 < breaks && break_first[current + 1] <= strobe_edge) begin
                current = current + 1;
                close_break;
            end
            if (current >= 0 && strobe_edge >= break_end[current]) begin
                after_break = after_break + 1;
                if (!with_vector) begin
                    latest_unpaired = after_break;
                    check(after_break <= offset + 2, "pairing resumes within offset + 2 samples");
                end
            end
        end
    endtask

    // Fill the plans with strobes at 30.72 MSPS, 37500 / 1024 cycles apart
    integer tx_position;
    integer rx_position;

    function integer next_tx;
        input integer dummy;
        begin
            next_tx = tx_position >>> 10;
            tx_position = tx_position + 37500;
        end
    endfunction

    function integer next_rx;
        input integer dummy;
        begin
            next_rx = rx_position >>> 10;
            rx_position = rx_position + 37500;
        end
    endfunction

    task stream;
        input integer frames;
        input integer tx_skip;
        input integer rx_skip;
        integer k;
        integer at;
        begin
            for (k = 0; k < frames; k = k + 1) begin
                at = next_tx(0);
                if (k >= tx_skip) begin
                    tx_plan[tx_planned] = at;
                    tx_planned = tx_planned + 1;
                end
                at = next_rx(0);
                if (k >= rx_skip) begin
                    rx_plan[rx_planned] = at;
                    rx_planned = rx_planned + 1;
                end
            end
        end
    endtask

    // Wait until every planned strobe has been played and answered
    task drain;
        begin
            while (tx_played < tx_planned || rx_played < rx_planned) @(negedge clk);
            repeat (60) @(negedge clk);
        end
    endtask

    // Reset the core and return at the falling edge that releases it.
    // The first strobe that the core can take is then the third edge from here.
    task reset_core;
        input [7:0] new_offset;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (8) @(negedge clk);
            tx_planned = 0;
            rx_planned = 0;
            tx_played = 0;
            rx_played = 0;
            breaks = 0;
            current = -1;
            close_break;
            worst_unpaired = 0;
            realignments = 0;
            number_base = 0;
            offset = new_offset;
            rst_n = 1'b1;
        end
    endtask

    // Preload the transmit number and the receive path's count of it, so that the 24-bit numbers wrap
    // after some 60 strobes. Counting 2^24 strobes would take 6 * 10^8 cycles. The preload is made in
    // the first cycle out of reset. The capture then counts as started, so its first strobe shows as
    // late. That changes nothing, because the reset has armed a realignment, and the late check skips
    // that strobe.
    task preload_numbers;
        input [23:0] base;
        begin
            while (!core_rst_n) @(negedge clk);
            u_capture.started = 1'b1;
            u_capture.tx_num = base - 24'd1;
            u_rx_path.rebased = base - 24'd1;
            u_rx_path.rebased_next = base;
            number_base = base;
            preloaded = 1'b1;
        end
    endtask

    task finish_group;
        input [8*24-1:0] name;
        begin
            drain;
            close_break;
            check(pair_error_count == errors[15:0], "PAIR_ERRORS counts every sample without a vector");
            check(tx_drop_count == tx_drops[15:0] && rx_drop_count == rx_drops[15:0], "drop counters");
            $display("front_pairing_tb: %0s: %0d samples, %0d without a vector, %0d and %0d drops, %0d realignments, %0d breaks, latest unpaired sample %0d after a break",
                     name, pushed, errors, tx_drops, rx_drops, realignments, breaks, worst_unpaired);
        end
    endtask

    // Late receive starts
    // Both streams strobe every 36 cycles, and the first receive strobe comes 36 k + 10 cycles after
    // the first transmit strobe. Each received sample then lies 82 cycles after the transmit strobe
    // two before its own number, the only one whose vector is complete and still kept.
    localparam LATE_BLOCK = 14;
    localparam LATE_DROP = 40;

    integer late;
    integer block;
    integer first_paired;
    integer paired_count;
    integer unpaired_count;
    integer resumed;

    task late_streams;
        input integer k;
        input integer samples;
        integer first;
        integer n;
        begin
            first = edge_index + 4;
            for (n = 0; n < samples + k + 4; n = n + 1) begin
                tx_plan[tx_planned] = first + 36 * n;
                tx_planned = tx_planned + 1;
            end
            for (n = 0; n < samples; n = n + 1) begin
                rx_plan[rx_planned] = first + 36 * (k + n) + 10;
                rx_planned = rx_planned + 1;
            end
        end
    endtask

    // Add a receive strobe 20 cycles after planned receive strobe index, where it is dropped
    task drop_receive;
        input integer index;
        integer n;
        begin
            for (n = rx_planned; n > index + 1; n = n - 1) begin
                rx_plan[n] = rx_plan[n - 1];
            end
            rx_plan[index + 1] = rx_plan[index] + 20;
            rx_planned = rx_planned + 1;
            add_break(rx_plan[index + 1], rx_plan[index + 1]);
        end
    endtask

    function integer paired_in;
        input integer first;
        input integer last;
        integer n;
        begin
            paired_in = 0;
            for (n = first; n < last; n = n + 1) begin
                if (observed[n]) begin
                    paired_in = paired_in + 1;
                end
            end
        end
    endfunction

    integer mark;

    initial begin
        #10;

        // Both streams from the first edge after the reset, at the same edges
        $display("front_pairing_tb: same-edge streams, offset 2");
        reset_core(8'd2);
        tx_position = (edge_index + 3) * 1024;
        rx_position = tx_position;
        add_break(tx_position >>> 10, tx_position >>> 10);
        stream(300, 0, 0);

        // Transmit pause of 1000 sample periods
        mark = tx_position >>> 10;
        stream(1000, 1000, 0);
        add_break(mark, tx_position >>> 10);
        stream(300, 0, 0);

        // Receive pause of 1000 sample periods
        mark = rx_position >>> 10;
        stream(1000, 0, 1000);
        add_break(mark, rx_position >>> 10);
        stream(300, 0, 0);

        // One transmit strobe 2 cycles early, dropped with its sample
        mark = (tx_position >>> 10) - 2;
        tx_plan[tx_planned] = mark;
        tx_planned = tx_planned + 1;
        tx_position = tx_position + 37500;
        rx_plan[rx_planned] = next_rx(0);
        rx_planned = rx_planned + 1;
        add_break(mark, mark);
        stream(300, 0, 0);

        // One receive strobe 3 cycles early, dropped with its sample
        mark = (rx_position >>> 10) - 3;
        rx_plan[rx_planned] = mark;
        rx_planned = rx_planned + 1;
        rx_position = rx_position + 37500;
        tx_plan[tx_planned] = next_tx(0);
        tx_planned = tx_planned + 1;
        add_break(mark, mark);
        stream(300, 0, 0);

        // An extra transmit strobe between two regular ones
        mark = (tx_position >>> 10) - 20;
        tx_plan[tx_planned] = mark;
        tx_planned = tx_planned + 1;
        add_break(mark, mark);
        stream(300, 0, 0);

        // Both streams pause and come back at the same edge
        mark = tx_position >>> 10;
        stream(200, 200, 200);
        add_break(mark, tx_position >>> 10);
        stream(300, 0, 0);
        finish_group("same edges");

        // Receive starts 30 cycles ahead of transmit, so it comes 6 or 7 cycles after each transmit strobe
        $display("front_pairing_tb: receive first, offset 2");
        reset_core(8'd2);
        rx_position = (edge_index + 3) * 1024 + 300;
        tx_position = rx_position + 30 * 1024 + 400;
        add_break(rx_position >>> 10, rx_position >>> 10);
        stream(300, 0, 0);

        // Extra transmit strobe at the edge of a receive strobe
        mark = rx_position >>> 10;
        tx_plan[tx_planned] = mark;
        tx_planned = tx_planned + 1;
        add_break(mark, mark);
        stream(300, 0, 0);

        // Transmit pause of 1000 sample periods
        mark = tx_position >>> 10;
        stream(1000, 1000, 0);
        add_break(mark, tx_position >>> 10);
        stream(300, 0, 0);

        // Receive pause that ends at the edge of a transmit strobe, at the same edges from then on
        mark = rx_position >>> 10;
        stream(500, 0, 500);
        rx_position = tx_position;
        add_break(mark, rx_position >>> 10);
        stream(300, 0, 0);
        finish_group("receive first");

        // Receive 60 cycles after transmit, after the next transmit strobe, so at a distance of 1
        $display("front_pairing_tb: receive 60 cycles after transmit, offset 1");
        reset_core(8'd1);
        tx_position = (edge_index + 5) * 1024 + 100;
        rx_position = tx_position + 60 * 1024;
        add_break(tx_position >>> 10, tx_position >>> 10);
        stream(300, 0, 0);
        mark = rx_position >>> 10;
        stream(1000, 0, 1000);
        add_break(mark, rx_position >>> 10);
        stream(300, 0, 0);
        mark = (tx_position >>> 10) - 2;
        tx_plan[tx_planned] = mark;
        tx_planned = tx_planned + 1;
        tx_position = tx_position + 37500;
        rx_plan[rx_planned] = next_rx(0);
        rx_planned = rx_planned + 1;
        add_break(mark, mark);
        stream(300, 0, 0);

        // Transmit pause, after which the first received sample would name the last vector before it
        mark = tx_position >>> 10;
        stream(1000, 1000, 0);
        add_break(mark, tx_position >>> 10);
        stream(300, 0, 0);
        finish_group("receive 60 cycles late");

        // Receive one cycle after transmit, so a realigning strobe and the opening fall in one cycle
        $display("front_pairing_tb: receive one cycle after transmit, offset 2");
        reset_core(8'd2);
        tx_position = (edge_index + 3) * 1024 + 700;
        rx_position = tx_position + 1024;
        add_break(tx_position >>> 10, tx_position >>> 10);
        stream(300, 0, 0);

        // Transmit pause, then receive pause
        mark = tx_position >>> 10;
        stream(1000, 1000, 0);
        add_break(mark, tx_position >>> 10);
        stream(300, 0, 0);
        mark = rx_position >>> 10;
        stream(500, 0, 500);
        add_break(mark, rx_position >>> 10);
        stream(300, 0, 0);

        // Dropped transmit strobe and one receive strobe missing after the realigning one, so the
        // opening comes with a transmit strobe that does not realign
        stream(1, 0, 0);
        mark = tx_plan[tx_planned - 1] + 5;
        tx_plan[tx_planned] = mark;
        tx_planned = tx_planned + 1;
        add_break(mark, mark);
        stream(1, 0, 1);
        stream(300, 0, 0);
        finish_group("one cycle apart");

        // A transmit strobe at edge E + 1, the last one of the reset, is ignored, and the numbers wrap
        $display("front_pairing_tb: late strobes and the wrap of the numbers, offset 1");
        reset_core(8'd1);
        tx_plan[tx_planned] = edge_index + 2;
        tx_planned = tx_planned + 1;
        preload_numbers(24'hFFFFC0);
        tx_position = (edge_index + 3) * 1024;
        rx_position = tx_position + 20 * 1024;
        add_break(tx_position >>> 10, tx_position >>> 10);
        stream(40, 0, 0);

        // Shortest late gaps, 38 cycles, first in transmit and then in receive
        mark = tx_plan[tx_planned - 1] + 38;
        tx_position = mark * 1024;
        add_break(mark, mark);
        stream(100, 0, 0);
        mark = rx_plan[rx_planned - 1] + 38;
        rx_position = mark * 1024;
        add_break(mark, mark);
        stream(100, 0, 0);

        // Receive 10 cycles late and transmit 12 cycles late, each stream running on from there.
        // Receive stays 15 to 36 cycles after transmit, where every vector is complete at offset 1.
        mark = (rx_position >>> 10) + 10;
        rx_position = rx_position + 10 * 1024;
        add_break(mark, mark);
        stream(100, 0, 0);
        mark = (tx_position >>> 10) + 12;
        tx_position = tx_position + 12 * 1024;
        add_break(mark, mark);
        stream(100, 0, 0);

        // Late receive strobe at the edge of a transmit strobe, at the same edges from then on
        mark = (tx_position + 37500) >>> 10;
        tx_plan[tx_planned] = next_tx(0);
        tx_planned = tx_planned + 1;
        rx_position = tx_position;
        add_break(mark, mark);
        stream(100, 0, 0);

        // Receive moves to 20 cycles after transmit, late again
        mark = (rx_position >>> 10) + 20;
        rx_position = rx_position + 20 * 1024;
        add_break(mark, mark);
        stream(100, 0, 0);

        // Extra receive strobe at the edge of a transmit strobe, 16 or 17 cycles after the previous one
        mark = tx_position >>> 10;
        rx_plan[rx_planned] = mark;
        rx_planned = rx_planned + 1;
        add_break(mark, mark);
        stream(100, 0, 0);

        // Extra transmit strobe at the edge of a receive strobe, 20 cycles after the previous one
        tx_plan[tx_planned] = next_tx(0);
        tx_planned = tx_planned + 1;
        rx_plan[rx_planned] = next_rx(0);
        rx_planned = rx_planned + 1;
        tx_plan[tx_planned] = rx_plan[rx_planned - 1];
        tx_planned = tx_planned + 1;
        add_break(tx_plan[tx_planned - 1], tx_plan[tx_planned - 1]);
        stream(100, 0, 0);
        finish_group("late and wrap");
        check(tx_num < 24'd1000, "transmit numbers wrapped");

        // Offsets 0 to 7 in turn on a late receive stream, where offset 2 alone pairs
        for (late = 0; late < 5; late = late + 1) begin
            $display("front_pairing_tb: receive 36 * %0d + 10 cycles after transmit, offsets 0 to 7", late);
            reset_core(8'd0);
            late_streams(late, 8 * LATE_BLOCK);
            for (block = 1; block < 8; block = block + 1) begin
                while (edge_index + 18 < rx_plan[block * LATE_BLOCK]) @(negedge clk);
                offset = block;
            end
            finish_group("late start");
            check(readied == 8 * LATE_BLOCK, "every sample of the late start answered");
            for (block = 0; block < 8; block = block + 1) begin
                paired_count = paired_in(block * LATE_BLOCK, (block + 1) * LATE_BLOCK);
                $display("front_pairing_tb: receive 36 * %0d + 10 cycles late, offset %0d: %0d of %0d samples paired",
                         late, block, paired_count, LATE_BLOCK);
                judge(paired_count == (block == 2 ? LATE_BLOCK : 0), "late receive start paired at offset 2 alone");
            end
        end

        // A dropped receive strobe realigns a late receive stream, which stays at offset 2
        for (late = 0; late < 5; late = late + 1) begin
            $display("front_pairing_tb: receive 36 * %0d + 10 cycles after transmit, offset 2, dropped receive strobe", late);
            reset_core(8'd2);
            late_streams(late, 6 * LATE_BLOCK);
            drop_receive(LATE_DROP);
            finish_group("late realignment");
            check(readied == 6 * LATE_BLOCK, "every sample of the late start answered");

            // Skip the first samples, whose vector numbers are negative
            first_paired = late < offset ? offset - late : 0;
            unpaired_count = LATE_DROP + 1 - first_paired - paired_in(first_paired, LATE_DROP + 1);
            resumed = LATE_DROP + 1;
            while (resumed < 6 * LATE_BLOCK && !observed[resumed]) resumed = resumed + 1;
            paired_count = paired_in(resumed, 6 * LATE_BLOCK);
            $display("front_pairing_tb: receive 36 * %0d + 10 cycles late: %0d samples unpaired before the drop, %0d after it, %0d of the %0d from there on paired",
                     late, unpaired_count, resumed - LATE_DROP - 1, paired_count, 6 * LATE_BLOCK - resumed);
            judge(unpaired_count == 0, "late receive start paired at offset 2 before the drop");
            judge(resumed - LATE_DROP - 1 <= offset + 2, "pairing back within offset + 2 samples after the drop");
            judge(paired_count == 6 * LATE_BLOCK - resumed, "every later sample paired at offset 2");
            judge(pair_error_count == 6 * LATE_BLOCK - paired_in(0, 6 * LATE_BLOCK), "PAIR_ERRORS counts the unpaired samples seen");
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
