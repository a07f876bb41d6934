// Polyphase RRC interpolator by N with SPAN taps per phase, 2 SPAN real products per clock.
// The y line shifts once per symbol, at phase 0, and the coefficients of each phase come from the constant tables.
// A burst's restart comes about 6N after its start, once the earlier window has left this stage, and puts the phase
// on the new burst's symbol grid with one lead boundary left, so that y[0] enters at the same boundary as before.
// The window ends SPAN - 1 symbols after the last valid y, and the control bits that leave with r mark the window
// samples and the first sample of its third-last symbol, where the ramp starts counting down.
module ubm_dsp_rrc #(
    parameter int SPAN = 8
) (
    input  logic               clk,
    input  logic               clk_active,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               restart,
    input  logic               open,
    input  logic               mode,
    input  logic signed [11:0] y_re,
    input  logic signed [11:0] y_im,
    input  logic               y_valid,
    output logic signed [12:0] r_re,
    output logic signed [12:0] r_im,
    output logic               r_valid,
    output logic               r_fall
);

    localparam int GROUP = 4;
    localparam int GROUPS = (SPAN + GROUP - 1) / GROUP;

    // The restart is strobed where the new burst's phase is 0 for its second-last lead boundary
    localparam logic [4:0] RESTART_PHASE = 5'd1;

    // phase of the sample whose coefficients are looked up; the y line shifts at the end of phase 0
    logic [4:0] phase;
    logic [4:0] last_phase;
    logic       lead;
    logic       in_window;
    logic [3:0] tail;
    logic       boundary;
    logic       flush;
    logic       first;

    assign last_phase = mode ? 5'd23 : 5'd26;
    assign boundary = open && phase == 5'd0;
    assign flush = SPAN > 6 && open && lead;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (restart) begin
            phase <= RESTART_PHASE;
        end else if (phase == last_phase) begin
            phase <= '0;
        end else begin
            phase <= phase + 5'd1;
        end
    end

    // window symbols: tail counts the symbols left after the last valid y
    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            lead <= 1'b0;
            in_window <= 1'b0;
            tail <= '0;
            first <= 1'b0;
        end else begin
            first <= boundary;
            if (restart) begin
                lead <= 1'b1;
                in_window <= 1'b0;
                tail <= 4'(SPAN - 1);
            end else if (boundary && lead) begin
                lead <= 1'b0;
            end else if (boundary) begin
                in_window <= tail != 4'd0;
                if (y_valid) begin
                    tail <= 4'(SPAN - 1);
                end else if (tail != 4'd0) begin
                    tail <= tail - 4'd1;
                end
            end
        end
    end

    // y line
    // The pre-equalizer gives no valid y from the start to y[0], and the line shifts at least six times in that
    // time, so it holds only zeros when y[0] enters, whatever an earlier or aborted window left in it. A longer line
    // also shifts every clock from the restart to the last lead boundary.
    logic               line_clk;
    logic signed [11:0] line_re [SPAN];
    logic signed [11:0] line_im [SPAN];

    ubm_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (boundary || flush),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SPAN; k++) begin
                line_re[k] <= '0;
                line_im[k] <= '0;
            end
        end else begin
            line_re[0] <= y_valid ? y_re : '0;
            line_im[0] <= y_valid ? y_im : '0;
            for (int k = 1; k < SPAN; k++) begin
                line_re[k] <= line_re[k-1];
                line_im[k] <= line_im[k-1];
            end
        end
    end

    // coefficients and products
    logic signed [23:0] product_re [SPAN];
    logic signed [23:0] product_im [SPAN];

    for (genvar k = 0; k < SPAN; k++) begin : g_tap
        logic signed [11:0] table_coef;
        logic signed [11:0] coef;

        ubm_rrc_rom #(
            .SPAN (SPAN)
        ) u_rom (
            .mode  (mode),
            .phase (phase),
            .tap   (4'(k)),
            .coef  (table_coef)
        );

        always_ff @(posedge clk_active or negedge rst_n) begin
            if (!rst_n) begin
                coef <= '0;
                product_re[k] <= '0;
                product_im[k] <= '0;
            end else begin
                coef <= table_coef;
                product_re[k] <= coef * line_re[k];
                product_im[k] <= coef * line_im[k];
            end
        end
    end

    // group sums
    // With the tables of every span the taps of one phase add up to at most 3402 in magnitude, so |r| stays below
    // 3403 and the 13-bit limit of the r formula never acts. We leave it out and let the sums wrap at 24 bits.
    logic signed [23:0] group_re [GROUPS];
    logic signed [23:0] group_im [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic signed [23:0] sum_re;
        logic signed [23:0] sum_im;

        always_comb begin
            sum_re = '0;
            sum_im = '0;
            for (int j = 0; j < GROUP; j++) begin
                if (g * GROUP + j < SPAN) begin
                    sum_re = sum_re + product_re[g*GROUP+j];
                    sum_im = sum_im + product_im[g*GROUP+j];
                end
            end
        end

        always_ff @(posedge clk_active or negedge rst_n) begin
            if (!rst_n) begin
                group_re[g] <= '0;
                group_im[g] <= '0;
            end else begin
                group_re[g] <= sum_re;
                group_im[g] <= sum_im;
            end
        end
    end

    // total, shifted by 11
    logic signed [23:0] total_re;
    logic signed [23:0] total_im;

    always_comb begin
        total_re = '0;
        total_im = '0;
        for (int g = 0; g < GROUPS; g++) begin
            total_re = total_re + group_re[g];
            total_im = total_im + group_im[g];
        end
    end

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            r_re <= '0;
            r_im <= '0;
        end else begin
            r_re <= total_re[23:11];
            r_im <= total_im[23:11];
        end
    end

    // control bits, delayed to leave with r
    // A window that an abort stopped can leave them set while the clock was off. They need no clear, because they
    // leave within three clocks of the restart, a symbol ahead of the ramp restart, and the closed ramp ignores them.
    logic [2:0] valid_delay;
    logic [2:0] fall_delay;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            fall_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[1:0], in_window};
            fall_delay <= {fall_delay[1:0], first && in_window && tail == 4'd2};
        end
    end

    assign r_valid = valid_delay[2];
    assign r_fall = fall_delay[2];

endmodule
