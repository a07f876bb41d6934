// Fractional delay by mu/64 of a clock, by linear interpolation towards the previous sample
module ubm_dsp_resampler (
    input  logic               clk_active,
    input  logic               rst_n,
    input  logic [5:0]         mu,
    input  logic signed [12:0] r_re,
    input  logic signed [12:0] r_im,
    output logic signed [12:0] z_re,
    output logic signed [12:0] z_im
);

    // r(c-1) - r(c)
    logic signed [12:0] current_re;
    logic signed [12:0] current_im;
    logic signed [13:0] difference_re;
    logic signed [13:0] difference_im;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            current_re <= '0;
            current_im <= '0;
            difference_re <= '0;
            difference_im <= '0;
        end else begin
            current_re <= r_re;
            current_im <= r_im;
            difference_re <= 14'(current_re) - 14'(r_re);
            difference_im <= 14'(current_im) - 14'(r_im);
        end
    end

    // z stays between r(c-1) and r(c), so 13 bits hold it
    logic signed [6:0]  weight;
    logic signed [19:0] step_re;
    logic signed [19:0] step_im;
    logic signed [13:0] sum_re;
    logic signed [13:0] sum_im;

    assign weight = {1'b0, mu};
    assign step_re = difference_re * weight;
    assign step_im = difference_im * weight;
    assign sum_re = 14'(current_re) + 14'(step_re >>> 6);
    assign sum_im = 14'(current_im) + 14'(step_im >>> 6);

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            z_re <= '0;
            z_im <= '0;
        end else begin
            z_re <= sum_re[12:0];
            z_im <= sum_im[12:0];
        end
    end

endmodule
