// Rate request, clock select and mode flag.
// A change of rate_sel stops evaluation at once and is released at the first
// tick edge at which every channel is idle with nothing loaded. Evaluation
// resumes when the mode flag, taken from the mux's own clk_b enable, shows the
// new rate. The idle flags and the enable are registered, because the
// schedulers sit beside their partitions across the die.
module ubm_top_rate (
    input  logic clk,
    input  logic rst_n,
    input  logic rate_sel,
    input  logic clock_b_enable,
    input  logic tick_change,
    input  logic all_quiet,
    output logic rate_select,
    output logic mode,
    output logic mode_change,
    output logic evaluate_enable
);

    logic rate_request;
    logic mode_previous;
    logic switch_now;
    logic pending;
    logic all_quiet_q;
    logic evaluate_enable_previous;

    ubm_sync u_rate_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (rate_sel),
        .sync_out (rate_request)
    );

    ubm_sync u_mode_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (clock_b_enable),
        .sync_out (mode)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_previous <= 1'b0;
        end else begin
            mode_previous <= mode;
        end
    end

    assign mode_change = mode != mode_previous;

    assign pending = rate_request != rate_select;

    // Evaluation stops while a change waits or runs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evaluate_enable          <= 1'b0;
            evaluate_enable_previous <= 1'b0;
            all_quiet_q              <= 1'b0;
        end else begin
            evaluate_enable          <= (mode == rate_select) & ~pending;
            evaluate_enable_previous <= evaluate_enable;
            all_quiet_q              <= all_quiet;
        end
    end

    // Release. The schedulers use the enable a clock late, so it must have
    // been low for two clocks. A load decided at an earlier tick edge already
    // shows in all_quiet_q, since tick edges are at least twelve clocks apart.
    assign switch_now = tick_change & all_quiet_q & pending & ~evaluate_enable & ~evaluate_enable_previous & (mode == rate_select);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_select <= 1'b0;
        end else if (switch_now) begin
            rate_select <= rate_request;
        end
    end

endmodule
