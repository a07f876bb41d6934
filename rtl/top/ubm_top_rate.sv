// Rate request, clock select and mode flag.
// A change of rate_sel is released at a tick edge at which every channel is
// idle with nothing loaded. From then until the mode flag, taken from the mux's
// own clk_b enable, shows the new rate, no descriptor is evaluated.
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

    // Release
    assign switch_now = tick_change & all_quiet & (rate_request != rate_select) & (mode == rate_select);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_select <= 1'b0;
        end else if (switch_now) begin
            rate_select <= rate_request;
        end
    end

    assign evaluate_enable = (mode == rate_select) & ~switch_now;

endmodule
