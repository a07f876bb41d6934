// Tick edges, from a pin register of their own. The timestamp's main pin
// register drives the four schedulers across the die, so its bits arrive
// buffered; this copy has only the comparators to drive.
module ubm_top_tick (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] afe_ts,
    output logic        tick_change,
    output logic        tick_step
);

    logic [31:0] seen;
    logic [31:0] seen_previous;
    logic [31:0] seen_expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen          <= '0;
            seen_previous <= '0;
            seen_expected <= '0;
        end else begin
            seen          <= afe_ts;
            seen_previous <= seen;
            seen_expected <= seen + 32'd1;
        end
    end

    assign tick_change = seen != seen_previous;
    assign tick_step   = seen == seen_expected;

endmodule
