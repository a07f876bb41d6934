// DSP datapath of a channel: pre-equalizer, RRC interpolator, resampler, ramp, scale, NCO and mixer.
// A burst can start while the window of the one before is still open. The pre-equalizer restarts at the start, the
// RRC at a restart strobed 6N + 6 clocks later, and the ramp, delay and carrier word at one strobed 7N + 6 clocks
// later, each after the earlier window has left that stage and before the new burst's data reaches it. Everything
// up to the weight register runs on a clock that is gated off while no window is started or open.
module ubm_chan_dsp #(
    parameter int RRC_SPAN = ubm_params::RrcSpan
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        coef_we,
    input  logic [4:0]  coef_index,
    input  logic [31:0] coef_data,
    input  logic        burst_start,
    input  logic        burst_mode,
    input  logic [5:0]  burst_mu,
    input  logic [31:0] burst_carrier,
    input  logic [16:0] burst_symbols,
    input  logic        sym_strobe,
    input  logic [10:0] sym_i,
    input  logic [10:0] sym_q,
    input  logic        sym_cut,
    input  logic        abort,
    input  logic [11:0] gain,
    output logic [15:0] tx_data,
    output logic        tx_active,
    output logic        window_open,
    output logic        front_open
);

    // restart counts, loaded with 7N + 6 at the start
    localparam logic [7:0] COUNT_A = 8'd195;
    localparam logic [7:0] COUNT_B = 8'd174;
    localparam logic [7:0] RRC_COUNT_A = 8'd28;
    localparam logic [7:0] RRC_COUNT_B = 8'd25;

    // started window and the gated clock of the front stages
    logic       pending;
    logic [7:0] start_count;
    logic       rrc_restart;
    logic       ramp_restart;
    logic       ramp_open;
    logic       pending_closed;
    logic       clk_active;

    assign rrc_restart = pending && start_count == (burst_mode ? RRC_COUNT_B : RRC_COUNT_A);
    assign ramp_restart = pending && start_count == 8'd1;
    assign window_open = pending || ramp_open;

    ubm_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (burst_start || window_open),
        .test_enable (test_enable),
        .gated_clk   (clk_active)
    );

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            start_count <= '0;
        end else if (burst_start) begin
            start_count <= burst_mode ? COUNT_B : COUNT_A;
        end else if (start_count != 8'd0) begin
            start_count <= start_count - 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (burst_start) begin
            pending <= 1'b1;
        end else if (ramp_restart || pending_closed) begin
            pending <= 1'b0;
        end
    end

    // The front end's view of the latest window. An earlier window never outlasts a later one, because a fault that
    // limits the later one limits the earlier one no later, and a later window without a fault ends after its ramp
    // restart.
    assign front_open = window_open;

    // delay and carrier word, held from the start and used from the ramp restart
    logic [5:0] mu_pending;
    logic [5:0] mu_used;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            mu_pending <= '0;
            mu_used <= '0;
        end else begin
            if (burst_start) begin
                mu_pending <= burst_mu;
            end
            if (ramp_restart) begin
                mu_used <= mu_pending;
            end
        end
    end

    logic        carrier_pending_clk;
    logic        carrier_used_clk;
    logic [31:0] carrier_pending;
    logic [31:0] carrier_used;

    ubm_clock_gate u_carrier_pending_gate (
        .clk         (clk),
        .enable      (burst_start),
        .test_enable (test_enable),
        .gated_clk   (carrier_pending_clk)
    );

    ubm_clock_gate u_carrier_used_gate (
        .clk         (clk),
        .enable      (ramp_restart),
        .test_enable (test_enable),
        .gated_clk   (carrier_used_clk)
    );

    always_ff @(posedge carrier_pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_pending <= '0;
        end else begin
            carrier_pending <= burst_carrier;
        end
    end

    always_ff @(posedge carrier_used_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_used <= '0;
        end else begin
            carrier_used <= carrier_pending;
        end
    end

    // pre-equalizer
    logic signed [11:0] y_re;
    logic signed [11:0] y_im;
    logic               y_valid;

    ubm_dsp_preeq u_preeq (
        .clk         (clk),
        .clk_active  (clk_active),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (burst_start),
        .open        (window_open),
        .mode        (burst_mode),
        .coef_we     (coef_we),
        .coef_index  (coef_index),
        .coef_data   (coef_data),
        .sym_strobe  (sym_strobe),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
        .sym_cut     (sym_cut),
        .y_re        (y_re),
        .y_im        (y_im),
        .y_valid     (y_valid)
    );

    // RRC interpolator
    logic signed [12:0] r_re;
    logic signed [12:0] r_im;
    logic               r_valid;
    logic               r_fall;

    ubm_dsp_rrc #(
        .SPAN (RRC_SPAN)
    ) u_rrc (
        .clk         (clk),
        .clk_active  (clk_active),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .restart     (rrc_restart),
        .open        (window_open),
        .mode        (burst_mode),
        .y_re        (y_re),
        .y_im        (y_im),
        .y_valid     (y_valid),
        .r_re        (r_re),
        .r_im        (r_im),
        .r_valid     (r_valid),
        .r_fall      (r_fall)
    );

    // resampler
    logic signed [12:0] z_re;
    logic signed [12:0] z_im;

    ubm_dsp_resampler u_resampler (
        .clk_active (clk_active),
        .rst_n      (rst_n),
        .mu         (mu_used),
        .r_re       (r_re),
        .r_im       (r_im),
        .z_re       (z_re),
        .z_im       (z_im)
    );

    // ramp
    logic signed [12:0] e_re;
    logic signed [12:0] e_im;
    logic               e_valid;

    ubm_dsp_ramp u_ramp (
        .clk            (clk),
        .clk_active     (clk_active),
        .rst_n          (rst_n),
        .start          (burst_start),
        .pending        (pending),
        .restart        (ramp_restart),
        .mode           (burst_mode),
        .abort          (abort),
        .sample_valid   (r_valid),
        .sample_fall    (r_fall),
        .z_re           (z_re),
        .z_im           (z_im),
        .e_re           (e_re),
        .e_im           (e_im),
        .e_valid        (e_valid),
        .open           (ramp_open),
        .pending_closed (pending_closed)
    );

    // scale
    logic signed [12:0] f_re;
    logic signed [12:0] f_im;
    logic               f_valid;
    logic               scale_valid;

    ubm_dsp_scale u_scale (
        .clk           (clk),
        .rst_n         (rst_n),
        .e_re          (e_re),
        .e_im          (e_im),
        .e_valid       (e_valid),
        .gain          (gain),
        .f_re          (f_re),
        .f_im          (f_im),
        .f_valid       (f_valid),
        .partial_valid (scale_valid)
    );

    // NCO and mixer
    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    ubm_dsp_nco u_nco (
        .clk     (clk),
        .rst_n   (rst_n),
        .carrier (carrier_used),
        .advance (scale_valid),
        .cosine  (cosine),
        .sine    (sine)
    );

    ubm_dsp_mixer u_mixer (
        .clk       (clk),
        .rst_n     (rst_n),
        .f_re      (f_re),
        .f_im      (f_im),
        .f_valid   (f_valid),
        .cosine    (cosine),
        .sine      (sine),
        .tx_data   (tx_data),
        .tx_active (tx_active)
    );

endmodule
