// Command FIFO head: configuration into the partitions and the top's own
// registers, descriptors into the channel schedulers. The head waits while its
// target is busy, so commands are applied in the order the MAC sent them.
// Everything that goes to a channel leaves from a register here and arrives in
// a register beside that channel, because the channels lie up to 2.5 mm away:
// partition writes go through a buffer of four beside each partition, paid for
// by credits, and descriptors go to a scheduler while it holds fewer than four.
module ubm_top_dispatch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        command_valid,
    input  logic [55:0] command,
    output logic        command_pop,
    output logic [3:0]  cfg_write,
    output logic [8:0]  cfg_addr,
    output logic [31:0] cfg_data,
    input  logic [3:0]  cfg_credit,
    output logic [3:0]  descriptor_push,
    output logic [52:0] descriptor,
    input  logic [3:0]  descriptor_full,
    output logic [3:0]  ta_write,
    output logic [23:0] ta_triple,
    output logic [9:0]  digital_gain,
    output logic [5:0]  gain_code
);

    logic        held_valid;
    logic [55:0] held;
    logic        is_descriptor;
    logic [1:0]  channel;
    logic [3:0]  channel_select;
    logic        top_register;
    logic [8:0]  address;
    logic [31:0] data;
    logic        is_partition;
    logic        is_ta;
    logic        is_gain;
    logic [2:0]  credits [4];
    logic        act;
    logic        done;
    logic        cfg_load;

    // Fields
    assign is_descriptor  = held[55];
    assign channel        = held[54:53];
    assign top_register   = held[51];
    assign address        = held[40:32];
    assign data           = held[31:0];
    assign channel_select = 4'b0001 << channel;

    assign is_partition = ~is_descriptor & ~top_register & (address < 9'h103);
    assign is_ta        = ~is_descriptor & ~top_register & (address == 9'h103);
    assign is_gain      = ~is_descriptor & top_register & (address == 9'h000);

    // Head done in this clock
    assign act = held_valid & ~clear;

    always_comb begin
        // A scheduler counts a push a clock after it is sent, so a descriptor waits a
        // clock behind one to the same channel
        if (is_descriptor) begin
            done = act & ~descriptor_full[channel] & ~descriptor_push[channel];
        end else if (is_partition) begin
            done = act & (credits[channel] != 3'd0);
        end else begin
            done = act;
        end
    end

    assign command_pop = command_valid & (~held_valid | done) & ~clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (clear) begin
            held_valid <= 1'b0;
        end else if (command_pop) begin
            held_valid <= 1'b1;
        end else if (done) begin
            held_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else if (command_pop) begin
            held <= command;
        end
    end

    // Partition writes, one credit for each free place in the channel's buffer
    assign cfg_load = done & ~is_descriptor & is_partition;

    for (genvar c = 0; c < 4; c++) begin : g_credit
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                credits[c] <= 3'd4;
            end else if (clear) begin
                credits[c] <= 3'd4;
            end else begin
                credits[c] <= credits[c] - {2'd0, cfg_load & channel_select[c]} + {2'd0, cfg_credit[c]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write <= '0;
            cfg_addr  <= '0;
            cfg_data  <= '0;
        end else begin
            cfg_write <= cfg_load ? channel_select : 4'd0;
            if (cfg_load) begin
                cfg_addr <= address;
                cfg_data <= data;
            end
        end
    end

    // Scheduler writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_push <= '0;
            descriptor      <= '0;
            ta_write        <= '0;
            ta_triple       <= '0;
        end else begin
            descriptor_push <= (done & is_descriptor) ? channel_select : 4'd0;
            ta_write        <= (done & is_ta) ? channel_select : 4'd0;
            if (done) begin
                descriptor <= held[52:0];
                ta_triple  <= {1'b0, data[21:0], 1'b0} + {2'd0, data[21:0]};
            end
        end
    end

    // Transmit gain register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            digital_gain <= '0;
            gain_code    <= '0;
        end else if (done && is_gain) begin
            digital_gain <= data[9:0];
            gain_code    <= data[21:16];
        end
    end

endmodule
