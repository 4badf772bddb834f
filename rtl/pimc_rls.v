// RLS updater

module pimc_rls #(
    parameter LANES = 2,
    parameter TAG_WIDTH = 11
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       cfg_update_en,
    input  wire [3:0]                 cfg_lambda_m,
    input  wire [5:0]                 cfg_delta_exp,
    input  wire                       boundary_now,
    input  wire                       vector_ready,
    input  wire                       paired,
    input  wire                       boundary,
    input  wire [11:0]                mask,
    input  wire [383:0]               snap_terms,
    input  wire [11:0]                slot_used,
    input  wire                       resid_valid,
    input  wire [127:0]               resid,
    input  wire                       load_go,
    input  wire [3:0]                 load_slot,
    input  wire                       load_first,
    output reg                        bank,
    output wire [23:0]                bank_exponents,
    output wire                       busy,
    output wire                       running,
    output reg                        ev_update_done,
    output reg  [15:0]                update_count,
    output reg                        ev_saturated,
    input  wire                       launch_ok,
    output reg  [LANES-1:0]           rls_valid,
    output reg  [LANES-1:0]           rls_first,
    output reg  [LANES-1:0]           rls_last,
    output reg  [LANES-1:0]           rls_conj,
    output reg  [LANES*80-1:0]        rls_operands,
    output reg  [LANES*TAG_WIDTH-1:0] rls_tag,
    output reg  [LANES-1:0]           rls_a_from_cov,
    output reg  [LANES*2-1:0]         rls_macro,
    output reg  [LANES-1:0]           rls_keep,
    input  wire [LANES-1:0]           res_valid,
    input  wire [LANES*88-1:0]        res_value,
    input  wire [LANES*TAG_WIDTH-1:0] res_tag,
    input  wire [159:0]               cov_data,
    output wire                       fold_run,
    output wire [4:0]                 fold_shift,
    output reg  [3:0]                 fold_replace,
    output reg  [3:0]                 fold_seed,
    output wire [19:0]                fold_delta,
    input  wire [159:0]               fold_data,
    output reg  [3:0]                 fold_we,
    output reg  [23:0]                fold_waddr,
    output reg  [LANES-1:0]           store_in_valid,
    output reg  [LANES*3-1:0]         store_in_kind,
    output reg  [LANES*4-1:0]         store_in_index_a,
    output reg  [LANES*4-1:0]         store_in_index_b,
    output reg  [LANES*88-1:0]        store_in_prod,
    output reg  [LANES*40-1:0]        store_in_old,
    output reg  [LANES-1:0]           store_in_held,
    output reg  [7:0]                 shift_k,
    output reg  [7:0]                 shift_u,
    output reg  [7:0]                 shift_old_p,
    output reg  [7:0]                 shift_prod_p,
    output reg  [31:0]                shift_old_w,
    output reg  [31:0]                shift_prod_w,
    output reg  [5:0]                 delta_bit,
    output wire [2:0]                 lambda_extra,
    input  wire [LANES-1:0]           store_valid,
    input  wire [LANES*3-1:0]         store_kind,
    input  wire [LANES*4-1:0]         store_index_a,
    input  wire [LANES*4-1:0]         store_index_b,
    input  wire [LANES*20-1:0]        store_i,
    input  wire [LANES*20-1:0]        store_q,
    input  wire [LANES-1:0]           store_saturated,
    output reg  [11:0]                update_used,
    output reg  [3:0]                 launch_macros,
    input  wire [3:0]                 room,
    input  wire                       drained,
    output reg  [3:0]                 cov_read,
    output reg  [23:0]                cov_raddr,
    output reg                        seed_start,
    output reg  [3:0]                 seed_slot,
    output reg  [19:0]                seed_delta,
    input  wire                       seed_busy,
    output reg                        pass_start,
    input  wire                       pass_busy,
    input  wire                       word_ready,
    input  wire [3:0]                 word_index,
    output wire                       word_launched,
    input  wire [(LANES == 3 ? 1024 : 512)-1:0] hold,
    output reg                        zero_start,
    output reg  [3:0]                 zero_slot,
    input  wire                       zero_busy,
    input  wire                       bus_wrote,
    input  wire                       bus_wrote_bank,
    input  wire [1:0]                 bus_wrote_chain,
    input  wire [4:0]                 bus_wrote_length,
    input  wire                       win_req,
    input  wire                       win_we,
    input  wire [4:0]                 win_addr,
    input  wire [5:0]                 win_wdata,
    output reg                        win_ack,
    output reg  [31:0]                win_rdata
);

    localparam [2:0] KIND_U = 3'd1;
    localparam [2:0] KIND_ALPHA = 3'd2;
    localparam [2:0] KIND_K = 3'd3;
    localparam [2:0] KIND_P = 3'd4;
    localparam [2:0] KIND_W = 3'd5;
    localparam [2:0] KIND_NORM = 3'd6;

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] SEED_WAIT = 4'd1;
    localparam [3:0] U_PASS = 4'd2;
    localparam [3:0] U_WAIT = 4'd3;
    localparam [3:0] U_SCALE = 4'd4;
    localparam [3:0] U_NORM = 4'd5;
    localparam [3:0] U_NORM_WAIT = 4'd6;
    localparam [3:0] ALPHA = 4'd7;
    localparam [3:0] ALPHA_WAIT = 4'd8;
    localparam [3:0] RECIP = 4'd9;
    localparam [3:0] K_PASS = 4'd10;
    localparam [3:0] K_WAIT = 4'd11;
    localparam [3:0] PREPARE = 4'd12;
    localparam [3:0] PW_PASS = 4'd13;
    localparam [3:0] PW_WAIT = 4'd14;
    localparam [3:0] DONE = 4'd15;

    localparam integer BUFFERS = LANES == 3 ? 4 : 2;
    localparam integer BUFFER_BITS = LANES == 3 ? 2 : 1;

    localparam integer GROUP_COUNT = 12 / LANES;
    localparam [3:0]   GROUPS = GROUP_COUNT[3:0];

    // Helpers
    function automatic [5:0] length44;
        input [43:0] value;
        integer      bit_index;
        begin
            length44 = 6'd0;
            for (bit_index = 0; bit_index < 44; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    length44 = bit_index[5:0] + 6'd1;
                end
            end
        end
    endfunction

    function automatic [43:0] magnitude44;
        input [43:0] value;
        begin
            magnitude44 = value[43] ? 44'd0 - value : value;
        end
    endfunction

    function automatic [19:0] magnitude20;
        input [19:0] value;
        begin
            magnitude20 = value[19] ? 20'd0 - value : value;
        end
    endfunction

    function automatic [15:0] magnitude16;
        input [15:0] value;
        begin
            magnitude16 = value[15] ? 16'd0 - value : value;
        end
    endfunction

    // Clamp a signed 9-bit exponent to low..high
    function automatic [5:0] clamp_exp;
        input [8:0] value;
        input [8:0] low;
        input [8:0] high;
        begin
            if ($signed(value) < $signed(low)) begin
                clamp_exp = low[5:0];
            end else if ($signed(value) > $signed(high)) begin
                clamp_exp = high[5:0];
            end else begin
                clamp_exp = value[5:0];
            end
        end
    endfunction

    function automatic [8:0] wide;
        input [5:0] value;
        begin
            wide = {{3{value[5]}}, value};
        end
    endfunction

    reg [3:0] phase;
    reg [3:0] lambda_m;

    // Slots at the snapshot, and the rescale state
    reg  [11:0] snap_used;
    reg         rescale_run;
    reg         rescale_beat;

    wire [15:0] used_wide = {4'd0, update_used};

    assign lambda_extra = lambda_m[2:0] - 3'd6;

    assign busy = phase != IDLE;
    assign running = phase != IDLE && phase != DONE;

    // Exponents and the largest mantissas
    reg [5:0] exp_w [0:7];
    reg [4:0] length_w [0:7];
    reg [5:0] exp_p;
    reg [5:0] exp_k;
    reg [5:0] exp_u;
    reg [4:0] length_p;

    genvar chain_index;
    generate
        for (chain_index = 0; chain_index < 4; chain_index = chain_index + 1) begin : g_bank_exp
            assign bank_exponents[6*chain_index+:6] = bank ? exp_w[4 + chain_index] : exp_w[chain_index];
        end
    endgenerate

    // Snapshot settings
    reg       update_taken;
    reg [5:0] delta_exp;
    reg [5:0] command_delta;

    always @(posedge clk) begin
        if (boundary_now) begin
            update_taken <= cfg_update_en;
        end
    end

    wire snapshot = vector_ready && boundary && update_taken && paired && phase == IDLE;

    // Snapshot registers, loaded once an update
    wire        snap_clk;
    reg [31:0]  phi [0:11];
    integer     term;

    pimc_clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (snapshot),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        for (term = 0; term < 12; term = term + 1) begin
            phi[term] <= mask[term] ? snap_terms[32*term+:32] : 32'd0;
        end
        snap_used <= slot_used;
        lambda_m <= cfg_lambda_m < 4'd6 ? 4'd6 : cfg_lambda_m > 4'd12 ? 4'd12 : cfg_lambda_m;
        delta_exp <= cfg_delta_exp;
    end

    reg         want_error;
    wire        error_load = want_error && resid_valid;
    wire        error_clk;
    reg [127:0] error;

    pimc_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (error_load),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always @(posedge error_clk) begin
        error <= resid;
    end

    // Lane results of this cycle
    reg [43:0] result_i [0:LANES-1];
    reg [43:0] result_q [0:LANES-1];
    reg [2:0]  result_kind [0:LANES-1];
    reg [3:0]  result_a [0:LANES-1];
    reg [3:0]  result_b [0:LANES-1];
    reg [39:0] result_old [0:LANES-1];
    reg [1:0]  result_macro;
    reg [19:0] out_i [0:LANES-1];
    reg [19:0] out_q [0:LANES-1];
    reg [2:0]  out_kind [0:LANES-1];
    reg [3:0]  out_a [0:LANES-1];
    reg [3:0]  out_b [0:LANES-1];
    integer    lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            result_i[lane] = res_value[88*lane+:44];
            result_q[lane] = res_value[88*lane+44+:44];
            result_kind[lane] = res_tag[TAG_WIDTH*lane+8+:3];
            result_a[lane] = res_tag[TAG_WIDTH*lane+:4];
            result_b[lane] = res_tag[TAG_WIDTH*lane+4+:4];
            result_macro = result_a[lane][1:0] + result_b[lane][1:0];
            if (result_kind[lane] == KIND_W) begin
                result_old[lane] = hold[256*result_a[lane][BUFFER_BITS-1:0]+64*result_b[lane][1:0]+:40];
            end else if (used_wide[result_a[lane]] && used_wide[result_b[lane]]) begin
                result_old[lane] = cov_data[40*result_macro+:40];
            end else begin
                result_old[lane] = 40'd0;
            end
            out_i[lane] = store_i[20*lane+:20];
            out_q[lane] = store_q[20*lane+:20];
            out_kind[lane] = store_kind[3*lane+:3];
            out_a[lane] = store_index_a[4*lane+:4];
            out_b[lane] = store_index_b[4*lane+:4];
        end
    end

    // u vector: wide sums of the u pass, then the rounded mantissas.
    // Row i always comes from lane i mod LANES, so each row has two sources.
    reg [11:0] u_write;
    reg [39:0] u_next_i [0:11];
    reg [39:0] u_next_q [0:11];
    reg [11:0] k_write;
    integer    row;

    always @(*) begin
        for (row = 0; row < 12; row = row + 1) begin
            u_write[row] = 1'b0;
            k_write[row] = store_valid[row % LANES] && out_kind[row % LANES] == KIND_K && out_a[row % LANES] == row[3:0];
            if (phase == U_PASS || phase == U_WAIT) begin
                u_write[row] = res_valid[row % LANES] && result_kind[row % LANES] == KIND_U && result_a[row % LANES] == row[3:0];
                u_next_i[row] = result_i[row % LANES][39:0];
                u_next_q[row] = result_q[row % LANES][39:0];
            end else begin
                u_write[row] = store_valid[row % LANES] && out_kind[row % LANES] == KIND_NORM && out_a[row % LANES] == row[3:0];
                u_next_i[row] = {{20{out_i[row % LANES][19]}}, out_i[row % LANES]};
                u_next_q[row] = {{20{out_q[row % LANES][19]}}, out_q[row % LANES]};
            end
        end
    end

    // One clock gate a row, so that a row loads without an enable multiplexer
    wire [39:0] u_i [0:11];
    wire [39:0] u_q [0:11];
    wire [39:0] k [0:11];
    wire [11:0] u_clk;
    wire [11:0] k_clk;

    genvar row_index;
    generate
        for (row_index = 0; row_index < 12; row_index = row_index + 1) begin : g_row
            reg [39:0] row_u_i;
            reg [39:0] row_u_q;
            reg [39:0] row_k;

            pimc_clock_gate u_u_gate (
                .clk         (clk),
                .enable      (u_write[row_index]),
                .test_enable (scan_en),
                .gated_clk   (u_clk[row_index])
            );

            pimc_clock_gate u_k_gate (
                .clk         (clk),
                .enable      (k_write[row_index]),
                .test_enable (scan_en),
                .gated_clk   (k_clk[row_index])
            );

            always @(posedge u_clk[row_index]) begin
                row_u_i <= u_next_i[row_index];
                row_u_q <= u_next_q[row_index];
            end

            always @(posedge k_clk[row_index]) begin
                row_k <= {out_q[row_index % LANES], out_i[row_index % LANES]};
            end

            assign u_i[row_index] = row_u_i;
            assign u_q[row_index] = row_u_q;
            assign k[row_index] = row_k;
        end
    endgenerate

    // Magnitudes of this cycle's results, registered before they join the
    // maxima. A maximum is kept as the bit-wise OR of magnitudes, which has
    // the bit length of the largest.
    reg [43:0] alpha_part [0:LANES-1];
    reg        alpha_arrived;
    reg [43:0] sum_magnitude [0:LANES-1];
    reg [19:0] store_magnitude [0:LANES-1];
    reg [2:0]  magnitude_kind [0:LANES-1];
    reg [1:0]  magnitude_chain [0:LANES-1];
    reg        magnitude_keep [0:LANES-1];

    // Every lane ends its part of alpha in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            alpha_arrived <= 1'b0;
        end else begin
            alpha_arrived <= res_valid[0] && result_kind[0] == KIND_ALPHA;
        end
    end

    // With three lanes the parts of alpha load only as they arrive
    wire alpha_clk;

    generate
        if (LANES == 3) begin : g_alpha_gated
            pimc_clock_gate u_alpha_gate (
                .clk         (clk),
                .enable      (res_valid[0] && result_kind[0] == KIND_ALPHA),
                .test_enable (scan_en),
                .gated_clk   (alpha_clk)
            );
        end else begin : g_alpha_free
            assign alpha_clk = clk;
        end
    endgenerate

    always @(posedge alpha_clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            alpha_part[lane] <= result_i[lane];
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            magnitude_chain[lane] <= out_b[lane][1:0];
            if (out_kind[lane] == KIND_P) begin
                magnitude_keep[lane] <= used_wide[out_a[lane]] && used_wide[out_b[lane]];
            end else begin
                magnitude_keep[lane] <= used_wide[out_a[lane]];
            end
        end
    end

    reg [43:0] or_sum;
    reg [19:0] or_u;
    reg [19:0] or_k;
    reg [19:0] or_p;
    reg [19:0] or_w [0:3];
    reg [43:0] or_sum_next;
    reg [19:0] or_u_next;
    reg [19:0] or_k_next;
    reg [19:0] or_p_next;
    reg [19:0] or_w_next [0:3];
    reg [43:0] alpha_sum;
    reg        alpha_seen;
    reg        saturated_now;
    reg [3:0]  u_arrivals;
    reg [3:0]  store_arrivals;

    always @(*) begin
        or_sum_next = or_sum;
        or_u_next = or_u;
        or_k_next = or_k;
        or_p_next = or_p;
        for (row = 0; row < 4; row = row + 1) begin
            or_w_next[row] = or_w[row];
        end
        alpha_sum = 44'd0;
        alpha_seen = 1'b0;
        saturated_now = 1'b0;
        u_arrivals = 4'd0;
        store_arrivals = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            or_sum_next = or_sum_next | sum_magnitude[lane];
            if (res_valid[lane] && result_kind[lane] == KIND_U) begin
                u_arrivals = u_arrivals + 4'd1;
            end
            if (alpha_arrived) begin
                alpha_sum = alpha_sum + alpha_part[lane];
                alpha_seen = 1'b1;
            end
            if (store_valid[lane]) begin
                saturated_now = saturated_now | store_saturated[lane];
                if (out_kind[lane] == KIND_NORM || out_kind[lane] == KIND_K) begin
                    store_arrivals = store_arrivals + 4'd1;
                end
            end
            case (magnitude_kind[lane])
                KIND_NORM: begin
                    or_u_next = or_u_next | store_magnitude[lane];
                end
                KIND_K: begin
                    or_k_next = or_k_next | store_magnitude[lane];
                end
                KIND_P: begin
                    if (magnitude_keep[lane]) begin
                        or_p_next = or_p_next | store_magnitude[lane];
                    end
                end
                KIND_W: begin
                    if (magnitude_keep[lane]) begin
                        or_w_next[magnitude_chain[lane]] = or_w_next[magnitude_chain[lane]] | store_magnitude[lane];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Groups of the P pass. The upper triangle is taken column by column,
    // and a group takes up to LANES consecutive entries from different
    // covariance macros. The groups are fixed, so they form a table. An
    // entry is {j, i}, or -1 where a group has fewer members.
    function automatic integer group_field;
        input integer group_number;
        input integer lane_number;
        input integer lane_count;
        integer       row_number;
        integer       column_number;
        integer       group_now;
        integer       members;
        integer       macros;
        integer       macro_number;
        begin
            group_field = -1;
            group_now = 0;
            members = 0;
            macros = 0;
            for (column_number = 0; column_number < 12; column_number = column_number + 1) begin
                for (row_number = 0; row_number <= column_number; row_number = row_number + 1) begin
                    macro_number = (row_number + column_number) % 4;
                    if (members == lane_count || ((macros >> macro_number) & 1) == 1) begin
                        group_now = group_now + 1;
                        members = 0;
                        macros = 0;
                    end
                    if (group_now == group_number && members == lane_number) begin
                        group_field = column_number * 16 + row_number;
                    end
                    members = members + 1;
                    macros = macros | (1 << macro_number);
                end
            end
        end
    endfunction

    function automatic integer group_total;
        input integer lane_count;
        integer       group_number;
        begin
            group_total = 0;
            for (group_number = 0; group_number < 78; group_number = group_number + 1) begin
                if (group_field(group_number, 0, lane_count) >= 0) begin
                    group_total = group_number + 1;
                end
            end
        end
    endfunction

    localparam integer P_GROUP_COUNT = group_total(LANES);
    localparam [6:0]   P_GROUPS = P_GROUP_COUNT[6:0];

    wire [8:0] group_table [0:78*LANES-1];

    genvar group_index;
    genvar member_index;
    generate
        for (group_index = 0; group_index < 78; group_index = group_index + 1) begin : g_group
            for (member_index = 0; member_index < LANES; member_index = member_index + 1) begin : g_member
                localparam integer FIELD = group_field(group_index, member_index, LANES);
                assign group_table[group_index*LANES+member_index] = FIELD < 0 ? 9'd0 : {1'b1, FIELD[7:0]};
            end
        end
    endgenerate

    // Launch state
    reg [3:0]         launch_group;
    reg [3:0]         launch_column;
    reg [3:0]         done_count;
    reg [6:0]         pair_index;
    reg [2:0]         weight_launched;
    reg [LANES-1:0]   go_valid;
    reg [2:0]         go_kind;
    reg [LANES*4-1:0] go_a;
    reg [LANES*4-1:0] go_b;
    reg [LANES-1:0]   go_first;
    reg [LANES-1:0]   go_last;
    reg [LANES*2-1:0] go_macro;
    reg [LANES-1:0]   go_keep;
    reg [3:0]         launch_read;
    reg [23:0]        launch_raddr;
    reg [8:0]         member [0:LANES-1];
    reg               group_fits;
    reg               weight_go;
    reg               pair_go;
    integer           group_number;
    reg [3:0]         taken;
    reg [3:0]         entry_row;
    reg [3:0]         entry_column;
    reg [1:0]         entry_macro;
    reg [5:0]         entry_word;
    reg [2:0]         chain_number;
    integer           macro_number;

    // The group of the P pass in turn, and whether every macro it writes
    // has room
    always @(*) begin
        weight_go = phase == PW_PASS && launch_ok && word_ready && weight_launched != 3'd4;
        group_fits = 1'b1;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            member[lane] = 9'd0;
            for (group_number = 0; group_number < 78; group_number = group_number + 1) begin
                if (pair_index == group_number[6:0]) begin
                    member[lane] = group_table[group_number*LANES+lane];
                end
            end
            if (member[lane][8] && !room[member[lane][1:0] + member[lane][5:4]]) begin
                group_fits = 1'b0;
            end
        end
        pair_go = (phase == PW_PASS && launch_ok && !weight_go && group_fits || rescale_run && rescale_beat) && pair_index != P_GROUPS;
    end

    // Launch of lane operations
    always @(*) begin
        go_valid = {LANES{1'b0}};
        go_kind = 3'd0;
        go_a = {LANES*4{1'b0}};
        go_b = {LANES*4{1'b0}};
        go_first = {LANES{1'b0}};
        go_last = {LANES{1'b0}};
        go_macro = {LANES*2{1'b0}};
        go_keep = {LANES{1'b0}};
        launch_read = 4'd0;
        launch_raddr = 24'd0;
        launch_macros = 4'd0;
        taken = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            entry_row = launch_group * LANES[3:0] + lane[3:0];
            entry_column = launch_column;
            entry_macro = entry_row[1:0] + entry_column[1:0];
            entry_word = {entry_row, 1'b0} + {1'b0, entry_row} + {4'd0, entry_column[3:2]};
            chain_number = {1'b0, weight_launched[1:0]} + lane[2:0];
            case (phase)
                U_PASS: begin
                    if (launch_ok) begin
                        go_valid[lane] = 1'b1;
                        go_kind = KIND_U;
                        go_a[4*lane+:4] = entry_row;
                        go_b[4*lane+:4] = entry_column;
                        go_first[lane] = launch_column == 4'd0;
                        go_last[lane] = launch_column == 4'd11;
                        go_macro[2*lane+:2] = entry_macro;
                        go_keep[lane] = used_wide[entry_row] && used_wide[entry_column];
                        for (macro_number = 0; macro_number < 4; macro_number = macro_number + 1) begin
                            if (entry_macro == macro_number[1:0]) begin
                                launch_read[macro_number] = 1'b1;
                                launch_raddr[6*macro_number+:6] = entry_word;
                            end
                        end
                    end
                end
                ALPHA: begin
                    if (launch_ok) begin
                        go_valid[lane] = 1'b1;
                        go_kind = KIND_ALPHA;
                        go_a[4*lane+:4] = entry_row;
                        go_b[4*lane+:4] = entry_row;
                        go_first[lane] = launch_group == 4'd0;
                        go_last[lane] = launch_group == GROUPS - 4'd1;
                    end
                end
                K_PASS: begin
                    if (launch_ok) begin
                        go_valid[lane] = 1'b1;
                        go_kind = KIND_K;
                        go_a[4*lane+:4] = entry_row;
                        go_first[lane] = 1'b1;
                        go_last[lane] = 1'b1;
                    end
                end
                PW_PASS: begin
                    if (weight_go) begin
                        go_kind = KIND_W;
                        if (chain_number < 3'd4) begin
                            go_valid[lane] = 1'b1;
                            go_a[4*lane+:4] = word_index;
                            go_b[4*lane+:4] = {1'b0, chain_number};
                            go_first[lane] = 1'b1;
                            go_last[lane] = 1'b1;
                            taken = taken + 4'd1;
                        end
                    end
                end
                default: begin
                    go_kind = 3'd0;
                end
            endcase

            // Launch a group of the P pass or of a rescale. Only the valid
            // bits and the queue places wait for pair_go, which keeps the
            // room check off the path of the entry numbers.
            if (phase == PW_PASS && !weight_go || rescale_run) begin
                go_kind = KIND_P;
                go_a[4*lane+:4] = member[lane][3:0];
                go_b[4*lane+:4] = member[lane][7:4];
                go_first[lane] = 1'b1;
                go_last[lane] = 1'b1;
                entry_macro = member[lane][1:0] + member[lane][5:4];
                if (pair_go && member[lane][8]) begin
                    go_valid[lane] = 1'b1;
                    for (macro_number = 0; macro_number < 4; macro_number = macro_number + 1) begin
                        if (entry_macro == macro_number[1:0]) begin
                            launch_macros[macro_number] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    assign word_launched = phase == PW_PASS && go_kind == KIND_W && {1'b0, weight_launched} + taken == 4'd4;

    // Operand pipeline, two cycles to meet the covariance read data
    genvar            stage_index;
    reg [LANES-1:0]   stage_valid [0:6];
    reg [2:0]         stage_kind [0:4];
    reg [LANES*4-1:0] stage_a [0:6];
    reg [LANES*4-1:0] stage_b [0:6];
    reg [LANES-1:0]   stage_first [0:1];
    reg [LANES-1:0]   stage_last [0:1];
    reg [LANES*2-1:0] stage_macro [0:1];
    reg [LANES-1:0]   stage_keep [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid[0] <= {LANES{1'b0}};
            stage_valid[1] <= {LANES{1'b0}};
            stage_valid[2] <= {LANES{1'b0}};
            stage_valid[3] <= {LANES{1'b0}};
            stage_valid[4] <= {LANES{1'b0}};
            stage_valid[5] <= {LANES{1'b0}};
            stage_valid[6] <= {LANES{1'b0}};
        end else begin
            stage_valid[0] <= go_valid;
            stage_valid[1] <= stage_valid[0];
            stage_valid[2] <= stage_valid[1];
            stage_valid[3] <= stage_valid[2];
            stage_valid[4] <= stage_valid[3];
            stage_valid[5] <= stage_valid[4];
            stage_valid[6] <= stage_valid[5];
        end
    end

    // With three lanes each stage of the pipeline loads only behind a valid
    // operation. Its fields are read only with their valid flag.
    wire [6:0] stage_clk;

    generate
        if (LANES == 3) begin : g_stage_gated
            pimc_clock_gate u_launch_gate (
                .clk         (clk),
                .enable      (go_valid != {LANES{1'b0}}),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[0])
            );

            for (stage_index = 1; stage_index < 7; stage_index = stage_index + 1) begin : g_stage
                pimc_clock_gate u_stage_gate (
                    .clk         (clk),
                    .enable      (stage_valid[stage_index - 1] != {LANES{1'b0}}),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clk[stage_index])
                );
            end
        end else begin : g_stage_free
            assign stage_clk = {7{clk}};
        end
    endgenerate

    // Old P entries are read five cycles after the launch, to meet the products
    always @(posedge stage_clk[2]) begin
        stage_kind[2] <= stage_kind[1];
        stage_a[2] <= stage_a[1];
        stage_b[2] <= stage_b[1];
    end

    always @(posedge stage_clk[3]) begin
        stage_kind[3] <= stage_kind[2];
        stage_a[3] <= stage_a[2];
        stage_b[3] <= stage_b[2];
    end

    always @(posedge stage_clk[4]) begin
        stage_kind[4] <= stage_kind[3];
        stage_a[4] <= stage_a[3];
        stage_b[4] <= stage_b[3];
    end

    // A rescale takes the old entries straight to the store units, two
    // cycles after their read
    always @(posedge stage_clk[5]) begin
        stage_a[5] <= stage_a[4];
        stage_b[5] <= stage_b[4];
    end

    always @(posedge stage_clk[6]) begin
        stage_a[6] <= stage_a[5];
        stage_b[6] <= stage_b[5];
    end

    reg [3:0] old_row;
    reg [3:0] old_column;
    reg [1:0] old_macro;
    reg [5:0] old_word;
    integer   read_macro;

    always @(*) begin
        cov_read = launch_read;
        cov_raddr = launch_raddr;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            old_row = stage_a[4][4*lane+:4];
            old_column = stage_b[4][4*lane+:4];
            old_macro = old_row[1:0] + old_column[1:0];
            old_word = {old_row, 1'b0} + {1'b0, old_row} + {4'd0, old_column[3:2]};
            for (read_macro = 0; read_macro < 4; read_macro = read_macro + 1) begin
                if (stage_valid[4][lane] && stage_kind[4] == KIND_P && old_macro == read_macro[1:0]) begin
                    cov_read[read_macro] = 1'b1;
                    cov_raddr[6*read_macro+:6] = old_word;
                end
            end
        end
    end

    always @(posedge stage_clk[0]) begin
        stage_kind[0] <= go_kind;
        stage_a[0] <= go_a;
        stage_b[0] <= go_b;
        stage_first[0] <= go_first;
        stage_last[0] <= go_last;
        stage_macro[0] <= go_macro;
        stage_keep[0] <= go_keep;
    end

    always @(posedge stage_clk[1]) begin
        stage_kind[1] <= stage_kind[0];
        stage_a[1] <= stage_a[0];
        stage_b[1] <= stage_b[0];
        stage_first[1] <= stage_first[0];
        stage_last[1] <= stage_last[0];
        stage_macro[1] <= stage_macro[0];
        stage_keep[1] <= stage_keep[0];
    end

    reg [19:0] r_value;
    reg [3:0]  index_a;
    reg [3:0]  index_b;
    reg [39:0] u_entry;
    reg [3:0]  u_index;
    reg [39:0] k_at_a;
    reg [31:0] phi_at_b;
    reg [31:0] error_at_b;
    integer    entry;

    // Operands: a from the covariance, u, k or e; b from phi, r, u or k
    always @(*) begin
        rls_valid = rescale_run ? {LANES{1'b0}} : stage_valid[1];
        rls_first = stage_first[1];
        rls_last = stage_last[1];
        rls_macro = stage_macro[1];
        rls_keep = stage_keep[1];
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            index_a = stage_a[1][4*lane+:4];
            index_b = stage_b[1][4*lane+:4];
            u_index = stage_kind[1] == KIND_P ? index_b : index_a;
            u_entry = 40'd0;
            k_at_a = 40'd0;
            phi_at_b = 32'd0;
            for (entry = 0; entry < 12; entry = entry + 1) begin
                if (u_index == entry[3:0]) begin
                    u_entry = {u_q[entry][19:0], u_i[entry][19:0]};
                end
                if (index_a == entry[3:0]) begin
                    k_at_a = k[entry];
                end
                if (index_b == entry[3:0]) begin
                    phi_at_b = phi[entry];
                end
            end
            error_at_b = error[32*index_b[1:0]+:32];
            rls_conj[lane] = stage_kind[1] != KIND_U && stage_kind[1] != KIND_K;
            rls_a_from_cov[lane] = stage_kind[1] == KIND_U;
            rls_tag[TAG_WIDTH*lane+:TAG_WIDTH] = {stage_kind[1], index_b, index_a};
            case (stage_kind[1])
                KIND_ALPHA, KIND_K: begin
                    rls_operands[80*lane+:40] = u_entry;
                end
                KIND_P: begin
                    rls_operands[80*lane+:40] = k_at_a;
                end
                default: begin
                    rls_operands[80*lane+:40] = {{4{error_at_b[31]}}, error_at_b[31:16], {4{error_at_b[15]}}, error_at_b[15:0]};
                end
            endcase
            case (stage_kind[1])
                KIND_K: begin
                    rls_operands[80*lane+40+:40] = {20'd0, r_value};
                end
                KIND_P: begin
                    rls_operands[80*lane+40+:40] = u_entry;
                end
                KIND_W: begin
                    rls_operands[80*lane+40+:40] = k_at_a;
                end
                default: begin
                    rls_operands[80*lane+40+:40] = {{4{phi_at_b[31]}}, phi_at_b[31:16], {4{phi_at_b[15]}}, phi_at_b[15:0]};
                end
            endcase
        end
    end

    // Held rows of the P pass. Each flag is taken as the u pass reads the
    // stored diagonal, so a diagonal that the P pass writes cannot change it.
    reg [8:0]  held_shift;
    reg [18:0] held_mask;
    reg [11:0] held_rows;
    reg [11:0] diagonal_seen;
    integer    held_lane;
    integer    held_row;
    integer    held_index;
    integer    held_position;

    wire [15:0] held_wide = {4'd0, held_rows};

    // Mark the mantissa bits at or above bit D - E_P + 19
    always @(posedge clk) begin
        held_shift <= wide(delta_exp) - wide(exp_p) + 9'd19;
        for (held_position = 0; held_position < 19; held_position = held_position + 1) begin
            held_mask[held_position] <= $signed(held_shift) <= $signed(held_position[8:0]);
        end
    end

    // Find the diagonal entries among the lane operands
    always @(*) begin
        diagonal_seen = 12'd0;
        for (held_lane = 0; held_lane < LANES; held_lane = held_lane + 1) begin
            for (held_row = 0; held_row < 12; held_row = held_row + 1) begin
                if (stage_valid[1][held_lane] && stage_kind[1] == KIND_U
                    && stage_a[1][4*held_lane+:4] == held_row[3:0] && stage_b[1][4*held_lane+:4] == held_row[3:0]) begin
                    diagonal_seen[held_row] = 1'b1;
                end
            end
        end
    end

    // Compare each diagonal as it arrives, (t, t) from macro 2t mod 4, or
    // its rounded value when a load is folded into the u pass
    wire [159:0] diagonal_data = LANES == 3 && fold_run ? fold_data : cov_data;

    always @(posedge clk) begin
        for (held_index = 0; held_index < 12; held_index = held_index + 1) begin
            if (diagonal_seen[held_index]) begin
                held_rows[held_index] <= update_used[held_index] && !diagonal_data[40*((2*held_index)%4)+19]
                                         && |(diagonal_data[40*((2*held_index)%4)+:19] & held_mask);
            end
        end
    end

    // Store unit inputs: lane results, u sums to be rounded, or entries of a
    // rescale with no product and no division
    reg [3:0]  inject_group;
    reg [3:0]  inject_row;
    reg [3:0]  rescale_row;
    reg [3:0]  rescale_column;
    reg [1:0]  rescale_macro;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            inject_row = inject_group * LANES[3:0] + lane[3:0];
            rescale_row = stage_a[6][4*lane+:4];
            rescale_column = stage_b[6][4*lane+:4];
            rescale_macro = rescale_row[1:0] + rescale_column[1:0];
            if (phase == U_NORM) begin
                store_in_valid[lane] = 1'b1;
                store_in_kind[3*lane+:3] = KIND_NORM;
                store_in_index_a[4*lane+:4] = inject_row;
                store_in_index_b[4*lane+:4] = 4'd0;
                store_in_prod[88*lane+:88] = 88'd0;
                for (entry = 0; entry < 12; entry = entry + 1) begin
                    if (inject_row == entry[3:0]) begin
                        store_in_prod[88*lane+:88] = {{4{u_q[entry][39]}}, u_q[entry], {4{u_i[entry][39]}}, u_i[entry]};
                    end
                end
                store_in_old[40*lane+:40] = 40'd0;
                store_in_held[lane] = 1'b0;
            end else if (rescale_run) begin
                store_in_valid[lane] = stage_valid[6][lane];
                store_in_kind[3*lane+:3] = KIND_P;
                store_in_index_a[4*lane+:4] = rescale_row;
                store_in_index_b[4*lane+:4] = rescale_column;
                store_in_prod[88*lane+:88] = 88'd0;
                if (used_wide[rescale_row] && used_wide[rescale_column]) begin
                    store_in_old[40*lane+:40] = cov_data[40*rescale_macro+:40];
                end else begin
                    store_in_old[40*lane+:40] = 40'd0;
                end
                store_in_held[lane] = 1'b1;
            end else begin
                store_in_valid[lane] = res_valid[lane] && (result_kind[lane] == KIND_K || result_kind[lane] == KIND_P || result_kind[lane] == KIND_W);
                store_in_kind[3*lane+:3] = result_kind[lane];
                store_in_index_a[4*lane+:4] = result_a[lane];
                store_in_index_b[4*lane+:4] = result_b[lane];
                store_in_prod[88*lane+:88] = {result_q[lane], result_i[lane]};
                store_in_old[40*lane+:40] = result_old[lane];
                store_in_held[lane] = result_kind[lane] == KIND_P && result_a[lane] != result_b[lane]
                                      && (held_wide[result_a[lane]] || held_wide[result_b[lane]]);
            end
        end
    end

    // Reciprocal
    reg [43:0]  alpha_sum_held;
    reg [6:0]   r_exp;
    reg         recip_start;
    wire        recip_done;
    wire [19:0] recip_mant;
    wire [6:0]  recip_exp;

    pimc_dp_recip #(
        .FIXED (LANES == 3)
    ) u_recip (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (recip_start),
        .phi_u    (alpha_sum_held),
        .exp_u    (exp_u),
        .lambda_m (lambda_m),
        .done     (recip_done),
        .r_mant   (recip_mant),
        .r_exp    (recip_exp)
    );

    // Exponent arithmetic of the passes
    reg [5:0]  exp_p_next;
    reg [5:0]  exp_w_next [0:3];
    reg [5:0]  length_k;
    reg [5:0]  length_e [0:3];
    reg [2:0]  step;
    reg        pass_seen;

    function automatic [4:0] length20;
        input [19:0] value;
        integer      bit_index;
        begin
            length20 = 5'd0;
            for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    length20 = bit_index[4:0] + 5'd1;
                end
            end
        end
    endfunction

    function automatic [4:0] length16;
        input [15:0] value;
        integer      bit_index;
        begin
            length16 = 5'd0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    length16 = bit_index[4:0] + 5'd1;
                end
            end
        end
    endfunction

    // Reseed delta mantissa
    reg        seed_waiting;
    reg        seed_late;
    reg [8:0]  seed_shift;
    reg [19:0] seed_mant;
    reg [5:0]  rescale_exp;

    // A delta that does not fit at E_P raises E_P to D + 2 first, through a
    // rescale of every used entry. The test E_P <= D is that of a delta
    // mantissa of 2^19 or more.
    wire       rescale_need = seed_waiting && $signed(exp_p) <= $signed(command_delta) && $signed(exp_p) < $signed(rescale_exp);

    // With three lanes a rescale at the snapshot of an update is folded into
    // its u pass, which rounds each entry on its way to the lanes and writes
    // it back. A load at a boundary that starts no update rescales alone.
    wire       fold_begin = LANES == 3 && rescale_need && snapshot;
    wire       rescale_begin = rescale_need && !fold_begin;

    // Load folded into the u pass
    wire [3:0]  fold_slot;
    wire [19:0] fold_largest;
    reg  [19:0] fold_part;
    reg  [8:0]  fold_distance;
    reg  [8:0]  fold_seed_shift;
    reg  [3:0]  replace_row;
    reg  [3:0]  replace_column;
    reg  [1:0]  replace_macro;
    reg  [3:0]  write_row;
    reg  [3:0]  write_column;
    reg  [1:0]  write_macro;
    integer     replace_lane;
    integer     replace_index;
    integer     write_lane;
    integer     write_index;
    integer     part_index;

    always @(*) begin
        fold_distance = wide(rescale_exp) - wide(exp_p);
        fold_seed_shift = 9'd19 + wide(command_delta) - wide(rescale_exp);
    end

    generate
        if (LANES == 3) begin : g_fold
            reg        active;
            reg [3:0]  slot;
            reg [4:0]  shift;
            reg [19:0] delta;
            reg [19:0] largest;
            wire       setting_clk;
            wire       maximum_clk;

            always @(posedge clk) begin
                if (!rst_n) begin
                    active <= 1'b0;
                end else if (fold_begin) begin
                    active <= 1'b1;
                end else if (phase == U_SCALE && step == 3'd2) begin
                    active <= 1'b0;
                end
            end

            // Take the settings with the load
            pimc_clock_gate u_setting_gate (
                .clk         (clk),
                .enable      (fold_begin),
                .test_enable (scan_en),
                .gated_clk   (setting_clk)
            );

            always @(posedge setting_clk) begin
                slot <= load_slot;
                shift <= fold_distance > 9'd21 ? 5'd21 : fold_distance[4:0];
                if (!fold_seed_shift[8] && fold_seed_shift >= 9'd19) begin
                    delta <= 20'h7FFFF;
                end else begin
                    delta <= 20'd1 << fold_seed_shift[4:0];
                end
            end

            // Keep the largest rounded entry for the exponent of the next pass
            pimc_clock_gate u_maximum_gate (
                .clk         (clk),
                .enable      (fold_begin || fold_we != 4'd0),
                .test_enable (scan_en),
                .gated_clk   (maximum_clk)
            );

            always @(posedge maximum_clk) begin
                if (fold_begin) begin
                    largest <= 20'd0;
                end else begin
                    largest <= largest | fold_part;
                end
            end

            assign fold_run = active;
            assign fold_slot = slot;
            assign fold_shift = shift;
            assign fold_delta = delta;
            assign fold_largest = largest;
        end else begin : g_no_fold
            assign fold_run = 1'b0;
            assign fold_slot = 4'd0;
            assign fold_shift = 5'd0;
            assign fold_delta = 20'd0;
            assign fold_largest = 20'd0;
        end
    endgenerate

    // Entries read this cycle that the loaded slot's reseed replaces
    // Each block below has temporaries of its own, because synthesis reads a
    // temporary that two blocks assign as one signal with two drivers.
    always @(*) begin
        fold_replace = 4'd0;
        fold_seed = 4'd0;
        for (replace_lane = 0; replace_lane < LANES; replace_lane = replace_lane + 1) begin
            replace_row = stage_a[0][4*replace_lane+:4];
            replace_column = stage_b[0][4*replace_lane+:4];
            replace_macro = replace_row[1:0] + replace_column[1:0];
            for (replace_index = 0; replace_index < 4; replace_index = replace_index + 1) begin
                if (replace_macro == replace_index[1:0] && (replace_row == fold_slot || replace_column == fold_slot)) begin
                    fold_replace[replace_index] = 1'b1;
                    fold_seed[replace_index] = replace_row == replace_column;
                end
            end
        end
    end

    // Write each used entry back once at its own address, without its mirror,
    // since the u pass reads both halves
    always @(*) begin
        fold_we = 4'd0;
        fold_waddr = 24'd0;
        for (write_lane = 0; write_lane < LANES; write_lane = write_lane + 1) begin
            write_row = stage_a[1][4*write_lane+:4];
            write_column = stage_b[1][4*write_lane+:4];
            write_macro = write_row[1:0] + write_column[1:0];
            for (write_index = 0; write_index < 4; write_index = write_index + 1) begin
                if (LANES == 3 && fold_run && stage_valid[1][write_lane] && stage_kind[1] == KIND_U && stage_keep[1][write_lane]
                    && write_macro == write_index[1:0]) begin
                    fold_we[write_index] = 1'b1;
                    fold_waddr[6*write_index+:6] = {write_row, 1'b0} + {1'b0, write_row} + {4'd0, write_column[3:2]};
                end
            end
        end
    end

    // Largest rounded entry written back this cycle
    always @(*) begin
        fold_part = 20'd0;
        for (part_index = 0; part_index < 4; part_index = part_index + 1) begin
            if (fold_we[part_index]) begin
                fold_part = fold_part | magnitude20(fold_data[40*part_index+:20]) | magnitude20(fold_data[40*part_index+20+:20]);
            end
        end
    end
    wire       rescale_done = rescale_run && pair_index == P_GROUPS && drained;

    // Hold the slots of a rescale while it runs, else those of the update.
    // A register rather than a select keeps the many readers of the slots
    // off the rescale controls.
    always @(posedge clk) begin
        if (rescale_begin) begin
            update_used <= slot_used & ~(12'd1 << load_slot);
        end else if (rescale_run && !rescale_done) begin
            update_used <= update_used;
        end else if (snapshot) begin
            update_used <= slot_used;
        end else if (rescale_done) begin
            update_used <= snap_used;
        end
    end

    // A rescale launches a group every cycle with two lanes and every other
    // cycle with three. Its stores then keep every write queue at two entries
    // or fewer, so it does not wait for room.
    always @(posedge clk) begin
        if (rescale_begin) begin
            rescale_beat <= 1'b1;
        end else begin
            rescale_beat <= LANES == 2 || !rescale_beat;
        end
    end

    always @(*) begin
        seed_shift = 9'd19 + wide(command_delta) - wide(exp_p);
        if (!seed_shift[8] && seed_shift >= 9'd19) begin
            seed_mant = 20'h7FFFF;
        end else if (seed_shift[8]) begin
            seed_mant = 20'd1;
        end else begin
            seed_mant = 20'd1 << seed_shift[4:0];
        end
    end

    // Bus access of the exponent registers
    reg        win_served;
    reg        exp_write;
    reg [3:0]  exp_write_index;
    reg [5:0]  exp_write_value;
    reg [5:0]  exp_write_weight;
    reg [5:0]  win_read;
    wire [3:0] win_index = win_addr[3:0];
    wire [5:0] win_value = win_wdata;
    wire [5:0] win_weight_value = $signed(win_value) > $signed(6'd19) ? 6'd19 : win_value;
    wire       win_go = win_req && win_addr[4] && !win_served;

    always @(*) begin
        case (win_index)
            4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: win_read = exp_w[win_index[2:0]];
            4'd8: win_read = exp_p;
            4'd9: win_read = exp_k;
            4'd10: win_read = exp_u;
            4'd11: win_read = {5'd0, bank};
            default: win_read = 6'd0;
        endcase
    end

    // Sequencer
    integer chain;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            bank <= 1'b0;
            update_count <= 16'd0;
            ev_update_done <= 1'b0;
            ev_saturated <= 1'b0;
            want_error <= 1'b0;
            recip_start <= 1'b0;
            seed_start <= 1'b0;
            zero_start <= 1'b0;
            seed_waiting <= 1'b0;
            seed_late <= 1'b0;
            rescale_run <= 1'b0;
            pass_start <= 1'b0;
            win_ack <= 1'b0;
            win_served <= 1'b0;
            exp_write <= 1'b0;
        end else begin
            ev_update_done <= 1'b0;
            ev_saturated <= saturated_now;
            recip_start <= 1'b0;
            seed_start <= 1'b0;
            zero_start <= 1'b0;
            pass_start <= 1'b0;
            win_ack <= 1'b0;

            // Bank swap at a boundary sample
            if (boundary_now && phase == DONE) begin
                phase <= IDLE;
                bank <= !bank;
                update_count <= update_count + 16'd1;
                ev_update_done <= 1'b1;
            end

            // Reseed of a loaded slot
            if (load_go) begin
                seed_waiting <= 1'b1;
            end
            if (seed_waiting) begin
                seed_waiting <= 1'b0;
                zero_start <= 1'b1;
            end
            if (rescale_begin) begin
                rescale_run <= 1'b1;
            end
            if (rescale_done) begin
                rescale_run <= 1'b0;
                seed_late <= 1'b1;
            end
            if (seed_waiting && !rescale_begin && !fold_begin || seed_late) begin
                seed_late <= 1'b0;
                seed_start <= 1'b1;
            end

            if (error_load) begin
                want_error <= 1'b0;
            end

            case (phase)
                IDLE: begin
                    if (snapshot) begin
                        phase <= SEED_WAIT;
                        want_error <= 1'b1;
                    end
                end
                SEED_WAIT: begin
                    if (!load_go && !seed_waiting && !rescale_run && !seed_late && !seed_start && !seed_busy && !zero_busy) begin
                        phase <= U_PASS;
                    end
                end
                U_PASS: begin
                    if (launch_ok && launch_column == 4'd11 && launch_group == GROUPS - 4'd1) begin
                        phase <= U_WAIT;
                    end
                end
                U_WAIT: begin
                    if (done_count + u_arrivals == 4'd12) begin
                        phase <= U_SCALE;
                    end
                end
                U_SCALE: begin
                    if (step == 3'd2) begin
                        phase <= U_NORM;
                    end
                end
                U_NORM: begin
                    if (inject_group == GROUPS - 4'd1) begin
                        phase <= U_NORM_WAIT;
                    end
                end
                U_NORM_WAIT: begin
                    if (done_count + store_arrivals == 4'd12) begin
                        phase <= ALPHA;
                    end
                end
                ALPHA: begin
                    if (launch_ok && launch_group == GROUPS - 4'd1) begin
                        phase <= ALPHA_WAIT;
                    end
                end
                ALPHA_WAIT: begin
                    if (alpha_seen) begin
                        phase <= RECIP;
                        recip_start <= 1'b1;
                    end
                end
                RECIP: begin
                    if (recip_done) begin
                        phase <= K_PASS;
                    end
                end
                K_PASS: begin
                    if (launch_ok && launch_group == GROUPS - 4'd1) begin
                        phase <= K_WAIT;
                    end
                end
                K_WAIT: begin
                    if (done_count + store_arrivals == 4'd12) begin
                        phase <= PREPARE;
                    end
                end
                PREPARE: begin
                    if (step == 3'd5) begin
                        phase <= PW_PASS;
                        pass_start <= 1'b1;
                    end
                end
                PW_PASS: begin
                    if (pass_seen && !pass_busy && pair_index == P_GROUPS) begin
                        phase <= PW_WAIT;
                    end
                end
                PW_WAIT: begin
                    if (drained) begin
                        phase <= DONE;
                    end
                end
                default: begin
                end
            endcase

            // Bus accesses of exponents
            if (!win_req) begin
                win_served <= 1'b0;
            end
            exp_write <= win_go && win_we;
            if (win_go) begin
                win_served <= 1'b1;
                win_ack <= 1'b1;
            end
        end
    end

    // Counters of the sequence
    always @(posedge clk) begin
        if (phase == SEED_WAIT || phase == U_WAIT || phase == U_NORM_WAIT || phase == ALPHA_WAIT || phase == RECIP) begin
            launch_group <= 4'd0;
            launch_column <= 4'd0;
        end else if (launch_ok && phase == U_PASS) begin
            if (launch_column == 4'd11) begin
                launch_column <= 4'd0;
                launch_group <= launch_group + 4'd1;
            end else begin
                launch_column <= launch_column + 4'd1;
            end
        end else if (launch_ok && (phase == ALPHA || phase == K_PASS)) begin
            launch_group <= launch_group + 4'd1;
        end

        if (phase == SEED_WAIT || phase == U_SCALE || phase == RECIP) begin
            done_count <= 4'd0;
        end else if (phase == U_PASS || phase == U_WAIT) begin
            done_count <= done_count + u_arrivals;
        end else begin
            done_count <= done_count + store_arrivals;
        end

        if (phase == U_SCALE) begin
            inject_group <= 4'd0;
        end else if (phase == U_NORM) begin
            inject_group <= inject_group + 4'd1;
        end
    end

    reg [5:0]  length_e_next [0:3];
    reg [5:0]  exp_w_choice [0:3];
    reg [8:0]  candidate_old [0:3];
    reg [8:0]  candidate_new [0:3];
    reg [15:0] error_max [0:3];

    always @(*) begin
        for (chain = 0; chain < 4; chain = chain + 1) begin
            error_max[chain] = magnitude16(error[32*chain+:16]) | magnitude16(error[32*chain+16+:16]);
            length_e_next[chain] = {1'b0, length16(error_max[chain])};
            if ($signed(candidate_old[chain]) > $signed(candidate_new[chain])) begin
                exp_w_choice[chain] = clamp_exp(candidate_old[chain], 9'h1E0, 9'd19);
            end else begin
                exp_w_choice[chain] = clamp_exp(candidate_new[chain], 9'h1E0, 9'd19);
            end
        end
    end

    always @(posedge clk) begin
        if (phase == PREPARE || phase == U_SCALE) begin
            step <= step + 3'd1;
        end else begin
            step <= 3'd0;
        end
        pass_seen <= phase == PW_PASS && (pass_seen || pass_busy);
    end

    // Settings of the passes, loaded in a few cycles of an update
    wire setting_clk;

    pimc_clock_gate u_setting_gate (
        .clk         (clk),
        .enable      (phase == U_SCALE || phase == K_PASS || phase == PREPARE || load_go || seed_waiting || seed_late
                      || alpha_seen || recip_done),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
    );

    always @(posedge setting_clk) begin
        if (load_go) begin
            command_delta <= cfg_delta_exp;
            rescale_exp <= clamp_exp(wide(cfg_delta_exp) + 9'd2, 9'h1E0, 9'd31);
        end
        if (seed_waiting) begin
            seed_slot <= load_slot;
            zero_slot <= load_slot;
        end
        if (seed_waiting || seed_late) begin
            seed_delta <= seed_mant;
        end
        if (alpha_seen) begin
            alpha_sum_held <= alpha_sum;
        end
        if (recip_done) begin
            r_value <= recip_mant;
            r_exp <= recip_exp;
        end

        // Step 1, after the maxima have settled: bit lengths and the exponent of P
        if (phase == PREPARE && step == 3'd1) begin
            length_k <= {1'b0, length20(or_k)};
            exp_p_next <= clamp_exp(wide(exp_p) + {4'd0, length_p} - 9'd18, 9'h1E0, 9'd31);
            for (chain = 0; chain < 4; chain = chain + 1) begin
                length_e[chain] <= length_e_next[chain];
            end
        end

        // Step 2: the two candidate exponents of each weight vector
        if (phase == PREPARE && step == 3'd2) begin
            for (chain = 0; chain < 4; chain = chain + 1) begin
                candidate_old[chain] <= wide(exp_w[{bank, chain[1:0]}]) + {4'd0, length_w[{bank, chain[1:0]}]} - 9'd18;
                candidate_new[chain] <= wide(exp_k) + {3'd0, length_k} + {3'd0, length_e[chain]} - 9'd32;
            end
        end

        // Step 3: exponents of the weights
        if (phase == PREPARE && step == 3'd3) begin
            for (chain = 0; chain < 4; chain = chain + 1) begin
                exp_w_next[chain] <= exp_w_choice[chain];
            end
        end

        // Step 4: shifts
        if (phase == PREPARE && step == 3'd4) begin
            shift_old_p <= {{2{exp_p[5]}}, exp_p} - {{2{exp_p_next[5]}}, exp_p_next} + 8'd20;
            shift_prod_p <= {{2{exp_k[5]}}, exp_k} + {{2{exp_u[5]}}, exp_u} - {{2{exp_p_next[5]}}, exp_p_next} + 8'd1;
            delta_bit <= clamp_exp(wide(delta_exp) - wide(exp_p_next) + 9'd39, 9'd0, 9'd46);
            for (chain = 0; chain < 4; chain = chain + 1) begin
                shift_old_w[8*chain+:8] <= {{2{exp_w[{bank, chain[1:0]}][5]}}, exp_w[{bank, chain[1:0]}]} - {{2{exp_w_next[chain][5]}}, exp_w_next[chain]} + 8'd20;
                shift_prod_w[8*chain+:8] <= {{2{exp_k[5]}}, exp_k} - {{2{exp_w_next[chain][5]}}, exp_w_next[chain]} + 8'd5;
            end
        end

        // Shift of a rescale to D + 2
        if (rescale_begin) begin
            shift_old_p <= {{2{exp_p[5]}}, exp_p} - {{2{rescale_exp[5]}}, rescale_exp} + 8'd20;
        end

        // Shift of the u rounding, after its exponent
        if (phase == U_SCALE && step == 3'd2) begin
            shift_u <= {{2{exp_p[5]}}, exp_p} - {{2{exp_u[5]}}, exp_u} + 8'd5;
        end
        if (phase == K_PASS && launch_group == 4'd0) begin
            shift_k <= {r_exp[6], r_exp} + {{2{exp_u[5]}}, exp_u} - {{2{exp_k[5]}}, exp_k} + 8'd1;
        end
    end

    // Covariance and weight pass bookkeeping
    always @(posedge clk) begin
        if (rescale_begin || phase == PREPARE) begin
            pair_index <= 7'd0;
        end else if (pair_go) begin
            pair_index <= pair_index + 7'd1;
        end

        if (!rst_n || word_launched) begin
            weight_launched <= 3'd0;
        end else if (phase == PW_PASS && go_kind == KIND_W) begin
            weight_launched <= weight_launched + taken[2:0];
        end
    end

    // Magnitudes and maxima
    // A magnitude is zero unless a result or store came in the cycle before,
    // which the two flags mark. The gate also opens in reset, so that no
    // stale magnitude survives it.
    reg  sum_arrived;
    reg  store_arrived;
    wire maximum_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_arrived <= 1'b0;
            store_arrived <= 1'b0;
        end else begin
            sum_arrived <= u_arrivals != 4'd0;
            store_arrived <= store_valid != {LANES{1'b0}};
        end
    end

    pimc_clock_gate u_maximum_gate (
        .clk         (clk),
        .enable      (!rst_n || u_arrivals != 4'd0 || sum_arrived || store_valid != {LANES{1'b0}} || store_arrived
                      || phase == SEED_WAIT || phase == PREPARE || seed_waiting),
        .test_enable (scan_en),
        .gated_clk   (maximum_clk)
    );

    always @(posedge maximum_clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (res_valid[lane] && result_kind[lane] == KIND_U) begin
                sum_magnitude[lane] <= magnitude44(result_i[lane]) | magnitude44(result_q[lane]);
            end else begin
                sum_magnitude[lane] <= 44'd0;
            end
            if (store_valid[lane]) begin
                store_magnitude[lane] <= magnitude20(out_i[lane]) | magnitude20(out_q[lane]);
                magnitude_kind[lane] <= out_kind[lane];
            end else begin
                store_magnitude[lane] <= 20'd0;
                magnitude_kind[lane] <= 3'd0;
            end
        end

        if (phase == SEED_WAIT) begin
            or_sum <= 44'd0;
            or_u <= 20'd0;
            or_k <= 20'd0;
        end else begin
            or_sum <= or_sum_next;
            or_u <= or_u_next;
            or_k <= or_k_next;
        end

        if (rescale_begin) begin
            or_p <= 20'd0;
        end else if (phase == PREPARE) begin
            or_p <= 20'd0;
            for (chain = 0; chain < 4; chain = chain + 1) begin
                or_w[chain] <= 20'd0;
            end
        end else begin
            or_p <= or_p_next;
            for (chain = 0; chain < 4; chain = chain + 1) begin
                or_w[chain] <= or_w_next[chain];
            end
        end
    end

    // Exponents and bit lengths, set in a few phases of an update, by a
    // reseed or by the bus
    wire exponent_clk;

    pimc_clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (!rst_n || phase == U_SCALE || phase == RECIP || phase == PREPARE || phase == PW_WAIT || load_go
                      || seed_waiting || seed_late || rescale_run || exp_write || bus_wrote),
        .test_enable (scan_en),
        .gated_clk   (exponent_clk)
    );

    always @(posedge exponent_clk) begin
        if (!rst_n) begin
            exp_p <= 6'd0;
            exp_k <= 6'd0;
            exp_u <= 6'd0;
            length_p <= 5'd0;
            for (chain = 0; chain < 8; chain = chain + 1) begin
                exp_w[chain] <= 6'h20;
                length_w[chain] <= 5'd0;
            end
        end else begin
            // Reseed of a loaded slot
            if (load_go && load_first) begin
                exp_p <= clamp_exp(wide(cfg_delta_exp) + 9'd2, 9'h1E0, 9'd31);
                length_p <= 5'd0;
            end
            if (rescale_done) begin
                exp_p <= rescale_exp;
                length_p <= length20(or_p);
            end
            if ((seed_waiting && !rescale_begin && !fold_begin || seed_late) && length20(seed_mant) > length_p) begin
                length_p <= length20(seed_mant);
            end
            if (fold_begin) begin
                exp_p <= rescale_exp;
            end
            if (LANES == 3 && fold_run && phase == U_SCALE && step == 3'd0) begin
                length_p <= length20(fold_largest);
            end

            // End of the passes
            if (phase == PW_WAIT && drained) begin
                exp_p <= exp_p_next;
                length_p <= length20(or_p);
                for (chain = 0; chain < 4; chain = chain + 1) begin
                    length_w[{!bank, chain[1:0]}] <= length20(or_w[chain]);
                end
            end

            // Exponents set by the sequence
            if (phase == U_SCALE && step == 3'd1) begin
                exp_u <= clamp_exp(wide(exp_p) + {3'd0, length44(or_sum)} - 9'd33, 9'h1E0, 9'd31);
            end
            if (phase == PREPARE && step == 3'd4) begin
                for (chain = 0; chain < 4; chain = chain + 1) begin
                    exp_w[{!bank, chain[1:0]}] <= exp_w_next[chain];
                end
            end
            if (phase == RECIP && recip_done) begin
                exp_k <= clamp_exp({{2{recip_exp[6]}}, recip_exp} + wide(exp_u) + {4'd0, length20(or_u)} - 9'd19, 9'h1E0, 9'd31);
            end

            // Bus writes, after the sequence's own
            if (exp_write) begin
                if (exp_write_index < 4'd8) begin
                    exp_w[exp_write_index[2:0]] <= exp_write_weight;
                end else if (exp_write_index == 4'd8) begin
                    exp_p <= exp_write_value;
                end else if (exp_write_index == 4'd9) begin
                    exp_k <= exp_write_value;
                end else if (exp_write_index == 4'd10) begin
                    exp_u <= exp_write_value;
                end
            end
            if (bus_wrote && bus_wrote_length > length_w[{bus_wrote_bank, bus_wrote_chain}]) begin
                length_w[{bus_wrote_bank, bus_wrote_chain}] <= bus_wrote_length;
            end
        end
    end

    // Bus registers of the exponent window
    // The read data is zero outside the answer, so the gate also opens in the
    // cycle after the answer, to clear it, and in reset.
    wire window_clk;

    pimc_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (!rst_n || win_go || win_ack),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (!rst_n) begin
            win_rdata <= 32'd0;
        end else if (win_go) begin
            win_rdata <= {{26{win_read[5]}}, win_read};
        end else begin
            win_rdata <= 32'd0;
        end
        if (win_go) begin
            exp_write_index <= win_index;
            exp_write_value <= win_value;
            exp_write_weight <= win_weight_value;
        end
    end

endmodule
