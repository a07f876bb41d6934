// DSP datapath of a channel: pre-equalizer, RRC interpolator, resampler, ramp, scale, NCO and mixer.
// Everything up to the weight register runs on a clock that is gated off between bursts, while the ramp output
// register and the stages after it run on the free clock, so that they drain to zero after the last sample. The burst
// length comes from the symbol stream (no strobe after the last symbol, nothing kept from a cut on), so burst_symbols
// is not used here.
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
    output logic        window_open
);

    // window and the gated clock of the front stages
    logic e_last;
    logic clk_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 1'b0;
        end else if (burst_start) begin
            window_open <= 1'b1;
        end else if (e_last) begin
            window_open <= 1'b0;
        end
    end

    ubm_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (burst_start || window_open),
        .test_enable (test_enable),
        .gated_clk   (clk_active)
    );

    // The delay is held here, since the burst control drives it from its state
    logic [5:0] mu_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_held <= '0;
        end else if (burst_start) begin
            mu_held <= burst_mu;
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
        .start       (burst_start),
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
        .mu         (mu_held),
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
        .clk          (clk),
        .clk_active   (clk_active),
        .rst_n        (rst_n),
        .start        (burst_start),
        .mode         (burst_mode),
        .abort        (abort),
        .sample_valid (r_valid),
        .sample_fall  (r_fall),
        .z_re         (z_re),
        .z_im         (z_im),
        .e_re         (e_re),
        .e_im         (e_im),
        .e_valid      (e_valid),
        .e_last       (e_last)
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
        .carrier (burst_carrier),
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
