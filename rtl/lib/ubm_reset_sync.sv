// Reset synchronizer: asserts at once, releases after two clocks
module ubm_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic meta;
    logic synced;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta   <= 1'b0;
            synced <= 1'b0;
        end else begin
            meta   <= 1'b1;
            synced <= meta;
        end
    end

    // Scan bypass, so the chains control every flop behind this reset
    assign rst_out_n = test_mode ? rst_in_n : synced;

endmodule
