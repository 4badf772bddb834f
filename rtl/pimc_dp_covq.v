// Covariance memory ports and write queue

module pimc_dp_covq #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire [LANES-1:0]   store_valid,
    input  wire [LANES*3-1:0] store_kind,
    input  wire [LANES*4-1:0] store_index_a,
    input  wire [LANES*4-1:0] store_index_b,
    input  wire [LANES*20-1:0] store_i,
    input  wire [LANES*20-1:0] store_q,
    input  wire [11:0]        update_used,
    input  wire [3:0]         launch_macros,
    output wire [3:0]         room,
    output wire               drained,
    input  wire [3:0]         rls_read,
    input  wire [23:0]        rls_raddr,
    input  wire [3:0]         fold_we,
    input  wire [23:0]        fold_waddr,
    input  wire [159:0]       fold_wdata,
    input  wire               seed_start,
    input  wire [3:0]         seed_slot,
    input  wire [19:0]        seed_delta,
    output reg                seed_busy,
    input  wire               win_req,
    input  wire               win_we,
    input  wire [9:0]         win_addr,
    input  wire [11:0]        slot_used,
    output reg                win_ack,
    output reg  [31:0]        win_rdata,
    output reg  [3:0]         mem_we,
    output reg  [23:0]        mem_waddr,
    output reg  [255:0]       mem_wdata,
    output reg  [3:0]         mem_re,
    output reg  [23:0]        mem_raddr,
    input  wire [255:0]       mem_rdata
);

    localparam [2:0] KIND_P = 3'd4;
    localparam integer DEPTH = LANES == 3 ? 8 : 4;
    localparam integer FILL_BITS = LANES == 3 ? 4 : 3;

    // Queue entries: {write, Q, I, j, i}
    wire [48:0] queue_head [0:3];
    reg [FILL_BITS-1:0] fill [0:3];
    reg [3:0]  reserved [0:3];
    reg [3:0]  mirror;

    // Launches count one cycle late, so a launch still in the register holds
    // a place too
    reg [3:0] launched;

    always @(posedge clk) begin
        if (!rst_n) begin
            launched <= 4'd0;
        end else begin
            launched <= launch_macros;
        end
    end

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_room
            assign room[m] = reserved[m] + {3'd0, launched[m]} < DEPTH[3:0];
        end
    endgenerate

    assign drained = launched == 4'd0 && mem_we == 4'd0 && fill[0] == 0 && fill[1] == 0 && fill[2] == 0 && fill[3] == 0
                     && reserved[0] == 4'd0 && reserved[1] == 4'd0 && reserved[2] == 4'd0 && reserved[3] == 4'd0;

    wire [15:0] used_wide = {4'd0, update_used};
    wire [15:0] slot_wide = {4'd0, slot_used};

    // Results that arrive this cycle, at most one for each macro
    reg [3:0]  push;
    reg [48:0] push_entry [0:3];
    reg [3:0]  row;
    reg [3:0]  column;
    reg [1:0]  target;
    integer    lane;
    integer    index;

    always @(*) begin
        push = 4'd0;
        for (index = 0; index < 4; index = index + 1) begin
            push_entry[index] = 49'd0;
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            row = store_index_a[4*lane+:4];
            column = store_index_b[4*lane+:4];
            target = row[1:0] + column[1:0];
            if (store_valid[lane] && store_kind[3*lane+:3] == KIND_P) begin
                push[target] = 1'b1;
                push_entry[target] = {used_wide[row] && used_wide[column], store_q[20*lane+:20], store_i[20*lane+:20], column, row};
            end
        end
    end

    // Reseed of one row and column, six cycles
    reg [2:0] seed_step;
    reg [3:0] seed_row;
    reg [19:0] seed_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_busy <= 1'b0;
            seed_step <= 3'd0;
        end else if (seed_start) begin
            seed_busy <= 1'b1;
            seed_step <= 3'd0;
        end else if (seed_busy) begin
            seed_step <= seed_step + 3'd1;
            if (seed_step == 3'd5) begin
                seed_busy <= 1'b0;
            end
        end
    end

    wire seed_clk;

    pimc_clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (seed_start),
        .test_enable (scan_en),
        .gated_clk   (seed_clk)
    );

    always @(posedge seed_clk) begin
        seed_row <= seed_slot;
        seed_value <= seed_delta;
    end

    // Write ports: reseed, else the head of the queue, registered before the
    // macros
    reg [3:0]   write_we;
    reg [23:0]  write_addr;
    reg [255:0] write_data;
    reg [3:0]  pop;
    reg [48:0] head;
    reg [5:0]  seed_word;
    reg [5:0]  entry_word;
    reg [5:0]  mirror_word;
    reg [3:0]  seed_entry;

    always @(*) begin
        write_we = 4'd0;
        write_addr = 24'd0;
        write_data = 256'd0;
        pop = 4'd0;
        for (index = 0; index < 4; index = index + 1) begin
            head = queue_head[index];
            seed_word = 6'd0;
            entry_word = {head[3:0], 1'b0} + {1'b0, head[3:0]} + {4'd0, head[7:6]};
            mirror_word = {head[7:4], 1'b0} + {1'b0, head[7:4]} + {4'd0, head[3:2]};
            seed_entry = {2'd0, index[1:0] - seed_row[1:0]} + {seed_step[2:1], 2'd0};
            if (seed_busy) begin
                write_we[index] = 1'b1;
                if (!seed_step[0]) begin
                    seed_word = {seed_row, 1'b0} + {1'b0, seed_row} + {3'd0, seed_step[2:1]};
                end else begin
                    seed_word = {seed_entry, 1'b0} + {1'b0, seed_entry} + {4'd0, seed_row[3:2]};
                end
                write_addr[6*index+:6] = seed_word;
                write_data[64*index+:64] = seed_entry == seed_row ? {44'd0, seed_value} : 64'd0;
            end else if (fold_we[index]) begin
                write_we[index] = 1'b1;
                write_addr[6*index+:6] = fold_waddr[6*index+:6];
                write_data[64*index+:64] = {24'd0, fold_wdata[40*index+:40]};
            end else if (fill[index] != 0) begin
                if (!head[48]) begin
                    pop[index] = 1'b1;
                end else if (!mirror[index]) begin
                    write_we[index] = 1'b1;
                    write_addr[6*index+:6] = entry_word;
                    write_data[64*index+:64] = {24'd0, head[47:8]};
                    pop[index] = head[3:0] == head[7:4];
                end else begin
                    write_we[index] = 1'b1;
                    write_addr[6*index+:6] = mirror_word;
                    write_data[64*index+:64] = {24'd0, head[47:28] == 20'h80000 ? 20'h7FFFF : 20'd0 - head[47:28], head[27:8]};
                    pop[index] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mem_we <= 4'd0;
        end else begin
            mem_we <= write_we;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (index = 0; index < 4; index = index + 1) begin
                fill[index] <= 3'd0;
                reserved[index] <= 4'd0;
            end
            mirror <= 4'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                fill[index] <= fill[index] + {{(FILL_BITS-1){1'b0}}, push[index]} - {{(FILL_BITS-1){1'b0}}, pop[index]};
                reserved[index] <= reserved[index] + {3'd0, launched[index]} - {3'd0, pop[index]};
                if (pop[index]) begin
                    mirror[index] <= 1'b0;
                end else if (write_we[index] && !seed_busy && !fold_we[index]) begin
                    mirror[index] <= 1'b1;
                end
            end
        end
    end

    // Queue and write registers of each macro
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            reg [48:0] queue [0:DEPTH-1];
            wire       queue_clk;
            wire       write_clk;
            integer    entry;

            pimc_clock_gate u_queue_gate (
                .clk         (clk),
                .enable      (push[m] || fill[m] != 0),
                .test_enable (scan_en),
                .gated_clk   (queue_clk)
            );

            always @(posedge queue_clk) begin
                for (entry = 0; entry < DEPTH; entry = entry + 1) begin
                    if (pop[m]) begin
                        if (entry == DEPTH - 1) begin
                            queue[entry] <= push_entry[m];
                        end else if (push[m] && entry + 1 == {{(32-FILL_BITS){1'b0}}, fill[m]}) begin
                            queue[entry] <= push_entry[m];
                        end else begin
                            queue[entry] <= queue[entry + 1];
                        end
                    end else if (push[m] && entry == {{(32-FILL_BITS){1'b0}}, fill[m]}) begin
                        queue[entry] <= push_entry[m];
                    end
                end
            end

            assign queue_head[m] = queue[0];

            // The write registers are zero between writes, so their gate also
            // opens in the cycle after a write, to clear them, and in reset.
            pimc_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (!rst_n || write_we[m] || mem_we[m]),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            always @(posedge write_clk) begin
                mem_waddr[6*m+:6] <= write_addr[6*m+:6];
                mem_wdata[64*m+:64] <= write_data[64*m+:64];
            end
        end
    endgenerate

    // Bus reads of the covariance window
    localparam [1:0] BUS_IDLE = 2'd0;
    localparam [1:0] BUS_READ = 2'd1;
    localparam [1:0] BUS_DATA = 2'd2;
    localparam [1:0] BUS_DONE = 2'd3;

    reg [1:0] bus_state;
    reg       bus_served;
    reg [3:0] bus_row;
    reg [3:0] bus_column;
    reg       bus_quadrature;
    reg       bus_keep;
    reg [1:0] bus_macro;
    reg [5:0] bus_word;
    reg [39:0] bus_entry;

    wire [7:0] entry_number = win_addr[8:1];
    reg  [3:0] decoded_row;
    reg  [3:0] decoded_column;
    integer    row_start;

    // Split 12i + j into i and j
    always @(*) begin
        decoded_row = 4'd0;
        decoded_column = entry_number[3:0];
        for (row_start = 12; row_start < 144; row_start = row_start + 12) begin
            if (entry_number >= row_start[7:0]) begin
                decoded_row = decoded_row + 4'd1;
                decoded_column = entry_number[3:0] - row_start[3:0];
            end
        end
    end

    wire       bus_go = win_req && !bus_served && bus_state == BUS_IDLE;
    wire       bus_mapped = !win_we && !win_addr[9] && entry_number < 8'd144;
    wire       bus_slot = !rls_read[bus_macro] && !mem_we[bus_macro];
    integer    read_macro;

    always @(*) begin
        mem_re = rls_read;
        mem_raddr = rls_raddr;
        for (read_macro = 0; read_macro < 4; read_macro = read_macro + 1) begin
            if (bus_state == BUS_READ && bus_slot && bus_macro == read_macro[1:0]) begin
                mem_re[read_macro] = 1'b1;
                mem_raddr[6*read_macro+:6] = bus_word;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_state <= BUS_IDLE;
            bus_served <= 1'b0;
            win_ack <= 1'b0;
        end else begin
            win_ack <= 1'b0;
            if (!win_req) begin
                bus_served <= 1'b0;
            end
            case (bus_state)
                BUS_IDLE: begin
                    if (bus_go) begin
                        bus_served <= 1'b1;
                        if (bus_mapped) begin
                            bus_state <= BUS_READ;
                        end else begin
                            win_ack <= 1'b1;
                        end
                    end
                end
                BUS_READ: begin
                    if (bus_slot) begin
                        bus_state <= BUS_DATA;
                    end
                end
                BUS_DATA: begin
                    bus_state <= BUS_DONE;
                end
                default: begin
                    bus_state <= BUS_IDLE;
                    win_ack <= 1'b1;
                end
            endcase
        end
    end

    // Bus registers, clocked during an access
    // The read data is zero outside the answer, so the gate also opens in the
    // cycle after the answer, to clear it, and in reset.
    wire bus_clk;

    pimc_clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (!rst_n || bus_go || bus_state != BUS_IDLE || win_ack),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    always @(posedge bus_clk) begin
        if (!rst_n) begin
            win_rdata <= 32'd0;
        end else if (bus_state == BUS_DONE && bus_keep) begin
            if (bus_quadrature) begin
                win_rdata <= {{12{bus_entry[39]}}, bus_entry[39:20]};
            end else begin
                win_rdata <= {{12{bus_entry[19]}}, bus_entry[19:0]};
            end
        end else begin
            win_rdata <= 32'd0;
        end
    end

    always @(posedge bus_clk) begin
        if (bus_go) begin
            bus_row <= decoded_row;
            bus_column <= decoded_column;
            bus_quadrature <= win_addr[0];
            bus_macro <= decoded_row[1:0] + decoded_column[1:0];
            bus_word <= {decoded_row, 1'b0} + {1'b0, decoded_row} + {4'd0, decoded_column[3:2]};
        end
        if (bus_state == BUS_DATA) begin
            bus_entry <= mem_rdata[64*bus_macro+:40];
            bus_keep <= slot_wide[bus_row] && slot_wide[bus_column];
        end
    end

endmodule
