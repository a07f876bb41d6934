// Command FIFO head: configuration into the partitions and the top's own
// registers, descriptors into the channel schedulers. The head waits while its
// target is busy, so commands are applied in the order the MAC sent them.
module ubm_top_dispatch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        command_valid,
    input  logic [55:0] command,
    output logic        command_pop,
    output logic [3:0]  cfg_valid,
    output logic [8:0]  cfg_addr,
    output logic [31:0] cfg_data,
    input  logic [3:0]  cfg_ready,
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
    logic        cfg_taken;
    logic        cfg_free;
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
    assign descriptor     = held[52:0];

    assign is_partition = ~is_descriptor & ~top_register & (address < 9'h103);
    assign is_ta        = ~is_descriptor & ~top_register & (address == 9'h103);
    assign is_gain      = ~is_descriptor & top_register & (address == 9'h000);

    // Partition write slot
    assign cfg_taken = |(cfg_valid & cfg_ready);
    assign cfg_free  = ~|cfg_valid | cfg_taken;

    // Head done in this clock
    assign act = held_valid & ~clear;

    always_comb begin
        if (is_descriptor) begin
            done = act & ~descriptor_full[channel];
        end else if (is_partition) begin
            done = act & cfg_free;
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

    // Partition configuration port, shared address and data
    assign cfg_load = done & ~is_descriptor & is_partition;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= '0;
            cfg_addr  <= '0;
            cfg_data  <= '0;
        end else if (cfg_load) begin
            cfg_valid <= channel_select;
            cfg_addr  <= address;
            cfg_data  <= data;
        end else if (cfg_taken) begin
            cfg_valid <= '0;
        end
    end

    // Scheduler writes
    assign descriptor_push = (done & is_descriptor) ? channel_select : 4'd0;
    assign ta_write        = (done & is_ta) ? channel_select : 4'd0;
    assign ta_triple       = {1'b0, data[21:0], 1'b0} + {2'd0, data[21:0]};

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
