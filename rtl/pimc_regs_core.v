// Bus interface, core side

module pimc_regs_core (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         bus_toggle,
    input  wire         bus_req,
    input  wire         bus_req_we,
    input  wire [15:2]  bus_req_addr,
    input  wire [31:0]  bus_req_wdata,
    input  wire [1:0]   bus_req_strb,
    output reg          core_up,
    output wire         core_idle,
    output reg          core_done,
    output reg          core_err,
    output reg  [31:0]  core_rdata,
    output reg  [7:0]   ev_sticky,

    output reg          cfg_cancel_en,
    output reg          cfg_update_en,
    output reg          cfg_select_en,
    output reg  [3:0]   cfg_lambda_m,
    output reg  [7:0]   cfg_pair_offset,
    output reg  [15:0]  cfg_window,
    output reg  [5:0]   cfg_delta_exp,
    output reg          cmd_valid,
    output reg  [1:0]   cmd_op,
    output reg  [3:0]   cmd_slot,

    output reg          win_req,
    output reg          win_we,
    output reg  [1:0]   win_sel,
    output reg  [9:0]   win_addr,
    output reg  [31:0]  win_wdata,
    input  wire         win_ack,
    input  wire [31:0]  win_rdata,

    input  wire         ev_tx_drop,
    input  wire         ev_rx_drop,
    input  wire         ev_pair_error,
    input  wire         ev_update_done,
    input  wire         ev_sweep_done,
    input  wire         ev_cmd_done,
    input  wire         ev_cmd_refused,
    input  wire         ev_saturated,
    input  wire [15:0]  tx_drop_count,
    input  wire [15:0]  rx_drop_count,
    input  wire [15:0]  pair_error_count,
    input  wire [15:0]  update_count,
    input  wire [31:0]  core_status,
    input  wire [11:0]  slot_used,
    input  wire         best_valid,
    input  wire [20:0]  best_desc,
    input  wire [31:0]  best_score,
    input  wire [31:0]  best_energy
);

    localparam [5:0] DELTA_RESET = 6'd10;

    // Derive the phase enable.
    // It is high when the edge that ends the cycle is also an aclk edge.
    reg toggle_seen;

    always @(posedge clk) begin
        toggle_seen <= bus_toggle;
    end

    wire phase = (toggle_seen == bus_toggle);

    reg core_busy;
    reg cmd_pending;

    assign core_idle = ~core_busy & ~core_done;

    wire start = phase & bus_req & core_up & core_idle;
    wire is_register = (bus_req_addr[15:12] == 4'd0);
    wire [4:0] reg_index = bus_req_addr[6:2];
    wire reg_write = start & is_register & bus_req_we;
    wire reg_read = start & is_register & ~bus_req_we;
    wire window_start = start & ~is_register;

    // Merge the written bytes into each field
    wire [31:0] control_word = {20'd0, cfg_lambda_m, 5'd0, cfg_select_en, cfg_update_en, cfg_cancel_en};
    wire [31:0] pairing_word = {24'd0, cfg_pair_offset};
    wire [31:0] window_word = {16'd0, cfg_window};
    wire [31:0] delta_word = {26'd0, cfg_delta_exp};
    wire [2:0] enables_next = bus_req_strb[0] ? bus_req_wdata[2:0] : {cfg_select_en, cfg_update_en, cfg_cancel_en};
    wire [3:0] lambda_written = bus_req_strb[1] ? bus_req_wdata[11:8] : cfg_lambda_m;
    wire [7:0] offset_next = bus_req_strb[0] ? bus_req_wdata[7:0] : cfg_pair_offset;
    wire [7:0] window_high = bus_req_strb[1] ? bus_req_wdata[15:8] : cfg_window[15:8];
    wire [7:0] window_low = bus_req_strb[0] ? bus_req_wdata[7:0] : cfg_window[7:0];
    wire [5:0] delta_next = bus_req_strb[0] ? bus_req_wdata[5:0] : cfg_delta_exp;

    // Clamp lambda and the window length
    wire [3:0] lambda_clamped = (lambda_written < 4'd6) ? 4'd6 : ((lambda_written > 4'd12) ? 4'd12 : lambda_written);
    wire [15:0] window_clamped = ({window_high, window_low} == 16'd0) ? 16'd1 : {window_high, window_low};

    // Decode commands
    wire [1:0] command_op = bus_req_wdata[1:0];
    wire [3:0] command_slot = bus_req_wdata[7:4];
    wire command_write = reg_write & (reg_index == 5'd5) & bus_req_strb[0] & ((command_op == 2'd1) | (command_op == 2'd2));
    wire command_bad = (command_slot > 4'd11) | cmd_pending;
    wire command_issue = command_write & ~command_bad;

    wire write_control = reg_write & (reg_index == 5'd1);
    wire write_pairing = reg_write & (reg_index == 5'd2);
    wire write_window = reg_write & (reg_index == 5'd3);
    wire write_delta = reg_write & (reg_index == 5'd4);
    wire write_config = write_control | write_pairing | write_window | write_delta;

    // Select register read data
    reg [31:0] read_value;

    always @(*) begin
        case (reg_index)
            5'd1: read_value = control_word;
            5'd2: read_value = pairing_word;
            5'd3: read_value = window_word;
            5'd4: read_value = delta_word;
            5'd6: read_value = {18'd0, cmd_pending, best_valid, slot_used};
            5'd9: read_value = {16'd0, tx_drop_count};
            5'd10: read_value = {16'd0, rx_drop_count};
            5'd11: read_value = {16'd0, pair_error_count};
            5'd12: read_value = {16'd0, update_count};
            5'd13: read_value = {11'd0, best_desc};
            5'd14: read_value = best_score;
            5'd15: read_value = core_status;
            5'd16: read_value = best_energy;
            default: read_value = 32'd0;
        endcase
    end

    // Flag the core alive
    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_up <= 1'b0;
        end else begin
            core_up <= 1'b1;
        end
    end

    // Answer bus requests
    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_busy <= 1'b0;
            core_done <= 1'b0;
            core_err <= 1'b0;
            core_rdata <= 32'd0;
        end else begin
            if (reg_write) begin
                core_done <= 1'b1;
                core_err <= command_write & command_bad;
                core_rdata <= 32'd0;
            end
            if (reg_read) begin
                core_done <= 1'b1;
                core_err <= 1'b0;
                core_rdata <= read_value;
            end
            if (window_start) begin
                core_busy <= 1'b1;
            end
            if (core_busy && win_ack) begin
                core_busy <= 1'b0;
                core_done <= 1'b1;
                core_err <= 1'b0;
                core_rdata <= win_rdata;
            end
            if (phase && !bus_req && core_done) begin
                core_done <= 1'b0;
            end
        end
    end

    // Hold the window request until answered
    always @(posedge clk) begin
        if (!core_rst_n) begin
            win_req <= 1'b0;
        end else begin
            if (window_start) begin
                win_req <= 1'b1;
            end
            if (win_ack) begin
                win_req <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (window_start) begin
            win_we <= bus_req_we;
            win_sel <= bus_req_addr[13:12] - 2'd1;
            win_addr <= bus_req_addr[11:2];
            win_wdata <= bus_req_wdata;
        end
    end

    // Issue slot commands
    always @(posedge clk) begin
        if (!core_rst_n) begin
            cmd_valid <= 1'b0;
            cmd_op <= 2'd0;
            cmd_slot <= 4'd0;
            cmd_pending <= 1'b0;
        end else begin
            cmd_valid <= command_issue;
            if (command_issue) begin
                cmd_op <= command_op;
                cmd_slot <= command_slot;
            end
            if (ev_cmd_done || ev_cmd_refused) begin
                cmd_pending <= 1'b0;
            end
            if (command_issue) begin
                cmd_pending <= 1'b1;
            end
        end
    end

    // Gate the configuration registers
    wire config_clk;

    pimc_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (write_config | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        if (!core_rst_n) begin
            cfg_cancel_en <= 1'b1;
            cfg_update_en <= 1'b0;
            cfg_select_en <= 1'b0;
            cfg_lambda_m <= 4'd8;
            cfg_pair_offset <= 8'd0;
            cfg_window <= 16'd256;
            cfg_delta_exp <= DELTA_RESET;
        end else begin
            if (write_control) begin
                cfg_cancel_en <= enables_next[0];
                cfg_update_en <= enables_next[1];
                cfg_select_en <= enables_next[2];
                cfg_lambda_m <= lambda_clamped;
            end
            if (write_pairing) begin
                cfg_pair_offset <= offset_next;
            end
            if (write_window) begin
                cfg_window <= window_clamped;
            end
            if (write_delta) begin
                cfg_delta_exp <= delta_next;
            end
        end
    end

    // Hold events until the next aclk edge.
    // The bus side copies what is held at each aclk edge, and the core keeps only the events of the
    // cycle that ends there, which the next aclk edge copies.
    wire [7:0] events = {ev_saturated, ev_cmd_refused, ev_cmd_done, ev_sweep_done,
                         ev_update_done, ev_pair_error, ev_rx_drop, ev_tx_drop};

    always @(posedge clk) begin
        if (!core_rst_n) begin
            ev_sticky <= 8'd0;
        end else begin
            ev_sticky <= events | (ev_sticky & ~{8{phase}});
        end
    end

endmodule
