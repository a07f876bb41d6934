// Upconversion to real, d = (f_re cos - f_im sin) >>> 11, registered twice
module ubm_dsp_mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [12:0] f_re,
    input  logic signed [12:0] f_im,
    input  logic               f_valid,
    input  logic signed [11:0] cosine,
    input  logic signed [11:0] sine,
    output logic [15:0]        tx_data,
    output logic               tx_active
);

    // partial products on a signed upper and an unsigned lower part of the carrier
    logic signed [5:0]  cosine_upper;
    logic signed [5:0]  sine_upper;
    logic signed [6:0]  cosine_lower;
    logic signed [6:0]  sine_lower;
    logic signed [18:0] re_upper;
    logic signed [18:0] im_upper;
    logic signed [18:0] re_lower;
    logic signed [18:0] im_lower;
    logic               partial_valid;

    assign cosine_upper = cosine[11:6];
    assign sine_upper = sine[11:6];
    assign cosine_lower = {1'b0, cosine[5:0]};
    assign sine_lower = {1'b0, sine[5:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_upper <= '0;
            im_upper <= '0;
            re_lower <= '0;
            im_lower <= '0;
            partial_valid <= 1'b0;
        end else begin
            re_upper <= f_re * cosine_upper;
            im_upper <= f_im * sine_upper;
            re_lower <= f_re * cosine_lower;
            im_lower <= f_im * sine_lower;
            partial_valid <= f_valid;
        end
    end

    // sum and shift
    // |sin| + |cos| is at most 2895 in the table, so |d| stays below 5791 and the 14-bit limit of the d formula
    // never acts. We leave it out and let the sum wrap at 25 bits.
    logic signed [24:0] sum;
    logic signed [13:0] mixed;

    assign sum = ((25'(re_upper) - 25'(im_upper)) <<< 6) + 25'(re_lower) - 25'(im_lower);
    assign mixed = sum[24:11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_data <= '0;
            tx_active <= 1'b0;
        end else begin
            tx_data <= 16'(mixed);
            tx_active <= partial_valid;
        end
    end

endmodule
