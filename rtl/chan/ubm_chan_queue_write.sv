// Payload queue write side on clk_mac: write pointer, Gray copy and room
module ubm_chan_queue_write (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear,
    input  logic       write,
    input  logic [8:0] read_gray_async,
    output logic       wr_en,
    output logic [7:0] wr_addr,
    output logic [8:0] write_gray,
    output logic       room
);

    // Room keeps 16 words in hand beyond the 64 of a segment, for the words that
    // are still in the top's parser and registers when the MAC picks its next segment
    localparam logic [8:0] USED_LIMIT = 9'd176;

    logic [8:0] write_pointer;
    logic [8:0] read_gray_sync;
    logic [8:0] read_pointer;
    logic [8:0] read_binary;
    logic [8:0] used;
    logic       ring_full;

    // A word that finds all 256 places taken is dropped
    assign ring_full = used[8];
    assign wr_en     = write & ~clear & ~ring_full;
    assign wr_addr   = write_pointer[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (clear) begin
            write_pointer <= '0;
        end else if (wr_en) begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    // Gray copy changes one clock after the macro write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray <= '0;
        end else if (clear) begin
            write_gray <= '0;
        end else begin
            write_gray <= write_pointer ^ (write_pointer >> 1);
        end
    end

    // Read pointer from the core side
    ubm_sync #(
        .WIDTH (9)
    ) u_read_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (read_gray_async),
        .sync_out (read_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            read_binary[i] = ^(read_gray_sync >> i);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (clear) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= read_binary;
        end
    end

    // Room for a segment
    assign used = write_pointer - read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 1'b0;
        end else begin
            room <= ~clear & (used <= USED_LIMIT);
        end
    end

endmodule
