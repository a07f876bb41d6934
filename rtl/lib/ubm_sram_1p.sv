// Single-port 256x32 configuration memory with the read register at the macro pins
module ubm_sram_1p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        en,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [31:0] wr_data,
    output logic [31:0] rd_data
);

    logic [31:0] macro_dout;
    logic        rd_pending;

    // BIST ports are tied off, and A_DLY is tied to 1 as the datasheet asks
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & write),
        .A_REN       (en & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Read register right at the pins, loaded the clock after a read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pending <= 1'b0;
        end else begin
            rd_pending <= en & ~write;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= 32'd0;
        end else if (rd_pending) begin
            rd_data <= macro_dout;
        end
    end

endmodule
