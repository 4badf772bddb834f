// Slot table and commands

module pimc_dp_slots (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cmd_valid,
    input  wire [1:0]   cmd_op,
    input  wire [3:0]   cmd_slot,
    input  wire         best_valid,
    input  wire [20:0]  best_desc,
    input  wire         boundary_now,
    output reg  [11:0]  slot_used,
    output wire [251:0] slot_desc,
    output reg          sweep_restart,
    output reg          ev_cmd_done,
    output reg          ev_cmd_refused,
    output reg          load_go,
    output reg  [3:0]   load_slot,
    output reg          load_first,
    output reg          pending
);

    reg [1:0]  pending_op;
    reg [3:0]  pending_slot;
    reg [20:0] desc [0:11];

    // Checks of the pending command against the table
    reg [11:0] duplicate;
    integer    slot;

    always @(*) begin
        for (slot = 0; slot < 12; slot = slot + 1) begin
            duplicate[slot] = slot_used[slot] && desc[slot] == best_desc;
        end
    end

    wire [7:0] best_age = {1'b0, best_desc[6:0]} + {4'd0, (best_desc[16:13] > best_desc[20:17]) ? best_desc[16:13] : best_desc[20:17]};

    // Widen the table to the index range. Entries 12 to 15 repeat 4 to 7,
    // the cheapest fill, so the netlist stays as laid out. slot_valid masks them.
    wire [15:0] used_wide = {slot_used[7:4], slot_used};
    wire       slot_valid = pending_slot < 4'd12;
    wire       slot_taken = slot_valid && used_wide[pending_slot];
    wire       load_ok = slot_valid && !slot_taken && best_valid && !(|duplicate) && best_age <= 8'd127;
    wire       free_ok = slot_taken;

    // Check the pending command in the boundary sample's first cycle, act at
    // the next edge, which is still before the sample's mask is formed
    reg        act;
    reg        accept_ok;
    reg [20:0] best_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            act <= 1'b0;
        end else begin
            act <= pending && boundary_now && !act;
        end
    end

    always @(posedge clk) begin
        accept_ok <= pending_op == 2'd1 ? load_ok : free_ok;
        best_taken <= best_desc;
    end

    wire       arrive_bad = cmd_valid && (pending || cmd_op == 2'd0 || cmd_op == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_used <= 12'd0;
            pending <= 1'b0;
            sweep_restart <= 1'b0;
            ev_cmd_done <= 1'b0;
            ev_cmd_refused <= 1'b0;
            load_go <= 1'b0;
        end else begin
            sweep_restart <= 1'b0;
            ev_cmd_done <= 1'b0;
            ev_cmd_refused <= arrive_bad;
            load_go <= 1'b0;

            // Carry out or refuse at the command point
            if (act) begin
                pending <= 1'b0;
                if (accept_ok) begin
                    ev_cmd_done <= 1'b1;
                    if (pending_op == 2'd1) begin
                        slot_used[pending_slot] <= 1'b1;
                        sweep_restart <= 1'b1;
                        load_go <= 1'b1;
                    end else begin
                        slot_used[pending_slot] <= 1'b0;
                    end
                end else begin
                    ev_cmd_refused <= 1'b1;
                end
            end

            // Take a new command
            if (cmd_valid && !arrive_bad) begin
                pending <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (cmd_valid && !arrive_bad) begin
            pending_op <= cmd_op;
            pending_slot <= cmd_slot;
        end
        if (act) begin
            load_slot <= pending_slot;
            load_first <= slot_used == 12'd0;
        end
    end

    // Descriptors, cleared by the core reset
    wire desc_clk;

    pimc_clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (!rst_n || (act && accept_ok && pending_op == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
    );

    always @(posedge desc_clk) begin
        for (slot = 0; slot < 12; slot = slot + 1) begin
            if (!rst_n) begin
                desc[slot] <= 21'd0;
            end else if (act && accept_ok && pending_op == 2'd1 && pending_slot == slot[3:0]) begin
                desc[slot] <= best_taken;
            end
        end
    end

    genvar index;
    generate
        for (index = 0; index < 12; index = index + 1) begin : g_desc
            assign slot_desc[21*index+20:21*index] = desc[index];
        end
    endgenerate

endmodule
