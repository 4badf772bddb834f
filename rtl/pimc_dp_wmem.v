// Weight memory port

module pimc_dp_wmem #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                cancel_read,
    input  wire [5:0]          cancel_addr,
    output reg                 sram_ce,
    output reg                 sram_we,
    output reg  [5:0]          sram_addr,
    output reg  [255:0]        sram_wdata,
    input  wire [255:0]        sram_rdata,
    input  wire                pass_start,
    input  wire                pass_bank,
    input  wire [11:0]         update_used,
    output reg                 pass_busy,
    output wire                word_ready,
    output reg  [3:0]          word_index,
    input  wire                word_launched,
    output wire [(LANES == 3 ? 1024 : 512)-1:0] hold,
    input  wire [LANES-1:0]    store_valid,
    input  wire [LANES*3-1:0]  store_kind,
    input  wire [LANES*4-1:0]  store_index_a,
    input  wire [LANES*4-1:0]  store_index_b,
    input  wire [LANES*20-1:0] store_i,
    input  wire [LANES*20-1:0] store_q,
    input  wire                zero_start,
    input  wire [3:0]          zero_slot,
    output wire                zero_busy,
    input  wire                win_req,
    input  wire                win_we,
    input  wire [9:0]          win_addr,
    input  wire [19:0]         win_wdata,
    input  wire [11:0]         slot_used,
    output reg                 win_ack,
    output reg  [31:0]         win_rdata,
    output reg                 bus_wrote,
    output wire                bus_wrote_bank,
    output wire [1:0]          bus_wrote_chain,
    output reg  [4:0]          bus_wrote_length
);

    localparam [2:0] KIND_W = 3'd5;

    // Word buffers, word t in buffer t mod BUFFERS
    localparam integer BUFFERS = LANES == 3 ? 4 : 2;
    localparam integer BUFFER_BITS = LANES == 3 ? 2 : 1;

    // Buffer states
    localparam [1:0] EMPTY = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] READY = 2'd2;
    localparam [1:0] WRITING = 2'd3;

    // Bus states
    localparam [1:0] BUS_IDLE = 2'd0;
    localparam [1:0] BUS_READ = 2'd1;
    localparam [1:0] BUS_CAPTURE = 2'd2;
    localparam [1:0] BUS_WRITE = 2'd3;

    wire [39:0]  field [0:4*BUFFERS-1];
    wire [255:0] buffer [0:BUFFERS-1];
    reg [1:0]   buffer_state [0:BUFFERS-1];
    reg [3:0]   buffer_word [0:BUFFERS-1];
    reg [3:0]   arrived [0:BUFFERS-1];
    reg         bank;
    reg [3:0]   read_word;
    reg [3:0]   written;
    reg [1:0]   bus_state;
    reg [1:0]   zero_pending;
    reg [3:0]   zero_word;
    reg         bus_served;
    reg [4:0]   bus_word;
    reg [1:0]   bus_chain;
    reg         bus_quadrature;
    reg         bus_write;
    reg [19:0]  bus_value;

    genvar field_index;
    generate
        for (field_index = 0; field_index < 4; field_index = field_index + 1) begin : g_word
            assign buffer[0][64*field_index+:64] = {24'd0, field[field_index]};
            assign buffer[1][64*field_index+:64] = {24'd0, field[4 + field_index]};
            if (BUFFERS == 4) begin : g_more
                assign buffer[2][64*field_index+:64] = {24'd0, field[8 + field_index]};
                assign buffer[3][64*field_index+:64] = {24'd0, field[12 + field_index]};
            end
        end
        if (BUFFERS == 4) begin : g_hold_four
            assign hold = {buffer[3], buffer[2], buffer[1], buffer[0]};
        end else begin : g_hold_two
            assign hold = {buffer[1], buffer[0]};
        end
    endgenerate

    assign word_ready = pass_busy && buffer_state[word_index[BUFFER_BITS-1:0]] == READY
                        && buffer_word[word_index[BUFFER_BITS-1:0]] == word_index;
    assign zero_busy = zero_pending != 2'd0;
    assign bus_wrote_bank = bus_word >= 5'd12;
    assign bus_wrote_chain = bus_chain;

    // Field of the word the bus reads, masked for a free slot
    wire [3:0]   bus_slot = bus_word >= 5'd12 ? bus_word[3:0] - 4'd12 : bus_word[3:0];
    wire [15:0]  slot_wide = {4'd0, slot_used};
    wire [15:0]  used_wide = {4'd0, update_used};
    wire [255:0] bus_word_data = slot_wide[bus_slot] ? sram_rdata : 256'd0;
    wire [39:0]  bus_field = bus_word_data[64*bus_chain+:40];
    wire [19:0]  value_magnitude = bus_value[19] ? 20'd0 - bus_value : bus_value;
    reg  [4:0]   value_length;
    integer      position;

    always @(*) begin
        value_length = 5'd0;
        for (position = 0; position < 20; position = position + 1) begin
            if (value_magnitude[position]) begin
                value_length = position[4:0] + 5'd1;
            end
        end
    end

    // Results of the weight pass for the fields of their word's buffer
    reg [39:0] result [0:4*BUFFERS-1];
    reg [3:0]  arriving [0:BUFFERS-1];
    reg [BUFFER_BITS-1:0] side;
    integer    lane;
    integer    chain;

    always @(*) begin
        for (chain = 0; chain < BUFFERS; chain = chain + 1) begin
            arriving[chain] = 4'd0;
        end
        for (chain = 0; chain < 4 * BUFFERS; chain = chain + 1) begin
            result[chain] = 40'd0;
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            side = store_index_a[4*lane+:BUFFER_BITS];
            if (store_valid[lane] && store_kind[3*lane+:3] == KIND_W) begin
                for (chain = 0; chain < 4; chain = chain + 1) begin
                    if (store_index_b[4*lane+:2] == chain[1:0]) begin
                        result[{side, chain[1:0]}] = {store_q[20*lane+:20], store_i[20*lane+:20]};
                        arriving[side][chain] = 1'b1;
                    end
                end
            end
        end
    end

    // Port: cancellation, the pass writes, the pass reads, zeroing, the bus
    wire       free = !cancel_read;
    wire [BUFFER_BITS-1:0] write_side;
    wire                   writing;

    // Four buffers write their words in order, the word after those written.
    // The count is set only as a pass starts, so the pass flag masks it before.
    generate
        if (BUFFERS == 4) begin : g_write_four
            assign write_side = written[1:0];
            assign writing = pass_busy && buffer_state[written[1:0]] == WRITING;
        end else begin : g_write_two
            assign write_side = buffer_state[0] == WRITING && buffer_state[1] == WRITING ? buffer_word[1] < buffer_word[0]
                                : buffer_state[1] == WRITING;
            assign writing = buffer_state[0] == WRITING || buffer_state[1] == WRITING;
        end
    endgenerate

    wire       reading = pass_busy && read_word != 4'd12 && buffer_state[read_word[BUFFER_BITS-1:0]] == EMPTY;
    wire [3:0] write_word = buffer_word[write_side];
    wire       pass_port = writing || reading;
    wire       zero_port = zero_busy && !pass_port;
    wire       bus_port = !zero_busy && !pass_port;

    always @(*) begin
        sram_ce = 1'b0;
        sram_we = 1'b0;
        sram_addr = 6'd0;
        sram_wdata = buffer[write_side];
        if (cancel_read) begin
            sram_ce = 1'b1;
            sram_addr = cancel_addr;
        end else if (writing) begin
            sram_ce = used_wide[write_word];
            sram_we = 1'b1;
            sram_addr = bank ? {2'd0, write_word} : 6'd12 + {2'd0, write_word};
        end else if (reading) begin
            sram_ce = 1'b1;
            sram_addr = bank ? 6'd12 + {2'd0, read_word} : {2'd0, read_word};
        end else if (zero_busy) begin
            sram_ce = 1'b1;
            sram_we = 1'b1;
            sram_addr = zero_pending[1] ? {2'd0, zero_word} : 6'd12 + {2'd0, zero_word};
            sram_wdata = 256'd0;
        end else if (bus_state == BUS_READ) begin
            sram_ce = 1'b1;
            sram_addr = {1'b0, bus_word};
        end else if (bus_state == BUS_WRITE) begin
            sram_ce = 1'b1;
            sram_we = 1'b1;
            sram_addr = {1'b0, bus_word};
            sram_wdata = buffer[0];
        end
    end

    // Pass sequence, started once the bus has left the buffers
    reg     start_waiting;
    wire    pass_go = start_waiting && bus_state == BUS_IDLE;
    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_waiting <= 1'b0;
        end else if (pass_start) begin
            start_waiting <= 1'b1;
        end else if (pass_go) begin
            start_waiting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_busy <= 1'b0;
            for (index = 0; index < BUFFERS; index = index + 1) begin
                buffer_state[index] <= EMPTY;
            end
        end else if (pass_go) begin
            pass_busy <= 1'b1;
            for (index = 0; index < BUFFERS; index = index + 1) begin
                buffer_state[index] <= EMPTY;
            end
        end else begin
            for (index = 0; index < BUFFERS; index = index + 1) begin
                case (buffer_state[index])
                    EMPTY: begin
                        if (free && reading && !writing && read_word[BUFFER_BITS-1:0] == index[BUFFER_BITS-1:0]) begin
                            buffer_state[index] <= FILLING;
                        end
                    end
                    FILLING: begin
                        buffer_state[index] <= READY;
                    end
                    READY: begin
                        if ((arrived[index] | arriving[index]) == 4'hF) begin
                            buffer_state[index] <= WRITING;
                        end
                    end
                    default: begin
                        if (free && write_side == index[BUFFER_BITS-1:0]) begin
                            buffer_state[index] <= EMPTY;
                        end
                    end
                endcase
            end
            if (free && writing && written == 4'd11) begin
                pass_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pass_go) begin
            bank <= pass_bank;
            read_word <= 4'd0;
            word_index <= 4'd0;
            written <= 4'd0;
        end else begin
            if (free && reading && !writing) begin
                read_word <= read_word + 4'd1;
                buffer_word[read_word[BUFFER_BITS-1:0]] <= read_word;
            end
            if (word_launched) begin
                word_index <= word_index + 4'd1;
            end
            if (free && writing) begin
                written <= written + 4'd1;
            end
        end
        for (index = 0; index < BUFFERS; index = index + 1) begin
            if (buffer_state[index] == FILLING) begin
                arrived[index] <= 4'd0;
            end else if (buffer_state[index] == READY) begin
                arrived[index] <= arrived[index] | arriving[index];
            end
        end
    end

    // Buffer fields, one clock gate each: loaded from the SRAM, from a result,
    // or by the bus through buffer 0
    wire [4*BUFFERS-1:0] field_clk;
    reg  [4*BUFFERS-1:0] field_load;
    reg [39:0] field_next [0:4*BUFFERS-1];
    reg [39:0] read_field;
    integer    slot_field;

    always @(*) begin
        for (slot_field = 0; slot_field < 4 * BUFFERS; slot_field = slot_field + 1) begin
            read_field = sram_rdata[64*(slot_field % 4)+:40];
            if (buffer_state[slot_field / 4] == FILLING) begin
                field_load[slot_field] = 1'b1;
                field_next[slot_field] = used_wide[buffer_word[slot_field / 4]] ? read_field : 40'd0;
            end else if (slot_field < 4 && bus_state == BUS_CAPTURE) begin
                field_load[slot_field] = 1'b1;
                field_next[slot_field] = bus_word_data[64*slot_field+:40];
                if (bus_chain == slot_field[1:0]) begin
                    if (bus_quadrature) begin
                        field_next[slot_field][39:20] = bus_value;
                    end else begin
                        field_next[slot_field][19:0] = bus_value;
                    end
                end
            end else begin
                field_load[slot_field] = buffer_state[slot_field / 4] == READY && arriving[slot_field / 4][slot_field % 4];
                field_next[slot_field] = result[slot_field];
            end
        end
    end

    generate
        for (field_index = 0; field_index < 4 * BUFFERS; field_index = field_index + 1) begin : g_field
            pimc_clock_gate u_field_gate (
                .clk         (clk),
                .enable      (field_load[field_index]),
                .test_enable (scan_en),
                .gated_clk   (field_clk[field_index])
            );

            reg [39:0] field_value;

            always @(posedge field_clk[field_index]) begin
                field_value <= field_next[field_index];
            end

            assign field[field_index] = field_value;
        end
    endgenerate

    // Zeroing of a loaded slot in both banks
    always @(posedge clk) begin
        if (!rst_n) begin
            zero_pending <= 2'd0;
        end else if (zero_start) begin
            zero_pending <= 2'd3;
        end else if (zero_busy && free && zero_port) begin
            zero_pending <= {1'b0, zero_pending[1]};
        end
    end

    always @(posedge clk) begin
        if (zero_start) begin
            zero_word <= zero_slot;
        end
    end

    // Bus read or read-modify-write of one mantissa, outside the pass
    wire bus_go = win_req && !win_addr[9] && !bus_served && bus_state == BUS_IDLE && !pass_busy && !start_waiting
                  && !pass_start && !zero_busy && !zero_start;
    wire bus_mapped = win_addr[8:3] < 6'd24;

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_state <= BUS_IDLE;
            bus_served <= 1'b0;
            win_ack <= 1'b0;
            bus_wrote <= 1'b0;
        end else begin
            win_ack <= 1'b0;
            bus_wrote <= 1'b0;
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
                    if (free && bus_port) begin
                        bus_state <= BUS_CAPTURE;
                    end
                end
                BUS_CAPTURE: begin
                    if (bus_write) begin
                        bus_state <= BUS_WRITE;
                    end else begin
                        bus_state <= BUS_IDLE;
                        win_ack <= 1'b1;
                    end
                end
                default: begin
                    if (free && bus_port) begin
                        bus_state <= BUS_IDLE;
                        win_ack <= 1'b1;
                        bus_wrote <= 1'b1;
                    end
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
        end else if (bus_state == BUS_CAPTURE && !bus_write) begin
            if (bus_quadrature) begin
                win_rdata <= {{12{bus_field[39]}}, bus_field[39:20]};
            end else begin
                win_rdata <= {{12{bus_field[19]}}, bus_field[19:0]};
            end
        end else begin
            win_rdata <= 32'd0;
        end
    end

    always @(posedge bus_clk) begin
        if (bus_go) begin
            bus_word <= win_addr[7:3];
            bus_chain <= win_addr[2:1];
            bus_quadrature <= win_addr[0];
            bus_write <= win_we;
            bus_value <= win_wdata[19:0];
        end
        if (bus_state == BUS_CAPTURE) begin
            bus_wrote_length <= value_length;
        end
    end

endmodule
