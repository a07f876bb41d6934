// Pre-equalizer, a 24-tap T-spaced complex FIR with one complex multiply-accumulate per clock.
// Each symbol slot of N clocks reads the taps oldest first, so the newest symbol is read in the clock after its strobe
// and y leaves five clocks later. In mode B the slots follow each other without a gap and the accumulator takes the
// next symbol's first product in the same clock as the result is taken; in mode A the three spare clocks feed zeros.
// A valid bit travels with every stored symbol, so symbols before the burst, after its end and from a cut on count
// as zero.
module ubm_dsp_preeq (
    input  logic               clk,
    input  logic               clk_active,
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

    localparam int TAPS = 24;
    localparam int STORED = TAPS - 2;
    localparam int CENTRE = STORED - 7;

    // symbol slot, 22 in the clock of the strobe
    logic [4:0] slot;
    logic [4:0] last_slot;
    logic       capture;

    assign last_slot = mode ? 5'd23 : 5'd26;
    assign capture = open && slot == 5'd22;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
        end else if (start) begin
            slot <= 5'd21;
        end else if (slot == last_slot) begin
            slot <= '0;
        end else begin
            slot <= slot + 5'd1;
        end
    end

    // coefficient ring, word w holds tap 23 - w
    logic [31:0] ring [TAPS];

    for (genvar w = 0; w < TAPS; w++) begin : g_ring
        logic        word_write;
        logic        word_clk;
        logic [31:0] word;

        assign word_write = coef_we && coef_index == 5'(TAPS - 1 - w);

        ubm_clock_gate u_gate (
            .clk         (clk),
            .enable      (word_write),
            .test_enable (test_enable),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= coef_data;
            end
        end

        assign ring[w] = word;
    end

    // symbol line, line[0] oldest
    logic        line_clk;
    logic [21:0] newest;
    logic [21:0] line [STORED];

    ubm_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            newest <= '0;
            for (int k = 0; k < STORED; k++) begin
                line[k] <= '0;
            end
        end else begin
            newest <= {sym_i, sym_q};
            line[STORED-1] <= newest;
            for (int k = 0; k < STORED - 1; k++) begin
                line[k] <= line[k+1];
            end
        end
    end

    // valid bits of the line
    logic              newest_valid;
    logic [STORED-1:0] line_valid;
    logic              cut_seen;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            newest_valid <= 1'b0;
            line_valid <= '0;
            cut_seen <= 1'b0;
        end else if (start) begin
            newest_valid <= 1'b0;
            line_valid <= '0;
            cut_seen <= 1'b0;
        end else if (capture) begin
            newest_valid <= sym_strobe && !sym_cut && !cut_seen;
            line_valid <= {newest_valid, line_valid[STORED-1:1]};
            cut_seen <= cut_seen || (sym_strobe && sym_cut);
        end
    end

    // operand select
    logic [21:0] tap_symbol;
    logic        tap_valid;
    logic [31:0] tap_coef;

    always_comb begin
        if (slot < 5'(STORED)) begin
            tap_symbol = line[slot];
            tap_valid = line_valid[slot];
        end else begin
            tap_symbol = newest;
            tap_valid = newest_valid && slot < 5'(TAPS);
        end
    end

    // The spare slots of mode A read past the ring. Their symbol is zero, and their terms reach the accumulator
    // only after the result is taken, so the read is left undefined (X in a four-state simulation, never at y).
    assign tap_coef = ring[slot];

    logic signed [15:0] coef_re;
    logic signed [15:0] coef_im;
    logic signed [10:0] x_re;
    logic signed [10:0] x_im;
    logic               operand_first;
    logic               operand_last;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            coef_re <= '0;
            coef_im <= '0;
            x_re <= '0;
            x_im <= '0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else begin
            coef_re <= tap_coef[31:16];
            coef_im <= tap_coef[15:0];
            x_re <= tap_valid ? tap_symbol[21:11] : '0;
            x_im <= tap_valid ? tap_symbol[10:0] : '0;
            operand_first <= slot == 5'd0;
            operand_last <= slot == 5'(TAPS - 1);
        end
    end

    // partial products, symbol split into a signed upper and an unsigned lower part
    logic signed [4:0]  x_re_upper;
    logic signed [4:0]  x_im_upper;
    logic signed [6:0]  x_re_lower;
    logic signed [6:0]  x_im_lower;
    logic signed [20:0] part_re_re_upper;
    logic signed [20:0] part_im_im_upper;
    logic signed [20:0] part_re_im_upper;
    logic signed [20:0] part_im_re_upper;
    logic signed [21:0] part_re_re_lower;
    logic signed [21:0] part_im_im_lower;
    logic signed [21:0] part_re_im_lower;
    logic signed [21:0] part_im_re_lower;
    logic               part_first;
    logic               part_last;

    assign x_re_upper = x_re[10:6];
    assign x_im_upper = x_im[10:6];
    assign x_re_lower = {1'b0, x_re[5:0]};
    assign x_im_lower = {1'b0, x_im[5:0]};

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            part_re_re_upper <= '0;
            part_im_im_upper <= '0;
            part_re_im_upper <= '0;
            part_im_re_upper <= '0;
            part_re_re_lower <= '0;
            part_im_im_lower <= '0;
            part_re_im_lower <= '0;
            part_im_re_lower <= '0;
            part_first <= 1'b0;
            part_last <= 1'b0;
        end else begin
            part_re_re_upper <= coef_re * x_re_upper;
            part_im_im_upper <= coef_im * x_im_upper;
            part_re_im_upper <= coef_re * x_im_upper;
            part_im_re_upper <= coef_im * x_re_upper;
            part_re_re_lower <= coef_re * x_re_lower;
            part_im_im_lower <= coef_im * x_im_lower;
            part_re_im_lower <= coef_re * x_im_lower;
            part_im_re_lower <= coef_im * x_re_lower;
            part_first <= operand_first;
            part_last <= operand_last;
        end
    end

    // complex product
    logic signed [27:0] term_re;
    logic signed [27:0] term_im;
    logic               term_first;
    logic               term_last;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            term_re <= '0;
            term_im <= '0;
            term_first <= 1'b0;
            term_last <= 1'b0;
        end else begin
            term_re <= ((28'(part_re_re_upper) - 28'(part_im_im_upper)) <<< 6) + 28'(part_re_re_lower)
                       - 28'(part_im_im_lower);
            term_im <= ((28'(part_re_im_upper) + 28'(part_im_re_upper)) <<< 6) + 28'(part_re_im_lower)
                       + 28'(part_im_re_lower);
            term_first <= part_first;
            term_last <= part_last;
        end
    end

    // accumulator
    logic signed [31:0] accumulator_re;
    logic signed [31:0] accumulator_im;
    logic               accumulator_last;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_re <= '0;
            accumulator_im <= '0;
            accumulator_last <= 1'b0;
        end else begin
            if (term_first) begin
                accumulator_re <= 32'(term_re);
                accumulator_im <= 32'(term_im);
            end else begin
                accumulator_re <= accumulator_re + 32'(term_re);
                accumulator_im <= accumulator_im + 32'(term_im);
            end
            accumulator_last <= term_last;
        end
    end

    // result, shifted by 14 and limited to 12 bits
    function automatic logic signed [11:0] limit(input logic signed [31:0] sum);
        if (sum[31:25] != {7{sum[25]}}) begin
            limit = sum[31] ? 12'sh800 : 12'sh7FF;
        end else begin
            limit = sum[25:14];
        end
    endfunction

    // x[n] sits at line[CENTRE] while y[n] is taken
    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            y_re <= '0;
            y_im <= '0;
            y_valid <= 1'b0;
        end else if (start) begin
            y_valid <= 1'b0;
        end else if (accumulator_last) begin
            y_re <= limit(accumulator_re);
            y_im <= limit(accumulator_im);
            y_valid <= line_valid[CENTRE];
        end
    end

endmodule
