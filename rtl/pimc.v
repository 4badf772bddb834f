// Jabbah-PIMC top level

module pimc #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         aclk,
    input  wire         rst_n,
    input  wire         aresetn,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         tx_valid,
    input  wire [127:0] tx_sample,
    input  wire         rx_valid,
    input  wire [127:0] rx_sample,
    output wire         co_valid,
    output wire [127:0] co_sample,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [15:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         irq
);

    // Reset synchronizers
    wire core_rst_n;
    wire core_rst_early_n;
    wire bus_rst_n;

    // The core's reset passes a third stage, so that the bus side sees it coming one clk edge ahead
    pimc_reset_sync #(
        .STAGES (3)
    ) u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n   (core_rst_n),
        .rst_early_n (core_rst_early_n)
    );

    pimc_reset_sync u_bus_reset (
        .clk       (aclk),
        .rst_in_n  (aresetn),
        .scan_mode (scan_mode),
        .rst_out_n   (bus_rst_n),
        .rst_early_n ()
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // Configuration and commands, core domain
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

    // Memory windows, core domain
    wire        win_req;
    wire        win_we;
    wire [1:0]  win_sel;
    wire [9:0]  win_addr;
    wire [31:0] win_wdata;
    wire        win_ack_dict;
    wire [31:0] win_rdata_dict;
    wire        win_ack_core;
    wire [31:0] win_rdata_core;
    wire        win_ack_terms;
    wire [31:0] win_rdata_terms;
    wire        win_ack;
    wire [31:0] win_rdata;

    assign win_ack = win_ack_dict | win_ack_core | win_ack_terms;
    assign win_rdata = win_rdata_dict | win_rdata_core | win_rdata_terms;

    // Events and status, core domain
    wire        ev_tx_drop;
    wire        ev_rx_drop;
    wire        ev_pair_error;
    wire        ev_update_done;
    wire        ev_sweep_done;
    wire        ev_cmd_done;
    wire        ev_cmd_refused;
    wire        ev_saturated;
    wire [15:0] tx_drop_count;
    wire [15:0] rx_drop_count;
    wire [15:0] pair_error_count;
    wire [15:0] update_count;
    wire [31:0] core_status;

    // Slot table
    wire [11:0]  slot_used;
    wire [251:0] slot_desc;

    // Candidate from the selection unit
    wire        cand_valid;
    wire [20:0] cand_desc;
    wire [7:0]  cand_tag;
    wire        best_valid;
    wire [20:0] best_desc;
    wire [31:0] best_score;
    wire [31:0] best_energy;
    wire        sweep_restart;

    // Transmit history
    wire        tx_strobe;
    wire [23:0] tx_num;
    wire [127:0] tx_current;
    wire [7:0]  tx_filled;
    wire        tx_late;
    wire [3:0]  hist_re;
    wire [5:0]  hist_raddr;
    wire [255:0] hist_rdata;

    // Term vector lookup
    wire        snap_req;
    wire [23:0] snap_num;
    wire        snap_hit;
    wire [383:0] snap_terms;
    wire [11:0] snap_live;
    wire [3:0]  snap_cand_slot;
    wire        snap_cand_valid;
    wire [7:0]  snap_cand_tag;

    // Scoring samples
    wire        score_valid;
    wire [31:0] score_psi;
    wire [7:0]  score_tag;
    wire [127:0] score_err;

    pimc_regs u_regs (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .core_rst_early_n(core_rst_early_n),
        .aclk            (aclk),
        .aresetn         (aresetn),
        .bus_rst_n       (bus_rst_n),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .irq             (irq),
        .scan_en         (scan_en),
        .cfg_cancel_en   (cfg_cancel_en),
        .cfg_update_en   (cfg_update_en),
        .cfg_select_en   (cfg_select_en),
        .cfg_lambda_m    (cfg_lambda_m),
        .cfg_pair_offset (cfg_pair_offset),
        .cfg_window      (cfg_window),
        .cfg_delta_exp   (cfg_delta_exp),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_slot        (cmd_slot),
        .win_req         (win_req),
        .win_we          (win_we),
        .win_sel         (win_sel),
        .win_addr        (win_addr),
        .win_wdata       (win_wdata),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata),
        .ev_tx_drop      (ev_tx_drop),
        .ev_rx_drop      (ev_rx_drop),
        .ev_pair_error   (ev_pair_error),
        .ev_update_done  (ev_update_done),
        .ev_sweep_done   (ev_sweep_done),
        .ev_cmd_done     (ev_cmd_done),
        .ev_cmd_refused  (ev_cmd_refused),
        .ev_saturated    (ev_saturated),
        .tx_drop_count   (tx_drop_count),
        .rx_drop_count   (rx_drop_count),
        .pair_error_count(pair_error_count),
        .update_count    (update_count),
        .core_status     (core_status),
        .slot_used       (slot_used),
        .best_valid      (best_valid),
        .best_desc       (best_desc),
        .best_score      (best_score),
        .best_energy     (best_energy)
    );

    pimc_tx_capture u_tx_capture (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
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
        .scan_en         (scan_en),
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
        .win_req         (win_req & (win_sel == 2'd3)),
        .win_addr        (win_addr),
        .win_ack         (win_ack_terms),
        .win_rdata       (win_rdata_terms)
    );

    pimc_select u_select (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cfg_select_en  (cfg_select_en),
        .cfg_window     (cfg_window),
        .slot_used      (slot_used),
        .slot_desc      (slot_desc),
        .sweep_restart  (sweep_restart),
        .cand_valid     (cand_valid),
        .cand_desc      (cand_desc),
        .cand_tag       (cand_tag),
        .score_valid    (score_valid),
        .score_psi      (score_psi),
        .score_tag      (score_tag),
        .score_err      (score_err),
        .best_valid     (best_valid),
        .best_desc      (best_desc),
        .best_score     (best_score),
        .best_energy    (best_energy),
        .ev_sweep_done  (ev_sweep_done),
        .win_req        (win_req & (win_sel == 2'd0)),
        .win_we         (win_we),
        .win_addr       (win_addr),
        .win_wdata      (win_wdata),
        .win_ack        (win_ack_dict),
        .win_rdata      (win_rdata_dict)
    );

    pimc_datapath #(
        .LANES (LANES)
    ) u_datapath (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .rx_valid         (rx_valid),
        .rx_sample        (rx_sample),
        .co_valid         (co_valid),
        .co_sample        (co_sample),
        .cfg_cancel_en    (cfg_cancel_en),
        .cfg_update_en    (cfg_update_en),
        .cfg_lambda_m     (cfg_lambda_m),
        .cfg_pair_offset  (cfg_pair_offset),
        .cfg_delta_exp    (cfg_delta_exp),
        .tx_strobe        (tx_strobe),
        .tx_num           (tx_num),
        .tx_late          (tx_late),
        .ev_tx_drop       (ev_tx_drop),
        .cmd_valid        (cmd_valid),
        .cmd_op           (cmd_op),
        .cmd_slot         (cmd_slot),
        .best_valid       (best_valid),
        .best_desc        (best_desc),
        .sweep_restart    (sweep_restart),
        .slot_used        (slot_used),
        .slot_desc        (slot_desc),
        .snap_req         (snap_req),
        .snap_num         (snap_num),
        .snap_hit         (snap_hit),
        .snap_terms       (snap_terms),
        .snap_live        (snap_live),
        .snap_cand_slot   (snap_cand_slot),
        .snap_cand_valid  (snap_cand_valid),
        .snap_cand_tag    (snap_cand_tag),
        .score_valid      (score_valid),
        .score_psi        (score_psi),
        .score_tag        (score_tag),
        .score_err        (score_err),
        .ev_rx_drop       (ev_rx_drop),
        .ev_pair_error    (ev_pair_error),
        .ev_update_done   (ev_update_done),
        .ev_cmd_done      (ev_cmd_done),
        .ev_cmd_refused   (ev_cmd_refused),
        .ev_saturated     (ev_saturated),
        .rx_drop_count    (rx_drop_count),
        .pair_error_count (pair_error_count),
        .update_count     (update_count),
        .core_status      (core_status),
        .win_req          (win_req & (win_sel == 2'd1 || win_sel == 2'd2)),
        .win_we           (win_we),
        .win_sel          (win_sel[1]),
        .win_addr         (win_addr),
        .win_wdata        (win_wdata),
        .win_ack          (win_ack_core),
        .win_rdata        (win_rdata_core)
    );

endmodule
