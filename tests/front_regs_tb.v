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
    wire bus_rst_early_n;

    pimc_reset_sync u_core_reset (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n),
                                  .rst_early_n(core_rst_early_n));
    pimc_reset_sync u_bus_reset (.clk(aclk), .rst_in_n(aresetn), .scan_mode(1'b0), .rst_out_n(bus_rst_n),
                                 .rst_early_n(bus_rst_early_n));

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
        .bus_rst_early_n  (bus_rst_early_n),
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
                repeat (2) @(posedge clk);
                #0.1 offset_at_c1 = cfg_pair_offset;
                @(posedge clk);
                #0.1 offset_at_c2 = cfg_pair_offset;
                repeat (7) @(posedge clk);
                low_readies = (!awready && !wready && !arready);
                #0.3 rst_n = 1'b1;
            end
        join
        check(offset_at_c1 == 8'h77 && offset_at_c2 == 8'h00, "core takes its reset values at clk edge C + 2");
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
        check((ready_edges - 1 == 3 || ready_edges - 1 == 4) && aclk, "readies rise after the first aclk edge at or after E + 3");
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
        repeat (2) @(posedge aclk);
        #0.1 check(irq && awready && wready && arready, "bus interface runs up to aclk edge G + 1");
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
