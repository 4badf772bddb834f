// Bus interface, aclk side

module pimc_regs_bus (
    input  wire        aclk,
    input  wire        aresetn,
    input  wire        bus_rst_n,
    input  wire        core_rst_early_n,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    // Ignore address bits [1:0]
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         irq,

    output reg         bus_toggle,
    output reg         bus_req,
    output reg         bus_req_we,
    output reg  [15:2] bus_req_addr,
    output reg  [31:0] bus_req_wdata,
    output reg  [1:0]  bus_req_strb,

    input  wire        core_up,
    input  wire        core_idle,
    input  wire        core_done,
    input  wire        core_err,
    input  wire [31:0] core_rdata,
    input  wire [7:0]  ev_sticky
);

    localparam [31:0] BLOCK_ID = 32'h50494D43;
    localparam [1:0]  OKAY = 2'b00;
    localparam [1:0]  SLVERR = 2'b10;

    // Hold accepted requests
    reg        aw_held;
    reg [15:2] aw_addr;
    reg        w_held;
    reg [31:0] w_data;
    reg [3:0]  w_strb;
    reg        ar_held;
    reg [15:2] ar_addr;
    reg        write_abort;
    reg        read_abort;
    reg        core_up_seen;
    reg        ev_copy;
    reg        bvalid;
    reg        rvalid;
    reg        busy_core;
    reg        busy_write;

    reg [7:0]  irq_status;
    reg [7:0]  irq_enable;

    // Accept requests only while both domains run.
    // The synchronized bus reset falls one edge before the interface takes it, so no request is
    // accepted at the edge at which the reset clears it.
    wire port_up = bus_rst_n & core_up_seen;

    assign s_axi_awready = port_up & ~aw_held;
    assign s_axi_wready = port_up & ~w_held;
    assign s_axi_arready = port_up & ~ar_held;

    // Drive the response valids low while the bus reset is low and until the interface runs.
    // The raw reset gates only these two outputs and reaches no flop.
    wire valid_up = aresetn & bus_rst_n;

    assign s_axi_bvalid = bvalid & valid_up;
    assign s_axi_rvalid = rvalid & valid_up;

    // Choose the next request, writes first
    wire write_complete = aw_held & w_held & ~bvalid;
    wire read_complete = ar_held & ~rvalid;
    wire pick_write = ~busy_core & write_complete;
    wire pick_read = ~busy_core & ~write_complete & read_complete;
    wire pick_any = pick_write | pick_read;
    wire [15:2] pick_addr = pick_write ? aw_addr : ar_addr;
    wire pick_abort = pick_write ? write_abort : read_abort;

    // Decode the chosen address
    wire [3:0] region = pick_addr[15:12];
    wire [9:0] word = pick_addr[11:2];
    wire [4:0] reg_index = pick_addr[6:2];
    wire in_reg_page = (region == 4'd0) & (pick_addr[11:7] == 5'd0) & (reg_index <= 5'd16);
    wire is_id = in_reg_page & (reg_index == 5'd0);
    wire is_irq_status = in_reg_page & (reg_index == 5'd7);
    wire is_irq_enable = in_reg_page & (reg_index == 5'd8);
    wire is_core_reg = in_reg_page & ~is_id & ~is_irq_status & ~is_irq_enable;
    wire in_dictionary = (region == 4'd1) & (word < 10'd64);
    wire in_mantissas = (region == 4'd2) & (word < 10'd192);
    wire in_exponents = (region == 4'd2) & (word[9:4] == 6'b100000) & (word[3:0] < 4'd12);
    wire is_bank_exponent = in_exponents & (word[3:0] == 4'd11);
    wire in_covariance = (region == 4'd3) & (word < 10'd288);
    wire in_terms = (region == 4'd4) & (word < 10'd24);
    wire full_strobe = (w_strb == 4'b1111);

    // Answer writes to read-only words here
    wire write_ignored = is_id | in_covariance | in_terms | is_bank_exponent;
    wire write_to_window = in_dictionary | in_mantissas | (in_exponents & ~is_bank_exponent);
    wire write_to_core = is_core_reg | (write_to_window & full_strobe);
    wire write_local = is_irq_status | is_irq_enable | write_ignored;
    wire read_to_core = is_core_reg | in_dictionary | in_mantissas | in_exponents | in_covariance | in_terms;
    wire read_local = is_id | is_irq_status | is_irq_enable;

    wire to_core = pick_write ? write_to_core : read_to_core;
    wire is_local = pick_write ? write_local : read_local;
    wire fail_now = pick_abort | ~core_up | (~to_core & ~is_local);
    wire start_core = pick_any & ~fail_now & to_core & core_idle;
    wire finish_local = pick_any & ~fail_now & is_local;
    wire finish_error = pick_any & fail_now;

    wire core_finished = busy_core & core_up & core_done;
    wire core_lost = busy_core & ~core_up;

    reg [31:0] local_rdata;

    always @(*) begin
        local_rdata = 32'd0;
        if (is_id) begin
            local_rdata = BLOCK_ID;
        end
        if (is_irq_status) begin
            local_rdata = {24'd0, irq_status};
        end
        if (is_irq_enable) begin
            local_rdata = {24'd0, irq_enable};
        end
    end

    // Copy the events that the core holds.
    // The core drops what it holds at every aclk edge, so every event is copied at one edge only. At
    // the first edge after the reset ends the core holds events from the reset, which are not copied.
    wire [7:0] ev_take = ev_sticky & {8{ev_copy}};
    wire write_irq_status = finish_local & pick_write & is_irq_status & w_strb[0];
    wire write_irq_enable = finish_local & pick_write & is_irq_enable & w_strb[0];
    wire [7:0] status_cleared = write_irq_status ? (irq_status & ~w_data[7:0]) : irq_status;
    wire [7:0] status_next = status_cleared | ev_take;
    wire [7:0] enable_next = write_irq_enable ? w_data[7:0] : irq_enable;

    // Toggle the phase reference
    always @(posedge aclk) begin
        if (!bus_rst_n) begin
            bus_toggle <= 1'b0;
        end else begin
            bus_toggle <= ~bus_toggle;
        end
    end

    // Update interrupt status and line
    always @(posedge aclk) begin
        if (!bus_rst_n) begin
            ev_copy <= 1'b0;
            irq_status <= 8'd0;
            irq_enable <= 8'd0;
            irq <= 1'b0;
        end else begin
            ev_copy <= 1'b1;
            irq_status <= status_next;
            irq_enable <= enable_next;
            irq <= |(status_next & enable_next);
        end
    end

    // Sample the core state.
    // The second stage of the core's synchronizer sampled at an aclk edge equals core_up in the clk
    // cycle that ends at the next aclk edge, so the readies are low at every aclk edge at which the
    // core counts as in reset.
    always @(posedge aclk) begin
        if (!bus_rst_n) begin
            core_up_seen <= 1'b0;
        end else begin
            core_up_seen <= core_rst_early_n;
        end
    end

    // Take address and data
    always @(posedge aclk) begin
        if (!bus_rst_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            ar_held <= 1'b0;
        end else begin
            if (s_axi_awvalid && s_axi_awready) begin
                aw_held <= 1'b1;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                w_held <= 1'b1;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                ar_held <= 1'b1;
            end
            if (bvalid && s_axi_bready) begin
                aw_held <= 1'b0;
                w_held <= 1'b0;
            end
            if (rvalid && s_axi_rready) begin
                ar_held <= 1'b0;
            end
        end
    end

    always @(posedge aclk) begin
        if (s_axi_awvalid && s_axi_awready) begin
            aw_addr <= s_axi_awaddr[15:2];
        end
        if (s_axi_wvalid && s_axi_wready) begin
            w_data <= s_axi_wdata;
            w_strb <= s_axi_wstrb;
        end
        if (s_axi_arvalid && s_axi_arready) begin
            ar_addr <= s_axi_araddr[15:2];
        end
    end

    // Mark requests that met a core reset
    always @(posedge aclk) begin
        if (!bus_rst_n) begin
            write_abort <= 1'b0;
            read_abort <= 1'b0;
        end else begin
            if (!core_up && (aw_held || w_held) && !bvalid) begin
                write_abort <= 1'b1;
            end
            if (!core_up && ar_held && !rvalid) begin
                read_abort <= 1'b1;
            end
            if (bvalid && s_axi_bready) begin
                write_abort <= 1'b0;
            end
            if (rvalid && s_axi_rready) begin
                read_abort <= 1'b0;
            end
        end
    end

    // Raise and drop the core request
    always @(posedge aclk) begin
        if (!bus_rst_n) begin
            bus_req <= 1'b0;
            busy_core <= 1'b0;
            busy_write <= 1'b0;
        end else begin
            if (start_core) begin
                bus_req <= 1'b1;
                busy_core <= 1'b1;
                busy_write <= pick_write;
            end
            if (core_finished || core_lost) begin
                bus_req <= 1'b0;
                busy_core <= 1'b0;
            end
        end
    end

    always @(posedge aclk) begin
        if (start_core) begin
            bus_req_we <= pick_write;
            bus_req_addr <= pick_addr;
            bus_req_wdata <= w_data;
            bus_req_strb <= w_strb[1:0];
        end
    end

    // Give the write response
    always @(posedge aclk) begin
        if (!bus_rst_n) begin
            bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
        end else begin
            if (pick_write && (finish_local || finish_error)) begin
                bvalid <= 1'b1;
                s_axi_bresp <= finish_error ? SLVERR : OKAY;
            end
            if (busy_write && core_finished) begin
                bvalid <= 1'b1;
                s_axi_bresp <= core_err ? SLVERR : OKAY;
            end
            if (busy_write && core_lost) begin
                bvalid <= 1'b1;
                s_axi_bresp <= SLVERR;
            end
            if (bvalid && s_axi_bready) begin
                bvalid <= 1'b0;
            end
        end
    end

    // Give the read response
    always @(posedge aclk) begin
        if (!bus_rst_n) begin
            rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= 32'd0;
        end else begin
            if (pick_read && finish_local) begin
                rvalid <= 1'b1;
                s_axi_rresp <= OKAY;
                s_axi_rdata <= local_rdata;
            end
            if (pick_read && finish_error) begin
                rvalid <= 1'b1;
                s_axi_rresp <= SLVERR;
                s_axi_rdata <= 32'd0;
            end
            if (!busy_write && core_finished) begin
                rvalid <= 1'b1;
                s_axi_rresp <= core_err ? SLVERR : OKAY;
                s_axi_rdata <= core_err ? 32'd0 : core_rdata;
            end
            if (!busy_write && core_lost) begin
                rvalid <= 1'b1;
                s_axi_rresp <= SLVERR;
                s_axi_rdata <= 32'd0;
            end
            if (rvalid && s_axi_rready) begin
                rvalid <= 1'b0;
            end
        end
    end

endmodule
