// Pre-equalizer with its front clock taken through a clock gate from clk, as
// the channel datapath does, so that clk_active never has an edge of its own
module ubm_dsp_preeq_clocked (
    input  logic               clk,
    input  logic               active_enable,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               start,
    input  logic               open,
    input  logic               mode,
    input  logic               coef_we,
    input  logic [4:0]         coef_index,
    input  logic [31:0]        coef_data,
    input  logic               sym_strobe,
    input  logic signed [10:0] sym_i,
    input  logic signed [10:0] sym_q,
    input  logic               sym_cut,
    output logic signed [11:0] y_re,
    output logic signed [11:0] y_im,
    output logic               y_valid
);

    logic clk_active;

    ubm_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (active_enable),
        .test_enable (test_enable),
        .gated_clk   (clk_active)
    );

    ubm_dsp_preeq u_preeq (
        .clk         (clk),
        .clk_active  (clk_active),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (start),
        .open        (open),
        .mode        (mode),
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

endmodule
