// Command FIFO from the MAC domain to the core domain.
// Eight entries of flops, written on clk_mac and read on clk_core, with Gray
// pointers crossing through ubm_sync. Each side has a synchronous clear that
// takes its pointer back to zero, driven by its copy of the other domain's reset.
module ubm_top_command_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_clear,
    input  logic        test_enable,
    input  logic        wr_en,
    input  logic [55:0] wr_data,
    output logic [3:0]  wr_free,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_clear,
    input  logic        rd_en,
    output logic        rd_valid,
    output logic [55:0] rd_data
);

    logic [55:0] entries [8];
    logic [3:0]  wr_binary;
    logic [3:0]  wr_gray;
    logic [3:0]  wr_binary_next;
    logic [3:0]  rd_gray_synced;
    logic [3:0]  rd_seen_binary;
    logic [3:0]  rd_binary;
    logic [3:0]  rd_gray;
    logic [3:0]  rd_binary_next;
    logic [3:0]  wr_gray_synced;
    logic [3:0]  wr_gray_seen;
    logic [7:0]  entry_clk;

    // Entry storage, one clock gate per entry
    for (genvar i = 0; i < 8; i++) begin : g_entry
        ubm_clock_gate u_entry_gate (
            .clk         (wr_clk),
            .enable      (wr_en & ~wr_clear & (wr_binary[2:0] == 3'(i))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk[i])
        );

        logic [55:0] stored;

        always_ff @(posedge entry_clk[i]) begin
            stored <= wr_data;
        end

        assign entries[i] = stored;
    end

    // Write pointer
    assign wr_binary_next = wr_binary + 4'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (wr_clear) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (wr_en) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // Free entries seen from the write side
    ubm_sync #(
        .WIDTH (4)
    ) u_rd_pointer_sync (
        .clk      (wr_clk),
        .rst_n    (wr_rst_n),
        .async_in (rd_gray),
        .sync_out (rd_gray_synced)
    );

    assign rd_seen_binary[3] = rd_gray_synced[3];
    assign rd_seen_binary[2] = ^rd_gray_synced[3:2];
    assign rd_seen_binary[1] = ^rd_gray_synced[3:1];
    assign rd_seen_binary[0] = ^rd_gray_synced[3:0];

    assign wr_free = 4'd8 - (wr_binary - rd_seen_binary);

    // Write pointer into the core domain. It takes one stage more than the
    // reset copy that clears this side, so that after a MAC reset the clear is
    // always seen before the pointer's jump back to zero.
    ubm_sync #(
        .WIDTH (4)
    ) u_wr_pointer_sync (
        .clk      (rd_clk),
        .rst_n    (rd_rst_n),
        .async_in (wr_gray),
        .sync_out (wr_gray_synced)
    );

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_seen <= '0;
        end else begin
            wr_gray_seen <= wr_gray_synced;
        end
    end

    // Read pointer
    assign rd_binary_next = rd_binary + 4'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (rd_clear) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (rd_en) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    assign rd_valid = ~rd_clear & (rd_gray != wr_gray_seen);
    assign rd_data  = entries[rd_binary[2:0]];

endmodule
