// Payload queue read side on clk_core: crossed words, skip count, held discards and read port
module ubm_chan_queue_read (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [8:0]  write_gray_async,
    input  logic        read,
    input  logic        skip_add,
    input  logic        skip_defer,
    input  logic        skip_release,
    input  logic [13:0] skip_words,
    output logic        word_ready,
    output logic        rd_en,
    output logic [7:0]  rd_addr,
    output logic [8:0]  read_gray
);

    logic [8:0]  write_gray_sync;
    logic [8:0]  write_binary;
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic [17:0] skip_count;
    logic [17:0] skip_more;
    logic [17:0] held_count;
    logic        word_crossed;
    logic        skip_pending;
    logic        skip_step;

    // Write pointer from the MAC side
    ubm_sync #(
        .WIDTH (9)
    ) u_write_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (write_gray_async),
        .sync_out (write_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            write_binary[i] = ^(write_gray_sync >> i);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (clear) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_binary;
        end
    end

    // Counts of discards that follow the burst still reading this queue wait here until it stops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_count <= '0;
        end else if (clear | skip_release) begin
            held_count <= '0;
        end else if (skip_defer) begin
            held_count <= held_count + 18'(skip_words);
        end
    end

    // Words of dropped, cut or aborted bursts are skipped ahead of any read
    assign word_crossed = write_pointer != read_pointer;
    assign skip_pending = |skip_count;
    assign word_ready   = word_crossed & ~skip_pending & ~clear;
    assign skip_step    = word_crossed & skip_pending & ~skip_add & ~skip_release & ~clear;
    assign skip_more    = (skip_add ? 18'(skip_words) : 18'd0) + (skip_release ? held_count : 18'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_count <= '0;
        end else if (clear) begin
            skip_count <= '0;
        end else if (skip_add | skip_release) begin
            skip_count <= skip_count + skip_more;
        end else if (skip_step) begin
            skip_count <= skip_count - 18'd1;
        end
    end

    // Read pointer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (clear) begin
            read_pointer <= '0;
        end else if (read | skip_step) begin
            read_pointer <= read_pointer + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en   <= 1'b0;
            rd_addr <= '0;
        end else begin
            rd_en   <= read & ~clear;
            rd_addr <= read_pointer[7:0];
        end
    end

    // Gray copy for the MAC side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_gray <= '0;
        end else if (clear) begin
            read_gray <= '0;
        end else begin
            read_gray <= read_pointer ^ (read_pointer >> 1);
        end
    end

endmodule
