// Bus interface unit test

`timescale 1ns/1ps

module front_regs_tb;

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg rst_n = 1'b0;
    reg aresetn = 1'b0;

    // Drive clk and aclk with shared rising edges
    initial begin
        #1;
        forever begin
            clk = 1'b1;
            #1;
            clk = 1'b0;
            #1;
        end
    end

    initial begin
        #1;
        forever begin
            aclk = 1'b1;
            #2;
            aclk = 1'b0;
            #2;
        end
    end

    wire core_rst_n;
    wire core_rst_early_n;
    wire bus_rst_n;

    pimc_reset_sync #(.STAGES(3)) u_core_reset (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n),
                                  .rst_early_n(core_rst_early_n));
    pimc_reset_sync u_bus_reset (.clk(aclk), .rst_in_n(aresetn), .scan_mode(1'b0), .rst_out_n(bus_rst_n),
                                 .rst_early_n());

    reg         awvalid = 0;
    wire        awready;
    reg  [15:0] awaddr = 0;
    reg         wvalid = 0;
    wire        wready;
    reg  [31:0] wdata = 0;
    reg  [3:0]  wstrb = 0;
    wire        bvalid;
    reg         bready = 0;
    wire [1:0]  bresp;
    reg         arvalid = 0;
    wire        arready;
    reg  [15:0] araddr = 0;
    wire        rvalid;
    reg         rready = 0;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        irq;

    wire        cfg_cancel_en;
    wire        cfg_update_en;
    wire        cfg_select_en;
    wire [3:0]  cfg_lambda_m;
    wire [7:0]  cfg_pair_offset;
    wire [15:0] cfg_window;
    wire [5:0]  cfg_delta_exp;
    wire        cmd_valid;
    wire [1:0]  cmd_op;
    wire [3:0]  cmd_slot;
    wire        win_req;
    wire        win_we;
    wire [1:0]  win_sel;
    wire [9:0]  win_addr;
    wire [31:0] win_wdata;
    reg         win_ack = 0;
    reg  [31:0] win_rdata = 0;
    reg  [7:0]  events = 0;

    pimc_regs u_dut (
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .core_rst_early_n (core_rst_early_n),
        .aclk             (aclk),
        .aresetn          (aresetn),
        .bus_rst_n        (bus_rst_n),
        .s_axi_awvalid    (awvalid),
        .s_axi_awready    (awready),
        .s_axi_awaddr     (awaddr),
        .s_axi_wvalid     (wvalid),
        .s_axi_wready     (wready),
        .s_axi_wdata      (wdata),
        .s_axi_wstrb      (wstrb),
        .s_axi_bvalid     (bvalid),
        .s_axi_bready     (bready),
        .s_axi_bresp      (bresp),
        .s_axi_arvalid    (arvalid),
        .s_axi_arready    (arready),
        .s_axi_araddr     (araddr),
        .s_axi_rvalid     (rvalid),
        .s_axi_rready     (rready),
        .s_axi_rdata      (rdata),
        .s_axi_rresp      (rresp),
        .irq              (irq),
        .scan_en          (1'b0),
        .cfg_cancel_en    (cfg_cancel_en),
        .cfg_update_en    (cfg_update_en),
        .cfg_select_en    (cfg_select_en),
        .cfg_lambda_m     (cfg_lambda_m),
        .cfg_pair_offset  (cfg_pair_offset),
        .cfg_window       (cfg_window),
        .cfg_delta_exp    (cfg_delta_exp),
        .cmd_valid        (cmd_valid),
        .cmd_op           (cmd_op),
        .cmd_slot         (cmd_slot),
        .win_req          (win_req),
        .win_we           (win_we),
        .win_sel          (win_sel),
        .win_addr         (win_addr),
        .win_wdata        (win_wdata),
        .win_ack          (win_ack),
        .win_rdata        (win_rdata),
        .ev_tx_drop       (events[0]),
        .ev_rx_drop       (events[1]),
        .ev_pair_error    (events[2]),
        .ev_update_done   (events[3]),
        .ev_sweep_done    (events[4]),
        .ev_cmd_done      (events[5]),
        .ev_cmd_refused   (events[6]),
        .ev_saturated     (events[7]),
        .tx_drop_count    (16'h1234),
        .rx_drop_count    (16'h2345),
        .pair_error_count (16'h3456),
        .update_count     (16'h4567),
        .core_status      (32'hC0DE0001),
        .slot_used        (12'hA5A),
        .best_valid       (1'b1),
        .best_desc        (21'h1ABCDE),
        .best_score       (32'h89ABCDEF),
        .best_energy      (32'h7C004321)
    );

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // Answer window requests after a delay
    integer    responder_delay = 2;
    integer    responder_count = 0;
    reg        responder_busy = 0;
    reg        last_we = 0;
    reg [1:0]  last_sel = 0;
    reg [9:0]  last_addr = 0;
    reg [31:0] last_wdata = 0;
    integer    window_requests = 0;
    integer    cmd_pulses = 0;
    reg        win_req_before = 0;
    reg        win_ack_before = 0;

    always @(posedge clk) begin
        win_ack <= 1'b0;
        win_rdata <= 32'd0;
        if (!core_rst_n) begin
            responder_busy <= 1'b0;
        end else if (!responder_busy && win_req && !win_ack) begin
            responder_busy <= 1'b1;
            responder_count <= responder_delay;
            window_requests <= window_requests + 1;
        end else if (responder_busy) begin
            if (responder_count == 0) begin
                win_ack <= 1'b1;
                win_rdata <= win_we ? 32'd0 : {20'hABC00, win_sel, win_addr};
                last_we <= win_we;
                last_sel <= win_sel;
                last_addr <= win_addr;
                last_wdata <= win_wdata;
                responder_busy <= 1'b0;
            end else begin
                responder_count <= responder_count - 1;
            end
        end
    end

    // Check that a request falls only after its acknowledge
    always @(posedge clk) begin
        win_req_before <= win_req;
        win_ack_before <= win_ack;
        if (win_req_before && !win_req && !win_ack_before && core_rst_n) begin
            failed = failed + 1;
            $display("FAIL win_req fell without acknowledge at %0t", $time);
        end
        if (cmd_valid) begin
            cmd_pulses <= cmd_pulses + 1;
        end
    end

    // Refuse a bus reset sampled low at one aclk edge only
    // aresetn must be low at two aclk edges or more. After a single one, a response that was waiting for
    // its ready shows again at G + 1, before the synchronized reset clears it at G + 2.
    integer bus_low_edges = 0;
    time    bus_fall_time = 0;

    always @(posedge aclk) begin
        if (aresetn) begin
            if (bus_low_edges == 1) begin
                failed = failed + 1;
                $display("FAIL forbidden input: aresetn sampled low at the aclk edge at %0t only, not at two or more",
                         bus_fall_time);
            end
            bus_low_edges = 0;
        end else begin
            if (bus_low_edges == 0) begin
                bus_fall_time = $time;
            end
            bus_low_edges = bus_low_edges + 1;
        end
    end

    // Drive AXI transfers
    reg        aw_done;
    reg        w_done;
    reg [1:0]  last_resp;
    reg [31:0] last_rdata;
    integer    response_edges;

    task axi_write;
        input [15:0] address;
        input [31:0] data;
        input [3:0]  strobes;
        input integer order;
        begin
            @(negedge aclk);
            if (order != 1) begin
                awvalid = 1'b1;
                awaddr = address;
            end
            if (order != 0) begin
                wvalid = 1'b1;
                wdata = data;
                wstrb = strobes;
            end
            while (awvalid || wvalid) begin
                @(posedge aclk);
                aw_done = awvalid && awready;
                w_done = wvalid && wready;
                #0.1;
                if (aw_done) begin
                    awvalid = 1'b0;
                end
                if (w_done) begin
                    wvalid = 1'b0;
                end
                if (aw_done && order == 0) begin
                    repeat (2) @(negedge aclk);
                    wvalid = 1'b1;
                    wdata = data;
                    wstrb = strobes;
                end
                if (w_done && order == 1) begin
                    repeat (2) @(negedge aclk);
                    awvalid = 1'b1;
                    awaddr = address;
                end
            end
            response_edges = 0;
            bready = 1'b1;
            @(posedge aclk);
            while (!bvalid) begin
                response_edges = response_edges + 1;
                @(posedge aclk);
            end
            last_resp = bresp;
            #0.1 bready = 1'b0;
        end
    endtask

    task axi_read;
        input [15:0] address;
        begin
            @(negedge aclk);
            arvalid = 1'b1;
            araddr = address;
            @(posedge aclk);
            while (!arready) begin
                @(posedge aclk);
            end
            #0.1 arvalid = 1'b0;
            rready = 1'b1;
            response_edges = 0;
            @(posedge aclk);
            while (!rvalid) begin
                response_edges = response_edges + 1;
                @(posedge aclk);
            end
            last_resp = rresp;
            last_rdata = rdata;
            #0.1 rready = 1'b0;
        end
    endtask

    task expect_read;
        input [15:0] address;
        input [31:0] value;
        input [1:0]  resp;
        input [8*64-1:0] name;
        begin
            axi_read(address);
            check(last_rdata == value && last_resp == resp, name);
            if (last_rdata != value || last_resp != resp) begin
                $display("     read 0x%04h gave 0x%08h resp %0d, expected 0x%08h resp %0d", address, last_rdata, last_resp, value, resp);
            end
        end
    endtask

    // Pulse one core event at a chosen clk phase
    task pulse_event;
        input [7:0] mask;
        input integer offset;
        begin
            @(posedge aclk);
            repeat (offset) @(posedge clk);
            #0.1 events = mask;
            @(posedge clk);
            #0.1 events = 8'd0;
        end
    endtask

    // Record the port at every clk edge.
    // Edge 0 is the first rising edge of both clocks, so the aclk edges are the even clk edges. Only
    // those entries are read, because the transfer tasks move the valids at falling aclk edges, which
    // coincide with the odd clk edges.
    localparam TRACE_LENGTH = 65536;
    localparam [5:0] READY_BITS = 6'b000111;
    localparam [5:0] VALID_BITS = 6'b011000;
    localparam [5:0] IRQ_BIT = 6'b100000;

    reg [5:0]  trace [0:TRACE_LENGTH-1];
    integer    next_edge = 0;
    integer    aw_edge = -1;
    integer    w_edge = -1;
    integer    ar_edge = -1;
    integer    b_edge = -1;
    integer    r_edge = -1;
    reg [1:0]  b_resp_taken = 0;
    reg [1:0]  r_resp_taken = 0;
    reg [31:0] r_data_taken = 0;

    always @(posedge clk) begin
        if (next_edge < TRACE_LENGTH) begin
            trace[next_edge] <= {irq, rvalid, bvalid, arready, wready, awready};
        end
        if (next_edge % 2 == 0) begin
            if (awvalid && awready) begin
                aw_edge <= next_edge;
            end
            if (wvalid && wready) begin
                w_edge <= next_edge;
            end
            if (arvalid && arready) begin
                ar_edge <= next_edge;
            end
            if (bvalid && bready) begin
                b_edge <= next_edge;
                b_resp_taken <= bresp;
            end
            if (rvalid && rready) begin
                r_edge <= next_edge;
                r_resp_taken <= rresp;
                r_data_taken <= rdata;
            end
        end
        next_edge <= next_edge + 1;
    end

    // Test trace bits at the aclk edges from first to last
    function trace_low;
        input integer first;
        input integer last;
        input [5:0] bits;
        integer n;
        begin
            trace_low = 1'b1;
            for (n = first; n <= last; n = n + 1) begin
                if (n % 2 == 0 && (trace[n] & bits) != 6'd0) begin
                    trace_low = 1'b0;
                end
            end
        end
    endfunction

    function trace_high;
        input integer first;
        input integer last;
        input [5:0] bits;
        integer n;
        begin
            trace_high = 1'b1;
            for (n = first; n <= last; n = n + 1) begin
                if (n % 2 == 0 && (trace[n] & bits) != bits) begin
                    trace_high = 1'b0;
                end
            end
        end
    endfunction

    // Print the readies at the aclk edges around an edge of reference
    task show_readies;
        input integer first;
        input integer last;
        input integer origin;
        input integer step;
        input [7:0] letter;
        integer n;
        begin
            $write("     readies at aclk edges");
            for (n = first; n <= last; n = n + 1) begin
                if (n % 2 == 0) begin
                    if (n < origin) begin
                        $write(" %c-%0d:%0d", letter, (origin - n) / step, trace[n] & READY_BITS ? 1 : 0);
                    end else begin
                        $write(" %c+%0d:%0d", letter, (n - origin) / step, trace[n] & READY_BITS ? 1 : 0);
                    end
                end
            end
            $write("\n");
        end
    endtask

    // Print the response valids at the aclk edges around aclk edge G
    task show_valids;
        input integer first;
        input integer last;
        input integer origin;
        integer n;
        begin
            $write("     b/r valid at aclk edges");
            for (n = first; n <= last; n = n + 1) begin
                if (n % 2 == 0) begin
                    if (n < origin) begin
                        $write(" G-%0d:%0d%0d", (origin - n) / 2, trace[n][3], trace[n][4]);
                    end else begin
                        $write(" G+%0d:%0d%0d", (n - origin) / 2, trace[n][3], trace[n][4]);
                    end
                end
            end
            $write("\n");
        end
    endtask

    // Wait until just after clk edge n
    task automatic after_edge;
        input integer n;
        begin
            if (next_edge > n + 1) begin
                failed = failed + 1;
                $display("FAIL stimulus late for clk edge %0d at %0t", n, $time);
            end
            while (next_edge <= n) begin
                @(posedge clk);
                #0.1;
            end
        end
    endtask

    // Wait until clk edge n has passed, however late
    task wait_through;
        input integer n;
        begin
            while (next_edge <= n) begin
                @(posedge clk);
                #0.1;
            end
        end
    endtask

    // Drop each request valid after its handshake
    task wait_requests;
        input integer limit;
        begin
            while ((awvalid || wvalid || arvalid) && next_edge <= limit) begin
                after_edge(next_edge);
                if (aw_edge == next_edge - 1) begin
                    awvalid = 1'b0;
                end
                if (w_edge == next_edge - 1) begin
                    wvalid = 1'b0;
                end
                if (ar_edge == next_edge - 1) begin
                    arvalid = 1'b0;
                end
            end
            awvalid = 1'b0;
            wvalid = 1'b0;
            arvalid = 1'b0;
        end
    endtask

    // Take the responses that come after clk edge since
    task wait_responses;
        input integer since;
        input integer limit;
        begin
            while (((bready && b_edge <= since) || (rready && r_edge <= since)) && next_edge <= limit) begin
                after_edge(next_edge);
                if (b_edge > since) begin
                    bready = 1'b0;
                end
                if (r_edge > since) begin
                    rready = 1'b0;
                end
            end
            bready = 1'b0;
            rready = 1'b0;
        end
    endtask

    reg [8*64-1:0] case_name;

    task check_case;
        input condition;
        input [8*64-1:0] name;
        begin
            check(condition, name);
            if (!condition) begin
                $display("     in %0s", case_name);
            end
        end
    endtask

    // Reset the bus for length aclk edges and present a request in the first cycle after the release.
    // Kind 0 presents none, 1 reads PAIRING after setting it, 2 reads ID and 3 writes PAIRING. The
    // variables g and f hold the clk edge numbers of aclk edges G and F, so F + 3 is clk edge f + 6.
    reg [7:0] pairing_value;

    task bus_reset_request;
        input integer length;
        input integer kind;
        integer g;
        integer f;
        reg accepted;
        reg answered;
        begin
            case (kind)
                0: $sformat(case_name, "bus reset of %0d aclk edges, no request", length);
                1: $sformat(case_name, "bus reset of %0d aclk edges, read of 0x008", length);
                2: $sformat(case_name, "bus reset of %0d aclk edges, read of 0x000", length);
                default: $sformat(case_name, "bus reset of %0d aclk edges, write of 0x008", length);
            endcase
            if (kind == 1) begin
                pairing_value = pairing_value + 8'h11;
                axi_write(16'h0008, {24'd0, pairing_value}, 4'hF, 2);
            end
            g = next_edge + 4;
            g = g + g % 2;
            f = g + 2 * length;

            // Assert between aclk edges and release just after an aclk edge
            after_edge(g - 1);
            aresetn = 1'b0;
            after_edge(f - 2);
            #0.2 aresetn = 1'b1;

            // Present the request from the first edge after the release
            after_edge(f);
            if (kind == 1 || kind == 2) begin
                arvalid = 1'b1;
                araddr = (kind == 1) ? 16'h0008 : 16'h0000;
                rready = 1'b1;
            end
            if (kind == 3) begin
                pairing_value = pairing_value + 8'h11;
                awvalid = 1'b1;
                awaddr = 16'h0008;
                wvalid = 1'b1;
                wdata = {24'd0, pairing_value};
                wstrb = 4'hF;
                bready = 1'b1;
            end
            wait_requests(f + 40);
            wait_responses(f, f + 80);
            wait_through(f + 8);

            check_case(trace_low(g + 4, f + 4, READY_BITS) && trace_high(f + 6, f + 6, READY_BITS),
                       "readies low from aclk edge G + 2 to F + 2, high at F + 3");
            if (kind != 0) begin
                if (kind == 3) begin
                    accepted = (aw_edge == f + 6 && w_edge == f + 6);
                    answered = (b_edge > f + 6 && b_resp_taken == 2'd0 && cfg_pair_offset == pairing_value);
                end else begin
                    accepted = (ar_edge == f + 6);
                    answered = (r_edge > f + 6 && r_resp_taken == 2'd0 &&
                                r_data_taken == ((kind == 1) ? {24'd0, pairing_value} : 32'h50494D43));
                end
                check_case(accepted, "request after a bus reset accepted at aclk edge F + 3");
                check_case(answered, "request after a bus reset answered");
                if (!accepted) begin
                    $display("     handshakes at aclk edges G + %0d (AW), G + %0d (W), G + %0d (AR)",
                             (aw_edge - g) / 2, (w_edge - g) / 2, (ar_edge - g) / 2);
                end
            end
            if (!trace_low(g + 4, f + 4, READY_BITS) || !trace_high(f + 6, f + 6, READY_BITS)) begin
                show_readies(g - 2, f + 6, g, 2, "G");
            end
        end
    endtask

    // Hold a write and a read response, reset the bus for length aclk edges and present a request in the
    // first cycle after the release: kind 0 reads ID, kind 1 writes PAIRING. The old responses must not
    // show at aclk edge G or later, so the first response after the reset answers the new request.
    task bus_reset_pending;
        input integer length;
        input integer kind;
        integer g;
        integer f;
        integer answer;
        integer last;
        reg pending;
        reg low_with_reset;
        reg accepted;
        reg answered;
        begin
            $sformat(case_name, "bus reset of %0d aclk edges, responses pending, %0s", length,
                     kind ? "write of 0x008" : "read of 0x000");
            after_edge(next_edge);
            awvalid = 1'b1;
            awaddr = 16'h0020;
            wvalid = 1'b1;
            wdata = 32'd0;
            wstrb = 4'hF;
            arvalid = 1'b1;
            araddr = 16'h0000;
            wait_requests(next_edge + 40);
            repeat (20) begin
                if (!(bvalid && rvalid)) begin
                    after_edge(next_edge);
                end
            end
            pending = bvalid && rvalid && rdata == 32'h50494D43;

            g = next_edge + 4;
            g = g + g % 2;
            f = g + 2 * length;
            after_edge(g - 1);
            aresetn = 1'b0;
            #0.1 low_with_reset = !bvalid && !rvalid;
            after_edge(f - 2);
            #0.2 aresetn = 1'b1;

            // Present the new request from the first edge after the release, with its ready high
            after_edge(f);
            if (kind == 0) begin
                arvalid = 1'b1;
                araddr = 16'h0000;
                rready = 1'b1;
            end else begin
                pairing_value = pairing_value + 8'h11;
                awvalid = 1'b1;
                awaddr = 16'h0008;
                wvalid = 1'b1;
                wdata = {24'd0, pairing_value};
                wstrb = 4'hF;
                bready = 1'b1;
            end
            wait_requests(f + 40);
            wait_responses(f, f + 80);
            wait_through(f + 8);

            if (kind == 0) begin
                answer = r_edge;
                accepted = (ar_edge == f + 6);
                answered = (r_edge > f + 6 && r_resp_taken == 2'd0 && r_data_taken == 32'h50494D43);
            end else begin
                answer = b_edge;
                accepted = (aw_edge == f + 6 && w_edge == f + 6);
                answered = (b_edge > f + 6 && b_resp_taken == 2'd0 && cfg_pair_offset == pairing_value);
            end

            // Test the valids up to the new answer, or to the end of the wait when none came
            last = (answer > f + 6) ? answer - 2 : f + 80;
            check_case(pending && low_with_reset, "responses pending before the reset, valids low with aresetn");
            check_case(trace_low(g, last, VALID_BITS), "response valids low from aclk edge G until the new answer");
            check_case(accepted, "request after a bus reset accepted at aclk edge F + 3");
            check_case(answered, "request after a bus reset answered");
            if (!pending) begin
                $display("     responses not pending before the reset");
            end
            if (!trace_low(g, last, VALID_BITS)) begin
                show_valids(g - 2, last, g);
            end
            if (kind == 1) begin
                expect_read(16'h0008, {24'd0, pairing_value}, 2'd0, "write after a bus reset with responses pending");
            end
        end
    endtask

    // Reset the core for length clk edges from C and present a request at the first aclk edge after C + 3.
    // Phase 0 puts C at an aclk edge, phase 1 between two.
    task core_reset_request;
        input integer phase;
        input integer length;
        input integer write;
        integer c;
        integer e;
        integer fall;
        integer rise;
        reg accepted;
        reg carried_out;
        begin
            $sformat(case_name, "core reset of %0d clk edges, C %0s, %0s", length,
                     phase ? "between aclk edges" : "at an aclk edge", write ? "write of 0x008" : "read of 0x004");
            axi_write(16'h0004, 32'h00000A07, 4'hF, 2);
            c = next_edge + 4;
            c = c + c % 2 + phase;
            e = c + length;
            fall = c + 2 + (c + 2) % 2;
            rise = e + 2 + (e + 2) % 2;
            fork
                begin
                    after_edge(c - 1);
                    #0.2 rst_n = 1'b0;
                    after_edge(e - 1);
                    #0.2 rst_n = 1'b1;
                end
                begin
                    after_edge(fall);
                    if (write) begin
                        awvalid = 1'b1;
                        awaddr = 16'h0008;
                        wvalid = 1'b1;
                        wdata = 32'h30 + length;
                        wstrb = 4'hF;
                        bready = 1'b1;
                    end else begin
                        arvalid = 1'b1;
                        araddr = 16'h0004;
                        rready = 1'b1;
                    end
                    wait_requests(rise + 40);
                    wait_responses(fall, rise + 100);
                end
            join
            wait_through(rise + 4);

            check_case(trace_low(c + 4, e + 3, READY_BITS), "readies low at every aclk edge A, C + 3 < A <= E + 3");
            check_case(trace_high(fall, fall, READY_BITS) && trace_low(fall + 2, rise, READY_BITS) &&
                       trace_high(rise + 2, rise + 2, READY_BITS),
                       "readies fall at first aclk edge >= C + 2, rise at >= E + 2");
            if (write) begin
                accepted = (aw_edge == rise + 2 && w_edge == rise + 2);
                carried_out = (b_edge > rise + 2 && b_resp_taken == 2'd0 && cfg_pair_offset == 8'h30 + length);
            end else begin
                accepted = (ar_edge == rise + 2);
                carried_out = (r_edge > rise + 2 && r_resp_taken == 2'd0 && r_data_taken == 32'h00000801);
            end
            check_case(accepted, "request held over a core reset accepted at first ready edge");
            check_case(carried_out, "request held over a core reset carried out");
            if (!accepted || !carried_out) begin
                $display("     handshake at clk edge C + %0d, first ready edge C + %0d, response %0d",
                         (write ? aw_edge : ar_edge) - c, rise + 2 - c, write ? b_resp_taken : r_resp_taken);
            end
            if (!trace_low(c + 4, e + 3, READY_BITS) || !trace_high(fall, fall, READY_BITS) ||
                !trace_low(fall + 2, rise, READY_BITS) || !trace_high(rise + 2, rise + 2, READY_BITS)) begin
                show_readies(c - 2, rise + 4, c, 1, "C");
            end
        end
    endtask

    // Pulse the events of mask in clk cycle cycle, from edge cycle to edge cycle + 1
    task automatic event_in_cycle;
        input [7:0] mask;
        input integer cycle;
        begin
            after_edge(cycle);
            events = events | mask;
            after_edge(cycle + 1);
            events = events & ~mask;
        end
    endtask

    // Copy one event at aclk edge A1, raise a second in cycle A1 + delay and complete a clear of the
    // bit at A1, so that the clear acts at the next aclk edge
    task event_after_copy;
        input integer bit_index;
        input integer delay;
        integer a1;
        integer first_cycle;
        integer second_cycle;
        integer a2;
        reg [7:0] mask;
        reg clear_at_a1;
        reg irq_right;
        begin
            mask = 8'd1 << bit_index;
            $sformat(case_name, "event bit %0d, second event in cycle A1 + %0d", bit_index, delay);
            axi_write(16'h0020, {24'd0, mask}, 4'hF, 2);
            axi_write(16'h001C, 32'hFF, 4'hF, 2);
            a1 = next_edge + 6;
            a1 = a1 + a1 % 2;
            first_cycle = a1 - 2 - (bit_index + delay) % 2;
            second_cycle = a1 + delay;
            a2 = second_cycle + 2 + second_cycle % 2;
            fork
                begin
                    event_in_cycle(mask, first_cycle);
                    event_in_cycle(mask, second_cycle);
                end
                begin
                    after_edge(a1 - 2);
                    awvalid = 1'b1;
                    awaddr = 16'h001C;
                    wvalid = 1'b1;
                    wdata = {24'd0, mask};
                    wstrb = 4'hF;
                    bready = 1'b1;
                    wait_requests(a1 + 20);
                    wait_responses(a1, a1 + 40);
                end
            join
            wait_through(a2 + 4);
            clear_at_a1 = (aw_edge == a1 && w_edge == a1);

            // Expect irq kept, or cleared by the write and set again at the copy edge A2
            if (delay == 0) begin
                irq_right = trace_high(a1 + 2, a2 + 4, IRQ_BIT);
            end else begin
                irq_right = trace_high(a1 + 2, a1 + 2, IRQ_BIT) && trace_low(a1 + 4, a2, IRQ_BIT) &&
                            trace_high(a2 + 2, a2 + 4, IRQ_BIT);
            end
            axi_read(16'h001C);
            if (delay == 0) begin
                check_case(clear_at_a1 && irq_right && last_rdata == mask, "event in the cycle after a copy kept against a clear");
            end else begin
                check_case(clear_at_a1 && irq_right && last_rdata == mask, "later event sets the bit again at its copy edge");
            end
            if (!clear_at_a1 || !irq_right || last_rdata != mask) begin
                $display("     clear completed at A1 %0d, IRQ_STATUS 0x%02h, irq from A1: %0d %0d %0d %0d %0d", clear_at_a1,
                         last_rdata, trace[a1 + 2][5], trace[a1 + 4][5], trace[a1 + 6][5], trace[a1 + 8][5], trace[a1 + 10][5]);
            end
            axi_write(16'h001C, {24'd0, mask}, 4'hF, 2);
            axi_write(16'h0020, 32'd0, 4'hF, 2);
        end
    endtask

    // Raise two events before the edge A1 that copies them both, then clear the bit once
    task events_merged;
        input integer bit_index;
        integer a1;
        integer cleared;
        reg [7:0] mask;
        reg set_once;
        begin
            mask = 8'd1 << bit_index;
            $sformat(case_name, "event bit %0d, events in cycles A1 - 3 and A1 - 2", bit_index);
            axi_write(16'h0020, {24'd0, mask}, 4'hF, 2);
            axi_write(16'h001C, 32'hFF, 4'hF, 2);
            a1 = next_edge + 6;
            a1 = a1 + a1 % 2;
            event_in_cycle(mask, a1 - 3);
            event_in_cycle(mask, a1 - 2);
            after_edge(a1 + 6);
            set_once = trace_low(a1, a1, IRQ_BIT) && trace_high(a1 + 2, a1 + 6, IRQ_BIT);
            axi_write(16'h001C, {24'd0, mask}, 4'hF, 2);
            cleared = next_edge;
            after_edge(cleared + 20);
            axi_read(16'h001C);
            check_case(set_once && last_rdata == 32'd0 && trace_low(cleared, cleared + 20, IRQ_BIT),
                       "events before one copy edge merge, one clear clears them");
            event_in_cycle(mask, next_edge + 1);
            after_edge(next_edge + 6);
            axi_read(16'h001C);
            check_case(last_rdata == mask && irq, "new event after the clear sets the bit again");
            axi_write(16'h001C, {24'd0, mask}, 4'hF, 2);
            axi_write(16'h0020, 32'd0, 4'hF, 2);
        end
    endtask

    integer k;
    integer ready_edges;
    integer pulses_before;
    integer low_readies;
    reg [7:0] offset_at_c1;
    reg [7:0] offset_at_c2;

    initial begin
        $display("front_regs_tb: reset");
        #20;
        rst_n = 1'b1;
        aresetn = 1'b1;
        repeat (6) @(posedge aclk);

        $display("front_regs_tb: reset values");
        expect_read(16'h0000, 32'h50494D43, 2'd0, "ID");
        check(response_edges == 1, "local read latency 1");
        expect_read(16'h0004, 32'h00000801, 2'd0, "CONTROL reset");
        check(response_edges == 3, "core read latency 3");
        expect_read(16'h000C, 32'd256, 2'd0, "WINDOW reset");
        expect_read(16'h0010, 32'd10, 2'd0, "DELTA reset");
        expect_read(16'h0018, 32'h00001A5A, 2'd0, "STATUS");
        expect_read(16'h0024, 32'h00001234, 2'd0, "TX_DROPS");
        expect_read(16'h0030, 32'h00004567, 2'd0, "UPDATES");
        expect_read(16'h0034, 32'h001ABCDE, 2'd0, "BEST_DESC");
        expect_read(16'h0038, 32'h89ABCDEF, 2'd0, "BEST_SCORE");
        expect_read(16'h003C, 32'hC0DE0001, 2'd0, "CORE_STATUS");
        expect_read(16'h0014, 32'd0, 2'd0, "COMMAND reads 0");
        expect_read(16'h0040, 32'h7C004321, 2'd0, "BEST_ENERGY");
        check(response_edges == 3, "BEST_ENERGY read latency 3");
        expect_read(16'h0044, 32'd0, 2'd2, "unmapped register SLVERR");
        expect_read(16'h007C, 32'd0, 2'd2, "last word of the register page SLVERR");
        expect_read(16'h5000, 32'd0, 2'd2, "unmapped region SLVERR");

        $display("front_regs_tb: writes in three orders");
        axi_write(16'h0004, 32'h00000A07, 4'hF, 0);
        check(last_resp == 2'd0 && response_edges == 3, "CONTROL write AW first");
        check(cfg_cancel_en && cfg_update_en && cfg_select_en && cfg_lambda_m == 4'd10, "CONTROL fields");
        expect_read(16'h0004, 32'h00000A07, 2'd0, "CONTROL read back");
        axi_write(16'h0008, 32'h000000C5, 4'hF, 1);
        check(last_resp == 2'd0 && cfg_pair_offset == 8'hC5, "PAIRING write W first");
        axi_write(16'h000C, 32'h00001234, 4'hF, 2);
        check(last_resp == 2'd0 && cfg_window == 16'h1234, "WINDOW write together");
        axi_write(16'h000C, 32'h00000000, 4'hF, 2);
        expect_read(16'h000C, 32'd1, 2'd0, "WINDOW zero stored as one");
        axi_write(16'h0010, 32'hFFFFFFE0, 4'hF, 0);
        check(cfg_delta_exp == 6'h20, "DELTA write");

        $display("front_regs_tb: clamps and byte strobes");
        axi_write(16'h0004, 32'h00000300, 4'h2, 2);
        check(cfg_lambda_m == 4'd6 && cfg_select_en, "lambda clamps up, byte 0 kept");
        axi_write(16'h0004, 32'h00000F00, 4'hF, 2);
        check(cfg_lambda_m == 4'd12 && !cfg_select_en, "lambda clamps down");
        axi_write(16'h0004, 32'h00000005, 4'h0, 2);
        check(last_resp == 2'd0 && cfg_lambda_m == 4'd12 && !cfg_cancel_en, "strobes 0000 change nothing");
        axi_write(16'h000C, 32'h0000AB00, 4'h2, 2);
        check(cfg_window == 16'hAB01, "WINDOW high byte only");
        axi_write(16'h0000, 32'h12345678, 4'hF, 2);
        check(last_resp == 2'd0 && response_edges == 1, "ID write ignored OKAY");
        axi_write(16'h0FF0, 32'h0, 4'hF, 2);
        check(last_resp == 2'd2, "unmapped write SLVERR");
        axi_write(16'h0040, 32'h0, 4'hF, 2);
        check(last_resp == 2'd0 && response_edges == 3, "BEST_ENERGY write ignored OKAY");
        expect_read(16'h0040, 32'h7C004321, 2'd0, "BEST_ENERGY after a write");
        axi_write(16'h0044, 32'h0, 4'hF, 2);
        check(last_resp == 2'd2, "write after BEST_ENERGY SLVERR");

        $display("front_regs_tb: windows");
        axi_write(16'h1008, 32'h001FFFFF, 4'hF, 2);
        check(last_resp == 2'd0 && last_we && last_sel == 2'd0 && last_addr == 10'd2 && last_wdata == 32'h001FFFFF, "dictionary write");
        expect_read(16'h10FC, {20'hABC00, 2'd0, 10'd63}, 2'd0, "dictionary read");
        expect_read(16'h2004, {20'hABC00, 2'd1, 10'd1}, 2'd0, "weights read");
        expect_read(16'h2828, {20'hABC00, 2'd1, 10'h20A}, 2'd0, "exponent read");
        expect_read(16'h347C, {20'hABC00, 2'd2, 10'd287}, 2'd0, "covariance read");
        expect_read(16'h405C, {20'hABC00, 2'd3, 10'd23}, 2'd0, "term table read");
        k = window_requests;
        expect_read(16'h1100, 32'd0, 2'd2, "dictionary out of range");
        expect_read(16'h2300, 32'd0, 2'd2, "weights out of range");
        expect_read(16'h2830, 32'd0, 2'd2, "exponents out of range");
        expect_read(16'h3480, 32'd0, 2'd2, "covariance out of range");
        expect_read(16'h4060, 32'd0, 2'd2, "term table out of range");
        axi_write(16'h1000, 32'h1, 4'h7, 2);
        check(last_resp == 2'd2, "partial window write SLVERR");
        axi_write(16'h3000, 32'h1, 4'hF, 2);
        check(last_resp == 2'd0, "covariance write ignored");
        axi_write(16'h282C, 32'h1, 4'hF, 2);
        check(last_resp == 2'd0, "bank exponent write ignored");
        check(window_requests == k, "no window request for refused or ignored accesses");
        responder_delay = 40;
        axi_read(16'h1004);
        check(last_resp == 2'd0 && response_edges > 20, "slow window read waits");
        responder_delay = 2;

        $display("front_regs_tb: commands");
        pulses_before = cmd_pulses;
        axi_write(16'h0014, 32'h00000031, 4'hF, 2);
        check(last_resp == 2'd0, "load command accepted");
        repeat (4) @(posedge clk);
        check(cmd_pulses == pulses_before + 1 && cmd_op == 2'd1 && cmd_slot == 4'd3, "one cmd_valid pulse");
        expect_read(16'h0018, 32'h00003A5A, 2'd0, "STATUS shows pending");
        axi_write(16'h0014, 32'h00000052, 4'hF, 2);
        check(last_resp == 2'd2, "second command refused while pending");
        pulse_event(8'h20, 1);
        repeat (4) @(posedge aclk);
        expect_read(16'h0018, 32'h00001A5A, 2'd0, "pending cleared by outcome");
        axi_write(16'h0014, 32'h000000C2, 4'hF, 2);
        check(last_resp == 2'd2, "slot 12 refused");
        axi_write(16'h0014, 32'h00000003, 4'hF, 2);
        check(last_resp == 2'd0 && cmd_pulses == pulses_before + 1, "op 3 does nothing");
        axi_write(16'h0014, 32'h00000052, 4'hE, 2);
        check(last_resp == 2'd0 && cmd_pulses == pulses_before + 1, "command needs byte 0");
        axi_write(16'h0014, 32'h00000052, 4'h1, 2);
        repeat (4) @(posedge clk);
        check(cmd_pulses == pulses_before + 2 && cmd_op == 2'd2 && cmd_slot == 4'd5, "free command");
        pulse_event(8'h40, 0);

        $display("front_regs_tb: interrupt");
        axi_write(16'h001C, 32'hFF, 4'hF, 2);
        expect_read(16'h001C, 32'd0, 2'd0, "status cleared");
        axi_write(16'h0020, 32'h01, 4'hF, 2);
        check(!irq, "irq low");
        pulse_event(8'h01, 0);
        repeat (3) @(posedge aclk);
        check(irq, "irq raised by event on aclk phase");
        expect_read(16'h001C, 32'h01, 2'd0, "status bit 0");
        axi_write(16'h001C, 32'h01, 4'hF, 2);
        check(!irq, "irq cleared by W1C");
        pulse_event(8'h01, 1);
        repeat (3) @(posedge aclk);
        check(irq, "irq raised by event between aclk edges");
        axi_write(16'h001C, 32'h01, 4'hF, 2);
        pulse_event(8'h02, 0);
        repeat (3) @(posedge aclk);
        check(!irq, "masked event leaves irq low");
        expect_read(16'h001C, 32'h02, 2'd0, "masked event still recorded");
        axi_write(16'h0020, 32'h03, 4'hF, 2);
        check(irq, "enabling a set bit raises irq");
        axi_write(16'h001C, 32'h02, 4'hF, 2);
        check(!irq, "cleared");

        // Events in consecutive cycles, cleared in between, are not lost
        for (k = 0; k < 4; k = k + 1) begin
            pulse_event(8'h80, k);
            repeat (3) @(posedge aclk);
            axi_read(16'h001C);
            check(last_rdata == 32'h80, "event at each phase recorded");
            axi_write(16'h001C, 32'h80, 4'hF, 2);
        end
        axi_read(16'h001C);
        check(last_rdata == 32'h0, "all cleared");

        $display("front_regs_tb: event in the cycle after a copy, transmit and receive drops");
        wait_through(next_edge + next_edge % 2);
        check(aclk, "aclk edges are the even clk edges");
        event_after_copy(0, 0);
        event_after_copy(1, 0);

        $display("front_regs_tb: event after a copy, every bit, zero to five cycles later");
        for (k = 0; k < 48; k = k + 1) begin
            event_after_copy(k / 6, k % 6);
        end

        $display("front_regs_tb: events merged before a copy");
        for (k = 0; k < 8; k = k + 1) begin
            events_merged(k);
        end

        $display("front_regs_tb: core reset alone, in the middle of a window read");
        axi_write(16'h0020, 32'h01, 4'hF, 2);
        pulse_event(8'h01, 0);
        axi_write(16'h0008, 32'h00000077, 4'hF, 2);
        responder_delay = 60;
        fork
            axi_read(16'h2000);
            begin
                repeat (20) @(posedge clk);
                #0.3 rst_n = 1'b0;
                repeat (3) @(posedge clk);
                #0.1 offset_at_c1 = cfg_pair_offset;
                @(posedge clk);
                #0.1 offset_at_c2 = cfg_pair_offset;
                repeat (6) @(posedge clk);
                low_readies = (!awready && !wready && !arready);
                #0.3 rst_n = 1'b1;
            end
        join
        check(offset_at_c1 == 8'h77 && offset_at_c2 == 8'h00, "core takes its reset values at clk edge C + 3");
        check(last_resp == 2'd2 && last_rdata == 32'd0, "window read cut by core reset gives SLVERR");
        check(low_readies, "readies low in core reset");
        responder_delay = 2;
        check(irq, "irq kept through core reset");
        expect_read(16'h0008, 32'd0, 2'd0, "PAIRING back to reset value");
        expect_read(16'h0020, 32'h01, 2'd0, "IRQ_ENABLE kept");
        axi_write(16'h001C, 32'h01, 4'hF, 2);

        $display("front_regs_tb: access in the first cycle after a core reset");
        @(negedge clk);
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #0.3 rst_n = 1'b1;
        ready_edges = 0;
        @(negedge clk);
        while (!awready) begin
            @(posedge clk);
            ready_edges = ready_edges + 1;
            @(negedge clk);
        end
        check((ready_edges - 1 == 2 || ready_edges - 1 == 3) && aclk, "readies rise after the first aclk edge at or after E + 2");
        $display("     readies high after clk edge E + %0d", ready_edges - 1);
        axi_write(16'h0008, 32'h00000033, 4'hF, 2);
        check(last_resp == 2'd0 && cfg_pair_offset == 8'h33, "first write after core reset");

        $display("front_regs_tb: bus reset alone");
        axi_write(16'h0020, 32'h01, 4'hF, 2);
        pulse_event(8'h01, 0);
        repeat (3) @(posedge aclk);
        check(irq, "irq before bus reset");
        @(negedge aclk);
        aresetn = 1'b0;
        @(posedge aclk);
        @(posedge aclk);
        #0.1 check(irq && !awready && !wready && !arready, "irq kept up to aclk edge G + 2, readies low from G + 2");
        @(posedge aclk);
        #0.1 check(!irq && !awready && !wready && !arready, "bus reset clears irq and readies at aclk edge G + 2");
        pulse_event(8'h04, 1);
        @(posedge aclk);
        #0.3 aresetn = 1'b1;
        ready_edges = 0;
        @(negedge aclk);
        while (!awready) begin
            @(posedge aclk);
            ready_edges = ready_edges + 1;
            @(negedge aclk);
        end
        check(ready_edges - 1 == 2, "readies rise after aclk edge F + 2");
        check(cfg_pair_offset == 8'h33, "configuration kept through bus reset");
        expect_read(16'h0008, 32'h33, 2'd0, "first read after bus reset");
        expect_read(16'h001C, 32'h0, 2'd0, "status cleared, event in bus reset not recorded");
        expect_read(16'h0020, 32'h0, 2'd0, "enable cleared");

        $display("front_regs_tb: bus reset during a window write");
        responder_delay = 30;
        fork
            begin
                @(negedge aclk);
                awvalid = 1'b1;
                awaddr = 16'h1010;
                wvalid = 1'b1;
                wdata = 32'h5A5A5;
                wstrb = 4'hF;
                @(posedge aclk);
                while (!(awready && wready)) @(posedge aclk);
                #0.1 awvalid = 1'b0;
                wvalid = 1'b0;
            end
            begin
                repeat (8) @(posedge aclk);
                #0.3 aresetn = 1'b0;
                repeat (2) @(posedge aclk);
                #0.3 aresetn = 1'b1;
            end
        join
        responder_delay = 2;
        axi_write(16'h0008, 32'h00000044, 4'hF, 2);
        check(last_resp == 2'd0 && cfg_pair_offset == 8'h44, "write after bus reset waits for the old access");
        check(last_we && last_addr == 10'd4 && last_wdata == 32'h5A5A5, "old window write completed in the core");

        $display("front_regs_tb: bus resets of 2, 3 and 5 aclk edges, request in the first cycle after the release");
        pairing_value = 8'h5A;
        for (k = 0; k < 12; k = k + 1) begin
            bus_reset_request((k / 4 == 0) ? 2 : ((k / 4 == 1) ? 3 : 5), k % 4);
        end

        $display("front_regs_tb: bus resets of 2, 3 and 5 aclk edges with a write and a read response pending");
        for (k = 0; k < 6; k = k + 1) begin
            bus_reset_pending((k / 2 == 0) ? 2 : ((k / 2 == 1) ? 3 : 5), k % 2);
        end

        $display("front_regs_tb: core reset with a request at the first aclk edge after C + 3");
        for (k = 0; k < 12; k = k + 1) begin
            core_reset_request(k % 2, (k / 4 == 0) ? 1 : ((k / 4 == 1) ? 2 : 5), (k / 2) % 2);
        end

        repeat (10) @(posedge aclk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
