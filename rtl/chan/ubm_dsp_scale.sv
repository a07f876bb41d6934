// Channel gain, f = sat13((e G) >>> 11) with G = 2048 for unity
module ubm_dsp_scale (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [12:0] e_re,
    input  logic signed [12:0] e_im,
    input  logic               e_valid,
    input  logic [11:0]        gain,
    output logic signed [12:0] f_re,
    output logic signed [12:0] f_im,
    output logic               f_valid,
    output logic               partial_valid
);

    // partial products on the two halves of the gain
    logic signed [6:0]  gain_upper;
    logic signed [6:0]  gain_lower;
    logic signed [18:0] upper_re;
    logic signed [18:0] upper_im;
    logic signed [18:0] lower_re;
    logic signed [18:0] lower_im;

    assign gain_upper = {1'b0, gain[11:6]};
    assign gain_lower = {1'b0, gain[5:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_re <= '0;
            upper_im <= '0;
            lower_re <= '0;
            lower_im <= '0;
            partial_valid <= 1'b0;
        end else begin
            upper_re <= e_re * gain_upper;
            upper_im <= e_im * gain_upper;
            lower_re <= e_re * gain_lower;
            lower_im <= e_im * gain_lower;
            partial_valid <= e_valid;
        end
    end

    // sum, shift and limit
    logic signed [25:0] sum_re;
    logic signed [25:0] sum_im;

    assign sum_re = (26'(upper_re) <<< 6) + 26'(lower_re);
    assign sum_im = (26'(upper_im) <<< 6) + 26'(lower_im);

    function automatic logic signed [12:0] limit(input logic signed [25:0] sum);
        if (sum[25:23] != {3{sum[23]}}) begin
            limit = sum[25] ? 13'sh1000 : 13'sh0FFF;
        end else begin
            limit = sum[23:11];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_re <= '0;
            f_im <= '0;
            f_valid <= 1'b0;
        end else begin
            f_re <= limit(sum_re);
            f_im <= limit(sum_im);
            f_valid <= partial_valid;
        end
    end

endmodule
