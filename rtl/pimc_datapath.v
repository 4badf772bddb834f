// Datapath group

module pimc_datapath #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rx_valid,
    input  wire [127:0] rx_sample,
    output wire         co_valid,
    output wire [127:0] co_sample,
    input  wire         cfg_cancel_en,
    input  wire         cfg_update_en,
    input  wire [3:0]   cfg_lambda_m,
    input  wire [7:0]   cfg_pair_offset,
    input  wire [5:0]   cfg_delta_exp,
    input  wire         tx_strobe,
    input  wire [23:0]  tx_num,
    input  wire         tx_late,
    input  wire         ev_tx_drop,
    input  wire         cmd_valid,
    input  wire [1:0]   cmd_op,
    input  wire [3:0]   cmd_slot,
    input  wire         best_valid,
    input  wire [20:0]  best_desc,
    output wire         sweep_restart,
    output wire [11:0]  slot_used,
    output wire [251:0] slot_desc,
    output wire         snap_req,
    output wire [23:0]  snap_num,
    input  wire         snap_hit,
    input  wire [383:0] snap_terms,
    input  wire [11:0]  snap_live,
    input  wire [3:0]   snap_cand_slot,
    input  wire         snap_cand_valid,
    input  wire [7:0]   snap_cand_tag,
    output wire         score_valid,
    output wire [31:0]  score_psi,
    output wire [7:0]   score_tag,
    output wire [127:0] score_err,
    output wire         ev_rx_drop,
    output wire         ev_pair_error,
    output wire         ev_update_done,
    output wire         ev_cmd_done,
    output wire         ev_cmd_refused,
    output wire         ev_saturated,
    output wire [15:0]  rx_drop_count,
    output wire [15:0]  pair_error_count,
    output wire [15:0]  update_count,
    output wire [31:0]  core_status,
    input  wire         win_req,
    input  wire         win_we,
    input  wire         win_sel,
    input  wire [9:0]   win_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  win_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         win_ack,
    output wire [31:0]  win_rdata
);

    localparam integer TAG_WIDTH = 11;

    // Receive path
    wire        accept_now;
    wire        boundary_now;
    wire        vector_ready;
    wire        paired;
    wire        boundary;
    wire [11:0] mask;
    wire [4:0]  position;
    wire [15:0] sample_number;
    wire [23:0] bank_exponents;
    wire        sum_valid;
    wire [351:0] sum;

    pimc_rx_path #(
        .LANES (LANES)
    ) u_rx_path (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .rx_valid         (rx_valid),
        .rx_sample        (rx_sample),
        .co_valid         (co_valid),
        .co_sample        (co_sample),
        .cfg_cancel_en    (cfg_cancel_en),
        .cfg_pair_offset  (cfg_pair_offset),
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
        .slot_used        (slot_used),
        .bank_exponents   (bank_exponents),
        .sum_valid        (sum_valid),
        .sum              (sum),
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
        .sample_low       (sample_number)
    );

    // Slot table
    wire       load_go;
    wire [3:0] load_slot;
    wire       load_first;
    wire       pending;

    pimc_dp_slots u_slots (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_valid),
        .cmd_op         (cmd_op),
        .cmd_slot       (cmd_slot),
        .best_valid     (best_valid),
        .best_desc      (best_desc),
        .boundary_now   (boundary_now),
        .slot_used      (slot_used),
        .slot_desc      (slot_desc),
        .sweep_restart  (sweep_restart),
        .ev_cmd_done    (ev_cmd_done),
        .ev_cmd_refused (ev_cmd_refused),
        .load_go        (load_go),
        .load_slot      (load_slot),
        .load_first     (load_first),
        .pending        (pending)
    );

    // Weight SRAM and covariance register files
    wire         sram_ce;
    wire         sram_we;
    wire [5:0]   sram_addr;
    wire [255:0] sram_wdata;
    wire [255:0] sram_rdata;
    wire [3:0]   cov_we;
    wire [23:0]  cov_waddr;
    wire [255:0] cov_wdata;
    wire [3:0]   cov_re;
    wire [23:0]  cov_raddr;
    wire [255:0] cov_rdata;

    pimc_sram_64x256 u_weights (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
    );

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_cov
            pimc_rf_64x64 u_cov (
                .clk   (clk),
                .we    (cov_we[macro]),
                .waddr (cov_waddr[6*macro+:6]),
                .wdata (cov_wdata[64*macro+:64]),
                .wmask ({64{1'b1}}),
                .re    (cov_re[macro]),
                .raddr (cov_raddr[6*macro+:6]),
                .rdata (cov_rdata[64*macro+:64])
            );
        end
    endgenerate

    // Central network and lanes
    wire                       bank;
    wire                       cancel_read;
    wire [5:0]                 cancel_addr;
    wire                       launch_ok;
    wire [LANES-1:0]           rls_valid;
    wire [LANES-1:0]           rls_first;
    wire [LANES-1:0]           rls_last;
    wire [LANES-1:0]           rls_conj;
    wire [LANES*80-1:0]        rls_operands;
    wire [LANES*TAG_WIDTH-1:0] rls_tag;
    wire [LANES-1:0]           rls_a_from_cov;
    wire [LANES*2-1:0]         rls_macro;
    wire [LANES-1:0]           rls_keep;
    wire [LANES-1:0]           lane_valid;
    wire [LANES*3-1:0]         lane_acc;
    wire [LANES-1:0]           lane_first;
    wire [LANES-1:0]           lane_last;
    wire [LANES-1:0]           lane_conj;
    wire [LANES*80-1:0]        lane_operands;
    wire [LANES*TAG_WIDTH-1:0] lane_tag;
    wire [LANES*352-1:0]       lane_chain_acc;
    wire [LANES-1:0]           res_valid;
    wire [LANES*88-1:0]        res_value;
    wire [LANES*TAG_WIDTH-1:0] res_tag;
    wire [3:0]                 rls_cov_read;
    wire [159:0]               cov_data;
    wire [23:0]                rls_cov_raddr;
    wire                       fold_run;
    wire [4:0]                 fold_shift;
    wire [3:0]                 fold_replace;
    wire [3:0]                 fold_seed;
    wire [19:0]                fold_delta;
    wire [159:0]               fold_data;
    wire [3:0]                 fold_we;
    wire [23:0]                fold_waddr;

    pimc_network #(
        .LANES     (LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_network (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .accept_now       (accept_now),
        .bank             (bank),
        .mask             (mask),
        .snap_terms       (snap_terms),
        .cancel_read      (cancel_read),
        .cancel_addr      (cancel_addr),
        .sram_rdata       (sram_rdata),
        .cov_rdata        (cov_rdata),
        .cov_read         (cov_re),
        .cov_data         (cov_data),
        .fold_run         (fold_run),
        .fold_shift       (fold_shift),
        .fold_replace     (fold_replace),
        .fold_seed        (fold_seed),
        .fold_delta       (fold_delta),
        .fold_data        (fold_data),
        .launch_ok        (launch_ok),
        .rls_valid        (rls_valid),
        .rls_first        (rls_first),
        .rls_last         (rls_last),
        .rls_conj         (rls_conj),
        .rls_operands     (rls_operands),
        .rls_tag          (rls_tag),
        .rls_a_from_cov   (rls_a_from_cov),
        .rls_macro        (rls_macro),
        .rls_keep         (rls_keep),
        .lane_valid       (lane_valid),
        .lane_acc         (lane_acc),
        .lane_first       (lane_first),
        .lane_last        (lane_last),
        .lane_conj        (lane_conj),
        .lane_operands    (lane_operands),
        .lane_tag         (lane_tag),
        .lane_chain_acc   (lane_chain_acc),
        .sum_valid        (sum_valid),
        .sum              (sum)
    );

    // Store units, one for each lane
    wire [LANES-1:0]    store_in_valid;
    wire [LANES*3-1:0]  store_in_kind;
    wire [LANES*4-1:0]  store_in_index_a;
    wire [LANES*4-1:0]  store_in_index_b;
    wire [LANES*88-1:0] store_in_prod;
    wire [LANES*40-1:0] store_in_old;
    wire [LANES-1:0]    store_in_held;
    wire [7:0]          shift_k;
    wire [7:0]          shift_u;
    wire [7:0]          shift_old_p;
    wire [7:0]          shift_prod_p;
    wire [31:0]         shift_old_w;
    wire [31:0]         shift_prod_w;
    wire [5:0]          delta_bit;
    wire [2:0]          lambda_extra;
    wire [LANES-1:0]    store_valid;
    wire [LANES*3-1:0]  store_kind;
    wire [LANES*4-1:0]  store_index_a;
    wire [LANES*4-1:0]  store_index_b;
    wire [LANES*20-1:0] store_i;
    wire [LANES*20-1:0] store_q;
    wire [LANES-1:0]    store_saturated;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            pimc_lane #(
                .TAG_WIDTH (TAG_WIDTH)
            ) u_lane (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .in_valid  (lane_valid[lane]),
                .in_acc    (lane_acc[3*lane+:3]),
                .in_first  (lane_first[lane]),
                .in_last   (lane_last[lane]),
                .in_conj   (lane_conj[lane]),
                .in_a_i    (lane_operands[80*lane+:20]),
                .in_a_q    (lane_operands[80*lane+20+:20]),
                .in_b_i    (lane_operands[80*lane+40+:20]),
                .in_b_q    (lane_operands[80*lane+60+:20]),
                .in_tag    (lane_tag[TAG_WIDTH*lane+:TAG_WIDTH]),
                .chain_acc (lane_chain_acc[352*lane+:352]),
                .res_valid (res_valid[lane]),
                .res_i     (res_value[88*lane+:44]),
                .res_q     (res_value[88*lane+44+:44]),
                .res_tag   (res_tag[TAG_WIDTH*lane+:TAG_WIDTH])
            );

            pimc_dp_store u_store (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .in_valid      (store_in_valid[lane]),
                .in_kind       (store_in_kind[3*lane+:3]),
                .in_index_a    (store_in_index_a[4*lane+:4]),
                .in_index_b    (store_in_index_b[4*lane+:4]),
                .in_prod_i     (store_in_prod[88*lane+:44]),
                .in_prod_q     (store_in_prod[88*lane+44+:44]),
                .in_old_i      (store_in_old[40*lane+:20]),
                .in_old_q      (store_in_old[40*lane+20+:20]),
                .in_held       (store_in_held[lane]),
                .shift_k       (shift_k),
                .shift_u       (shift_u),
                .shift_old_p   (shift_old_p),
                .shift_prod_p  (shift_prod_p),
                .shift_old_w   (shift_old_w),
                .shift_prod_w  (shift_prod_w),
                .delta_bit     (delta_bit),
                .lambda_extra  (lambda_extra),
                .out_valid     (store_valid[lane]),
                .out_kind      (store_kind[3*lane+:3]),
                .out_index_a   (store_index_a[4*lane+:4]),
                .out_index_b   (store_index_b[4*lane+:4]),
                .out_i         (store_i[20*lane+:20]),
                .out_q         (store_q[20*lane+:20]),
                .out_saturated (store_saturated[lane])
            );
        end
    endgenerate

    // Covariance ports
    wire [11:0] update_used;
    wire [3:0]  launch_macros;
    wire [3:0]  room;
    wire        drained;
    wire        seed_start;
    wire [3:0]  seed_slot;
    wire [19:0] seed_delta;
    wire        seed_busy;
    wire        cov_ack;
    wire [31:0] cov_rdata_bus;

    pimc_dp_covq #(
        .LANES (LANES)
    ) u_covq (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .store_valid   (store_valid),
        .store_kind    (store_kind),
        .store_index_a (store_index_a),
        .store_index_b (store_index_b),
        .store_i       (store_i),
        .store_q       (store_q),
        .update_used   (update_used),
        .launch_macros (launch_macros),
        .room          (room),
        .drained       (drained),
        .rls_read      (rls_cov_read),
        .rls_raddr     (rls_cov_raddr),
        .fold_we       (fold_we),
        .fold_waddr    (fold_waddr),
        .fold_wdata    (fold_data),
        .seed_start    (seed_start),
        .seed_slot     (seed_slot),
        .seed_delta    (seed_delta),
        .seed_busy     (seed_busy),
        .win_req       (win_req && win_sel),
        .win_we        (win_we),
        .win_addr      (win_addr),
        .slot_used     (slot_used),
        .win_ack       (cov_ack),
        .win_rdata     (cov_rdata_bus),
        .mem_we        (cov_we),
        .mem_waddr     (cov_waddr),
        .mem_wdata     (cov_wdata),
        .mem_re        (cov_re),
        .mem_raddr     (cov_raddr),
        .mem_rdata     (cov_rdata)
    );

    // Weight port
    wire         pass_start;
    wire         pass_busy;
    wire         word_ready;
    wire [3:0]   word_index;
    wire [(LANES == 3 ? 1024 : 512)-1:0] hold;
    wire         word_launched;
    wire         zero_start;
    wire [3:0]   zero_slot;
    wire         zero_busy;
    wire         weight_ack;
    wire [31:0]  weight_rdata;
    wire         bus_wrote;
    wire         bus_wrote_bank;
    wire [1:0]   bus_wrote_chain;
    wire [4:0]   bus_wrote_length;

    pimc_dp_wmem #(
        .LANES (LANES)
    ) u_wmem (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cancel_read      (cancel_read),
        .cancel_addr      (cancel_addr),
        .sram_ce          (sram_ce),
        .sram_we          (sram_we),
        .sram_addr        (sram_addr),
        .sram_wdata       (sram_wdata),
        .sram_rdata       (sram_rdata),
        .pass_start       (pass_start),
        .pass_bank        (bank),
        .update_used      (update_used),
        .pass_busy        (pass_busy),
        .word_ready       (word_ready),
        .word_index       (word_index),
        .word_launched    (word_launched),
        .hold             (hold),
        .store_valid      (store_valid),
        .store_index_a    (store_index_a),
        .store_kind       (store_kind),
        .store_index_b    (store_index_b),
        .store_i          (store_i),
        .store_q          (store_q),
        .zero_start       (zero_start),
        .zero_slot        (zero_slot),
        .zero_busy        (zero_busy),
        .win_req          (win_req && !win_sel),
        .win_we           (win_we),
        .win_addr         (win_addr),
        .win_wdata        (win_wdata[19:0]),
        .slot_used        (slot_used),
        .win_ack          (weight_ack),
        .win_rdata        (weight_rdata),
        .bus_wrote        (bus_wrote),
        .bus_wrote_bank   (bus_wrote_bank),
        .bus_wrote_chain  (bus_wrote_chain),
        .bus_wrote_length (bus_wrote_length)
    );

    // RLS updater
    wire        busy;
    wire        running;
    wire        exponent_ack;
    wire [31:0] exponent_rdata;

    pimc_rls #(
        .LANES     (LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_rls (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cfg_update_en    (cfg_update_en),
        .cfg_lambda_m     (cfg_lambda_m),
        .cfg_delta_exp    (cfg_delta_exp),
        .boundary_now     (boundary_now),
        .vector_ready     (vector_ready),
        .paired           (paired),
        .boundary         (boundary),
        .mask             (mask),
        .snap_terms       (snap_terms),
        .slot_used        (slot_used),
        .resid_valid      (co_valid),
        .resid            (score_err),
        .load_go          (load_go),
        .load_slot        (load_slot),
        .load_first       (load_first),
        .bank             (bank),
        .bank_exponents   (bank_exponents),
        .busy             (busy),
        .running          (running),
        .ev_update_done   (ev_update_done),
        .update_count     (update_count),
        .ev_saturated     (ev_saturated),
        .launch_ok        (launch_ok),
        .rls_valid        (rls_valid),
        .rls_first        (rls_first),
        .rls_last         (rls_last),
        .rls_conj         (rls_conj),
        .rls_operands     (rls_operands),
        .rls_tag          (rls_tag),
        .rls_a_from_cov   (rls_a_from_cov),
        .rls_macro        (rls_macro),
        .rls_keep         (rls_keep),
        .res_valid        (res_valid),
        .res_value        (res_value),
        .res_tag          (res_tag),
        .cov_data         (cov_data),
        .fold_run         (fold_run),
        .fold_shift       (fold_shift),
        .fold_replace     (fold_replace),
        .fold_seed        (fold_seed),
        .fold_delta       (fold_delta),
        .fold_data        (fold_data),
        .fold_we          (fold_we),
        .fold_waddr       (fold_waddr),
        .store_in_valid   (store_in_valid),
        .store_in_kind    (store_in_kind),
        .store_in_index_a (store_in_index_a),
        .store_in_index_b (store_in_index_b),
        .store_in_prod    (store_in_prod),
        .store_in_old     (store_in_old),
        .store_in_held    (store_in_held),
        .shift_k          (shift_k),
        .shift_u          (shift_u),
        .shift_old_p      (shift_old_p),
        .shift_prod_p     (shift_prod_p),
        .shift_old_w      (shift_old_w),
        .shift_prod_w     (shift_prod_w),
        .delta_bit        (delta_bit),
        .lambda_extra     (lambda_extra),
        .store_valid      (store_valid),
        .store_kind       (store_kind),
        .store_index_a    (store_index_a),
        .store_index_b    (store_index_b),
        .store_i          (store_i),
        .store_q          (store_q),
        .store_saturated  (store_saturated),
        .update_used      (update_used),
        .launch_macros    (launch_macros),
        .room             (room),
        .drained          (drained),
        .cov_read         (rls_cov_read),
        .cov_raddr        (rls_cov_raddr),
        .seed_start       (seed_start),
        .seed_slot        (seed_slot),
        .seed_delta       (seed_delta),
        .seed_busy        (seed_busy),
        .pass_start       (pass_start),
        .pass_busy        (pass_busy),
        .word_ready       (word_ready),
        .word_index       (word_index),
        .word_launched    (word_launched),
        .hold             (hold),
        .zero_start       (zero_start),
        .zero_slot        (zero_slot),
        .zero_busy        (zero_busy),
        .bus_wrote        (bus_wrote),
        .bus_wrote_bank   (bus_wrote_bank),
        .bus_wrote_chain  (bus_wrote_chain),
        .bus_wrote_length (bus_wrote_length),
        .win_req          (win_req && !win_sel),
        .win_we           (win_we),
        .win_addr         ({win_addr[9], win_addr[3:0]}),
        .win_wdata        (win_wdata[5:0]),
        .win_ack          (exponent_ack),
        .win_rdata        (exponent_rdata)
    );

    // Window answers
    assign win_ack = cov_ack | weight_ack | exponent_ack;
    assign win_rdata = cov_rdata_bus | weight_rdata | exponent_rdata;

    // Status word
    assign core_status = {sample_number, 7'd0, position, running, pending, busy, bank};

endmodule
