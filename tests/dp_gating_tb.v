// Datapath clock gate reset test

`timescale 1ns/1ps

module dp_gating_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    // Slot table
    reg         cmd_valid = 1'b0;
    reg  [1:0]  cmd_op = 2'd0;
    reg  [3:0]  cmd_slot = 4'd0;
    reg         best_valid = 1'b0;
    reg  [20:0] best_desc = 21'd0;
    reg         boundary_now = 1'b0;
    wire [11:0] slot_used;
    wire [251:0] slot_desc;
    wire        ev_cmd_done;

    pimc_dp_slots u_slots (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .cmd_valid      (cmd_valid),
        .cmd_op         (cmd_op),
        .cmd_slot       (cmd_slot),
        .best_valid     (best_valid),
        .best_desc      (best_desc),
        .boundary_now   (boundary_now),
        .slot_used      (slot_used),
        .slot_desc      (slot_desc),
        .sweep_restart  (),
        .ev_cmd_done    (ev_cmd_done),
        .ev_cmd_refused (),
        .load_go        (),
        .load_slot      (),
        .load_first     (),
        .pending        ()
    );

    // Updater, idle, with only its exponent window driven
    reg         win_req = 1'b0;
    reg         win_we = 1'b0;
    reg  [4:0]  win_addr = 5'd0;
    reg  [5:0]  win_wdata = 6'd0;
    wire        win_ack;
    wire [31:0] win_rdata;
    wire        bank;
    wire [23:0] bank_exponents;

    pimc_rls u_rls (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .cfg_update_en    (1'b0),
        .cfg_lambda_m     (4'd8),
        .cfg_delta_exp    (6'd10),
        .boundary_now     (1'b0),
        .vector_ready     (1'b0),
        .paired           (1'b0),
        .boundary         (1'b0),
        .mask             (12'd0),
        .snap_terms       (384'd0),
        .slot_used        (12'd0),
        .resid_valid      (1'b0),
        .resid            (128'd0),
        .load_go          (1'b0),
        .load_slot        (4'd0),
        .load_first       (1'b0),
        .bank             (bank),
        .bank_exponents   (bank_exponents),
        .busy             (),
        .running          (),
        .ev_update_done   (),
        .update_count     (),
        .ev_saturated     (),
        .launch_ok        (1'b1),
        .rls_valid        (),
        .rls_first        (),
        .rls_last         (),
        .rls_conj         (),
        .rls_operands     (),
        .rls_tag          (),
        .rls_a_from_cov   (),
        .rls_macro        (),
        .rls_keep         (),
        .res_valid        (2'd0),
        .res_value        (176'd0),
        .res_tag          (22'd0),
        .cov_data         (160'd0),
        .store_in_valid   (),
        .store_in_kind    (),
        .store_in_index_a (),
        .store_in_index_b (),
        .store_in_prod    (),
        .store_in_old     (),
        .store_in_held    (),
        .shift_k          (),
        .shift_u          (),
        .shift_old_p      (),
        .shift_prod_p     (),
        .shift_old_w      (),
        .shift_prod_w     (),
        .delta_bit        (),
        .lambda_extra     (),
        .store_valid      (2'd0),
        .store_kind       (6'd0),
        .store_index_a    (8'd0),
        .store_index_b    (8'd0),
        .store_i          (40'd0),
        .store_q          (40'd0),
        .store_saturated  (2'd0),
        .update_used      (),
        .launch_macros    (),
        .room             (4'hF),
        .drained          (1'b1),
        .cov_read         (),
        .cov_raddr        (),
        .seed_start       (),
        .seed_slot        (),
        .seed_delta       (),
        .seed_busy        (1'b0),
        .pass_start       (),
        .pass_busy        (1'b0),
        .word_ready       (1'b0),
        .word_index       (4'd0),
        .word_launched    (),
        .hold             (512'd0),
        .zero_start       (),
        .zero_slot        (),
        .zero_busy        (1'b0),
        .bus_wrote        (1'b0),
        .bus_wrote_bank   (1'b0),
        .bus_wrote_chain  (2'd0),
        .bus_wrote_length (5'd0),
        .win_req          (win_req),
        .win_we           (win_we),
        .win_addr         (win_addr),
        .win_wdata        (win_wdata),
        .win_ack          (win_ack),
        .win_rdata        (win_rdata)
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

    // Command to the slot table, carried out at the next boundary
    task command;
        input [1:0] op;
        input [3:0] slot;
        integer     wait_cycles;
        begin
            @(negedge clk);
            cmd_valid = 1'b1;
            cmd_op = op;
            cmd_slot = slot;
            @(negedge clk);
            cmd_valid = 1'b0;
            boundary_now = 1'b1;
            @(negedge clk);
            boundary_now = 1'b0;
            wait_cycles = 0;
            while (!ev_cmd_done && wait_cycles < 4) begin
                wait_cycles = wait_cycles + 1;
                @(negedge clk);
            end
            check(ev_cmd_done, "command carried out");
            @(negedge clk);
        end
    endtask

    // Access of the exponent window, then a cycle with the request low
    reg [31:0] read_data;
    integer    ack_wait;

    task exponent_access;
        input       we;
        input [3:0] index;
        input [5:0] value;
        begin
            @(negedge clk);
            win_req = 1'b1;
            win_we = we;
            win_addr = {1'b1, index};
            win_wdata = value;
            ack_wait = 0;
            @(negedge clk);
            while (!win_ack && ack_wait < 4) begin
                ack_wait = ack_wait + 1;
                @(negedge clk);
            end
            check(win_ack, "exponent access answered");
            read_data = win_rdata;
            win_req = 1'b0;
            win_we = 1'b0;
            @(negedge clk);
        end
    endtask

    localparam [20:0] DESCRIPTOR = 21'h0A5C3B;
    localparam [23:0] RESET_EXPONENTS = {4{6'h20}};

    integer slot;
    reg     table_clear;

    initial begin
        $display("dp_gating_tb: reset");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check(slot_desc == 252'd0 && slot_used == 12'd0, "slot table clear after the first reset");
        check(bank_exponents == RESET_EXPONENTS && !bank, "weight exponents at -32 after the first reset");

        $display("dp_gating_tb: load of slots 3 and 11");
        best_valid = 1'b1;
        best_desc = DESCRIPTOR;
        command(2'd1, 4'd3);
        best_desc = ~DESCRIPTOR;
        command(2'd1, 4'd11);
        best_valid = 1'b0;
        check(slot_used == 12'h808, "slots 3 and 11 used");
        check(slot_desc[21*3+:21] == DESCRIPTOR, "descriptor of slot 3");
        check(slot_desc[21*11+:21] == ~DESCRIPTOR, "descriptor of slot 11");

        $display("dp_gating_tb: exponent writes");
        exponent_access(1'b1, 4'd0, 6'd5);
        exponent_access(1'b1, 4'd3, 6'h3D);
        exponent_access(1'b1, 4'd6, 6'd19);
        exponent_access(1'b1, 4'd8, 6'd7);
        exponent_access(1'b1, 4'd9, 6'h3E);
        exponent_access(1'b1, 4'd10, 6'd4);
        check(bank_exponents == {6'h3D, 6'h20, 6'h20, 6'd5}, "bank 0 exponents written");
        exponent_access(1'b0, 4'd6, 6'd0);
        check(read_data == 32'd19, "bank 1 exponent written");
        exponent_access(1'b0, 4'd8, 6'd0);
        check(read_data == 32'd7, "E_P written");
        exponent_access(1'b0, 4'd9, 6'd0);
        check(read_data == 32'hFFFFFFFE, "E_k written");
        exponent_access(1'b0, 4'd10, 6'd0);
        check(read_data == 32'd4, "E_u written");

        // Hold the reset with every load condition low, so the gated banks see
        // clock edges only through the reset term of their enables.
        $display("dp_gating_tb: core reset with no load pending");
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        table_clear = 1'b1;
        for (slot = 0; slot < 12; slot = slot + 1) begin
            if (slot_desc[21*slot+:21] != 21'd0) begin
                table_clear = 1'b0;
                $display("     slot %0d descriptor %h in reset", slot, slot_desc[21*slot+:21]);
            end
        end
        check(table_clear, "descriptors cleared by the reset");
        check(slot_used == 12'd0, "slots freed by the reset");
        check(bank_exponents == RESET_EXPONENTS, "weight exponents back at -32 in reset");
        if (bank_exponents != RESET_EXPONENTS) begin
            $display("     bank 0 exponents %h in reset", bank_exponents);
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        $display("dp_gating_tb: exponents after the reset");
        exponent_access(1'b0, 4'd6, 6'd0);
        check(read_data == 32'hFFFFFFE0, "bank 1 exponent back at -32");
        exponent_access(1'b0, 4'd8, 6'd0);
        check(read_data == 32'd0, "E_P back at 0");
        exponent_access(1'b0, 4'd9, 6'd0);
        check(read_data == 32'd0, "E_k back at 0");
        exponent_access(1'b0, 4'd10, 6'd0);
        check(read_data == 32'd0, "E_u back at 0");
        check(slot_desc == 252'd0, "descriptors still clear after the reset");

        repeat (4) @(negedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
