// MAC stream parser.
// A header word selects the packet type. Payload words go to the addressed
// channel's queue port, and grant and configuration words go to the command
// FIFO, so descriptors and configuration keep their order. mac_ready is a
// register, computed from the state that the next word will meet, and falls
// only when that word would go to a FIFO without room.
module ubm_top_parser (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             test_enable,
    input  logic [31:0]      mac_data,
    input  logic             mac_valid,
    input  logic             mac_last,
    output logic             mac_ready,
    input  logic [3:0]       fifo_free,
    output logic             command_write,
    output logic [55:0]      command,
    output logic [3:0]       q_valid,
    output logic [3:0]       q_queue,
    output logic [3:0][31:0] q_data
);

    typedef enum logic [2:0] {
        HEADER,
        GRANT,
        PAYLOAD,
        CONFIG,
        SKIP
    } parse_state_t;

    parse_state_t state;
    parse_state_t state_next;
    logic         take;
    logic [3:0]   header_type;
    logic         header_descriptor;
    logic         header_payload;
    logic         header_config;
    logic         counted_end;
    logic [6:0]   remaining;
    logic [1:0]   packet_channel;
    logic [4:0]   packet_flags;
    logic [15:0]  packet_field;
    logic         pushing;
    logic         next_to_fifo;
    logic         room_after_push;
    logic         room_without_push;
    logic [31:0]  word;
    logic [23:0]  word_meta;
    logic         payload_valid;
    logic [1:0]   payload_channel;
    logic         payload_queue;
    logic [3:0]   payload_clk;

    assign take = mac_valid & mac_ready;

    // Header decode
    assign header_type       = mac_data[31:28];
    assign header_descriptor = (header_type == 4'd1) & (mac_data[15:0] != 16'd0);
    assign header_payload    = (header_type == 4'd2) & (mac_data[6:0] != 7'd0);
    assign header_config     = (header_type == 4'd3) & (mac_data[22:16] != 7'd0);
    assign counted_end       = remaining == 7'd1;

    // Next state
    always_comb begin
        state_next = state;
        if (take) begin
            case (state)
                HEADER: begin
                    if (mac_last) begin
                        state_next = HEADER;
                    end else if (header_descriptor) begin
                        state_next = GRANT;
                    end else if (header_payload) begin
                        state_next = PAYLOAD;
                    end else if (header_config) begin
                        state_next = CONFIG;
                    end else begin
                        state_next = SKIP;
                    end
                end
                GRANT: begin
                    if (mac_last) begin
                        state_next = HEADER;
                    end else begin
                        state_next = SKIP;
                    end
                end
                PAYLOAD, CONFIG: begin
                    if (mac_last) begin
                        state_next = HEADER;
                    end else if (counted_end) begin
                        state_next = SKIP;
                    end
                end
                default: begin
                    if (mac_last) begin
                        state_next = HEADER;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HEADER;
        end else if (clear) begin
            state <= HEADER;
        end else begin
            state <= state_next;
        end
    end

    // Packet fields: channel, header bits [25:21], then the symbol count or the address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_channel <= '0;
            packet_flags   <= '0;
            packet_field   <= '0;
            remaining      <= '0;
        end else if (take && state == HEADER) begin
            packet_channel <= mac_data[27:26];
            packet_flags   <= mac_data[25:21];
            packet_field   <= (header_type == 4'd1) ? mac_data[15:0] : {7'd0, mac_data[8:0]};
            remaining      <= (header_type == 4'd2) ? mac_data[6:0] : mac_data[22:16];
        end else if (take && (state == PAYLOAD || state == CONFIG)) begin
            packet_field[8:0] <= packet_field[8:0] + 9'd1;
            remaining         <= remaining - 7'd1;
        end
    end

    // Ready for the next word. The FIFO must have room for the word in the
    // command register and for the word taken at this edge.
    assign pushing           = take & (state == GRANT || state == CONFIG);
    assign next_to_fifo      = (state_next == GRANT) || (state_next == CONFIG);
    assign room_after_push   = fifo_free >= (4'd2 + {3'd0, command_write});
    assign room_without_push = fifo_free >= (4'd1 + {3'd0, command_write});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_ready <= 1'b0;
        end else begin
            mac_ready <= ~clear & (~next_to_fifo | (pushing ? room_after_push : room_without_push));
        end
    end

    // Word register
    always_ff @(posedge clk) begin
        word      <= mac_data;
        word_meta <= {state == GRANT, packet_channel, packet_flags, packet_field};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write   <= 1'b0;
            payload_valid   <= 1'b0;
            payload_channel <= '0;
            payload_queue   <= 1'b0;
        end else begin
            command_write   <= pushing & ~clear;
            payload_valid   <= take & (state == PAYLOAD) & ~clear;
            payload_channel <= packet_channel;
            payload_queue   <= packet_flags[4];
        end
    end

    assign command = {word_meta, word};

    // Queue port registers, one bank per channel
    for (genvar c = 0; c < 4; c++) begin : g_queue_port
        ubm_clock_gate u_payload_gate (
            .clk         (clk),
            .enable      (payload_valid & (payload_channel == 2'(c))),
            .test_enable (test_enable),
            .gated_clk   (payload_clk[c])
        );

        logic        held_queue;
        logic [31:0] held_data;

        always_ff @(posedge payload_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                held_queue <= 1'b0;
                held_data  <= '0;
            end else begin
                held_queue <= payload_queue;
                held_data  <= word;
            end
        end

        assign q_queue[c] = held_queue;
        assign q_data[c]  = held_data;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                q_valid[c] <= 1'b0;
            end else begin
                q_valid[c] <= payload_valid & (payload_channel == 2'(c)) & ~clear;
            end
        end
    end

endmodule
