// Transmit capture and basis generator unit test

`timescale 1ns/1ps

module front_basis_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    reg          tx_valid = 1'b0;
    reg  [127:0] tx_sample = 128'd0;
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

    reg  [11:0]  slot_used = 12'd0;
    reg  [251:0] slot_desc = 252'd0;
    reg          cand_valid = 1'b0;
    reg  [20:0]  cand_desc = 21'd0;
    reg  [7:0]   cand_tag = 8'd0;
    reg          snap_req = 1'b0;
    reg  [23:0]  snap_num = 24'd0;
    wire         snap_hit;
    wire [383:0] snap_terms;
    wire [11:0]  snap_live;
    wire [3:0]   snap_cand_slot;
    wire         snap_cand_valid;
    wire [7:0]   snap_cand_tag;
    reg          win_req = 1'b0;
    reg  [9:0]   win_addr = 10'd0;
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
        .slot_used       (slot_used),
        .slot_desc       (slot_desc),
        .cand_valid      (cand_valid),
        .cand_desc       (cand_desc),
        .cand_tag        (cand_tag),
        .snap_req        (snap_req),
        .snap_num        (snap_num),
        .snap_hit        (snap_hit),
        .snap_terms      (snap_terms),
        .snap_live       (snap_live),
        .snap_cand_slot  (snap_cand_slot),
        .snap_cand_valid (snap_cand_valid),
        .snap_cand_tag   (snap_cand_tag),
        .win_req         (win_req),
        .win_addr        (win_addr),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata)
    );

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;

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

    // Compute reference terms
    function signed [63:0] rne15;
        input signed [63:0] value;
        reg signed [63:0] quotient;
        reg signed [63:0] remainder;
        begin
            quotient = value >>> 15;
            remainder = value - quotient * 64'sd32768;
            if (remainder > 64'sd16384 || (remainder == 64'sd16384 && quotient[0])) begin
                quotient = quotient + 64'sd1;
            end
            rne15 = quotient;
        end
    endfunction

    function [15:0] sat16;
        input signed [63:0] value;
        begin
            if (value > 64'sd32767) begin
                sat16 = 16'h7FFF;
            end else if (value < -64'sd32768) begin
                sat16 = 16'h8000;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    function [31:0] reference_term;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        reg signed [63:0] ai;
        reg signed [63:0] aq;
        reg signed [63:0] bi;
        reg signed [63:0] bq;
        reg signed [63:0] ci;
        reg signed [63:0] cq;
        reg signed [63:0] pi;
        reg signed [63:0] pq;
        reg signed [63:0] ti;
        reg signed [63:0] tq;
        reg [15:0] p16i;
        reg [15:0] p16q;
        begin
            ai = {{48{a[15]}}, a[15:0]};
            aq = {{48{a[31]}}, a[31:16]};
            bi = {{48{b[15]}}, b[15:0]};
            bq = {{48{b[31]}}, b[31:16]};
            ci = {{48{c[15]}}, c[15:0]};
            cq = {{48{c[31]}}, c[31:16]};
            pi = ai * bi - aq * bq;
            pq = ai * bq + aq * bi;
            p16i = sat16(rne15(pi));
            p16q = sat16(rne15(pq));
            ti = {{48{p16i[15]}}, p16i} * ci + {{48{p16q[15]}}, p16q} * cq;
            tq = {{48{p16q[15]}}, p16q} * ci - {{48{p16i[15]}}, p16i} * cq;
            reference_term = {sat16(rne15(tq)), sat16(rne15(ti))};
        end
    endfunction

    // Keep the samples sent
    reg [127:0] sent [0:4095];
    integer     accepted = 0;
    integer     strobe_cycle [0:4095];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function [31:0] reference_operand;
        input integer n;
        input integer age;
        input integer chain;
        integer filled;
        reg [127:0] sample;
        begin
            filled = (n + 1 > 128) ? 128 : n + 1;
            if (age >= filled) begin
                reference_operand = 32'd0;
            end else begin
                sample = sent[n - age];
                reference_operand = sample[32*chain +: 32];
            end
        end
    endfunction

    // Form expected vectors at each strobe
    reg [383:0] expected_terms [0:4095];
    reg [11:0]  expected_live [0:4095];
    reg [3:0]   expected_cand_slot [0:4095];
    reg         expected_cand_valid [0:4095];
    reg [7:0]   expected_cand_tag [0:4095];

    task form_expected;
        input integer n;
        integer t;
        integer free_slot;
        reg placed;
        reg [20:0] desc;
        reg active;
        integer d;
        integer ob;
        integer oc;
        begin
            free_slot = -1;
            for (t = 11; t >= 0; t = t - 1) begin
                if (!slot_used[t]) begin
                    free_slot = t;
                end
            end
            placed = cand_valid && (free_slot >= 0);
            expected_live[n] = slot_used;
            expected_cand_slot[n] = (free_slot >= 0) ? free_slot : 0;
            expected_cand_valid[n] = placed;
            expected_cand_tag[n] = cand_tag;
            for (t = 0; t < 12; t = t + 1) begin
                active = slot_used[t] || (placed && t == free_slot);
                desc = slot_used[t] ? slot_desc[21*t +: 21] : cand_desc;
                d = desc[6:0];
                ob = desc[16:13];
                oc = desc[20:17];
                if (active) begin
                    expected_terms[n][32*t +: 32] = reference_term(
                        reference_operand(n, d, desc[8:7]),
                        reference_operand(n, d + ob, desc[10:9]),
                        reference_operand(n, d + oc, desc[12:11]));
                end else begin
                    expected_terms[n][32*t +: 32] = 32'd0;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (tx_strobe) begin
            check(tx_num == accepted, "tx_num counts accepted strobes");
            check(tx_current == sent[accepted], "tx_current holds the sample");
            check(tx_filled == ((accepted + 1 > 128) ? 128 : accepted + 1), "tx_filled");
            strobe_cycle[accepted] = cycle;
            form_expected(accepted);
            accepted = accepted + 1;
        end
    end

    // Look vectors up at the edges of their life
    integer hits_checked = 0;
    integer misses_checked = 0;
    reg     snap_expect_hit = 1'b0;
    integer snap_expect_num = 0;
    reg     snap_pending = 1'b0;
    integer latest;

    reg [31:0] slot3_of [0:7];

    always @(negedge clk) begin
        if (snap_pending) begin
            if (snap_expect_hit) begin
                check(snap_hit, "lookup hits");
                check(snap_terms == expected_terms[snap_expect_num], "vector terms");
                check(snap_live == expected_live[snap_expect_num], "vector live");
                check(snap_cand_valid == expected_cand_valid[snap_expect_num], "vector candidate valid");
                if (expected_cand_valid[snap_expect_num]) begin
                    check(snap_cand_slot == expected_cand_slot[snap_expect_num], "vector candidate slot");
                    check(snap_cand_tag == expected_cand_tag[snap_expect_num], "vector candidate tag");
                end
                if (snap_terms != expected_terms[snap_expect_num]) begin
                    $display("     vector %0d: got %h", snap_expect_num, snap_terms);
                    $display("     vector %0d: exp %h", snap_expect_num, expected_terms[snap_expect_num]);
                end
                if (snap_expect_num < 8) begin
                    slot3_of[snap_expect_num] = snap_terms[127:96];
                end
                hits_checked = hits_checked + 1;
            end else begin
                check(!snap_hit && snap_terms == 384'd0, "lookup misses");
                misses_checked = misses_checked + 1;
            end
        end
        snap_req = 1'b0;
        latest = accepted - 1;
        if (tx_strobe && accepted >= 3) begin
            snap_req = 1'b1;
            snap_num = accepted - 3;
            snap_expect_hit = 1'b1;
            snap_expect_num = accepted - 3;
        end
        if (latest >= 0) begin
            if (cycle == strobe_cycle[latest] + 50) begin
                snap_req = 1'b1;
                snap_num = latest;
                snap_expect_hit = 1'b0;
            end
            if (cycle == strobe_cycle[latest] + 51) begin
                snap_req = 1'b1;
                snap_num = latest;
                snap_expect_hit = 1'b1;
                snap_expect_num = latest;
            end
            if (latest >= 1 && cycle == strobe_cycle[latest - 1] + 50) begin
                snap_req = 1'b1;
                snap_num = latest - 1;
                snap_expect_hit = 1'b0;
            end
            if (latest >= 1 && cycle == strobe_cycle[latest - 1] + 51) begin
                snap_req = 1'b1;
                snap_num = latest - 1;
                snap_expect_hit = 1'b1;
                snap_expect_num = latest - 1;
            end
            if (latest >= 3 && cycle == strobe_cycle[latest] + 1) begin
                snap_req = 1'b1;
                snap_num = latest - 3;
                snap_expect_hit = 1'b0;
            end

            // A number that differs from that of a complete vector in bit 23 alone misses
            if (!snap_req && cycle == strobe_cycle[latest] + 52) begin
                snap_req = 1'b1;
                snap_num = latest ^ 24'h800000;
                snap_expect_hit = 1'b0;
            end
        end
        snap_pending = snap_req;
    end

    // Send one strobe after a spacing
    task send;
        input integer spacing;
        input [127:0] sample;
        input expect_accept;
        begin
            repeat (spacing - 1) @(negedge clk);
            tx_valid = 1'b1;
            tx_sample = sample;
            if (expect_accept) begin
                sent[accepted] = sample;
            end
            @(negedge clk);
            tx_valid = 1'b0;
            tx_sample = {4{32'hDEADBEEF}};
        end
    endtask

    function [127:0] random_sample;
        input integer kind;
        reg [127:0] value;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                value[32*k +: 32] = $random;
            end
            if (kind == 1) begin
                for (k = 0; k < 8; k = k + 1) begin
                    value[16*k +: 16] = ($random & 1) ? 16'h8000 : 16'h7FFF;
                end
            end
            if (kind == 2) begin
                for (k = 0; k < 8; k = k + 1) begin
                    case ($random & 7)
                        0: value[16*k +: 16] = 16'd1;
                        1: value[16*k +: 16] = 16'hFFFF;
                        2: value[16*k +: 16] = 16'd3;
                        3: value[16*k +: 16] = 16'd16384;
                        4: value[16*k +: 16] = 16'hC000;
                        5: value[16*k +: 16] = 16'h7FFF;
                        6: value[16*k +: 16] = 16'h8000;
                        default: value[16*k +: 16] = 16'd0;
                    endcase
                end
            end
            random_sample = value;
        end
    endfunction

    function [20:0] descriptor;
        input integer d;
        input integer ca;
        input integer cb;
        input integer cc;
        input integer ob;
        input integer oc;
        begin
            descriptor = {oc[3:0], ob[3:0], cc[1:0], cb[1:0], ca[1:0], d[6:0]};
        end
    endfunction

    function [20:0] random_descriptor;
        input integer dummy;
        integer pick;
        begin
            pick = $random & 7;
            case (pick)
                0: random_descriptor = descriptor($random & 3, $random & 3, $random & 3, $random & 3, $random & 3, $random & 3);
                1: random_descriptor = descriptor(126 + ($random & 1), $random & 3, $random & 3, $random & 3, $random & 1, $random & 1);
                2: random_descriptor = descriptor(1 + ($random & 1), $random & 3, $random & 3, $random & 3, 0, 1);
                3: random_descriptor = descriptor(120, $random & 3, $random & 3, $random & 3, 15, 7);
                default: random_descriptor = $random;
            endcase
        end
    endfunction

    integer n;
    integer t;
    integer spacing;
    integer window_errors = 0;
    reg [31:0] hand_a;
    reg [31:0] hand_b;
    reg [31:0] hand_c;

    initial begin
        $display("front_basis_tb: reset");
        #10;
        @(negedge clk);
        rst_n = 1'b1;
        check(!win_ack && win_rdata == 32'd0, "term table answer zero after the first reset");
        check(!snap_hit && snap_live == 12'd0 && snap_cand_slot == 4'd0 && !snap_cand_valid && snap_cand_tag == 8'd0,
              "lookup fields zero after the first reset");
        repeat (20) @(negedge clk);

        $display("front_basis_tb: hand-computed term");
        hand_a = {16'hF830, 16'd1000};
        hand_b = {16'd4000, 16'd3000};
        hand_c = {16'd6000, 16'hEC78};
        slot_used = 12'b000000001000;
        slot_desc[21*3 +: 21] = descriptor(5, 0, 1, 2, 0, 0);
        send(1, {32'd0, hand_c, hand_b, hand_a}, 1'b1);
        for (n = 1; n < 6; n = n + 1) begin
            send(36, random_sample(0), 1'b1);
        end
        repeat (60) @(negedge clk);
        check(expected_terms[5][127:96] == {16'hFFCC, 16'hFFC2}, "reference matches the hand value");
        check(slot3_of[5] == {16'hFFCC, 16'hFFC2}, "slot 3 of vector 5 is (-62, -52)");
        $display("     vector 5 slot 3 = %h, by hand ffccffc2", slot3_of[5]);

        $display("front_basis_tb: random strobes, descriptors and candidates");
        for (n = 0; n < 400; n = n + 1) begin
            if (($random & 3) == 0) begin
                slot_used = $random;
                for (t = 0; t < 12; t = t + 1) begin
                    slot_desc[21*t +: 21] = random_descriptor(0);
                end
                cand_valid = $random;
                cand_desc = random_descriptor(0);
                cand_tag = cand_tag + 1;
            end
            case ($random & 7)
                0: spacing = 37;
                1: spacing = 60 + ($random & 15);
                2: spacing = 100;
                default: spacing = 36;
            endcase
            if (n % 50 == 49) begin
                send(spacing, random_sample(0), 1'b1);
                send(20, random_sample(0), 1'b0);
                send(16, random_sample(0), 1'b1);
            end else begin
                send(spacing, random_sample((n % 7 == 3) ? 1 : ((n % 3 == 1) ? 2 : 0)), 1'b1);
            end
            // Change the slot table in the middle of a build
            if (($random & 7) == 0) begin
                repeat (10) @(negedge clk);
                slot_used = ~slot_used;
            end
        end
        repeat (120) @(negedge clk);
        check(tx_drop_count == 8, "eight strobes dropped");

        $display("front_basis_tb: term table window");
        for (t = 0; t < 24; t = t + 1) begin
            @(negedge clk);
            win_req = 1'b1;
            win_addr = t;
            @(negedge clk);
            while (!win_ack) @(negedge clk);
            if (win_rdata != {{16{expected_terms[accepted - 1][16*t+15]}}, expected_terms[accepted - 1][16*t +: 16]}) begin
                window_errors = window_errors + 1;
            end
            win_req = 1'b0;
        end
        check(window_errors == 0, "term table reads the newest vector");

        $display("front_basis_tb: reset with no lookup");
        // Request after the bench's own lookups at this edge, so that the hit is held
        repeat (60) @(negedge clk);
        #0.5;
        snap_req = 1'b1;
        snap_num = accepted - 1;
        @(negedge clk);
        check(snap_hit && snap_live == expected_live[accepted - 1] && snap_cand_tag == expected_cand_tag[accepted - 1],
              "lookup held before the reset");
        check(snap_live != 12'd0 && snap_cand_tag != 8'd0, "lookup fields other than their reset values");
        rst_n = 1'b0;
        while (core_rst_n) @(negedge clk);
        @(negedge clk);
        check(!snap_hit && snap_live == 12'd0 && snap_cand_slot == 4'd0 && !snap_cand_valid && snap_cand_tag == 8'd0,
              "lookup fields cleared by one reset edge");
        check(!win_ack && win_rdata == 32'd0, "term table answer cleared by one reset edge");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        repeat (10) @(negedge clk);
        $display("front_basis_tb: %0d vectors compared, %0d misses checked", hits_checked, misses_checked);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
