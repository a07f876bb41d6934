// Ramp weights, abort ramp-down and the ramp output register, for the open window and one started window behind it.
// The weight in quarter steps is min(64, c, W - 1 - c); the count towards the end starts at the first sample of the
// window's third-last symbol, which is 3N - 1 samples before its last one. An abort starts a limit at 63 in the clock
// that it is first seen and lowers it by one every clock, whether a sample passes or not, and the slot in which that
// limit reaches 0 is the last of the window. A started window counts its own limit until its restart, where the
// ramp takes it over, so the window opens under what is left of the limit or never opens.
module ubm_dsp_ramp (
    input  logic               clk,
    input  logic               clk_active,
    input  logic               rst_n,
    input  logic               start,
    input  logic               pending,
    input  logic               restart,
    input  logic               mode,
    input  logic               abort,
    input  logic               sample_valid,
    input  logic               sample_fall,
    input  logic signed [12:0] z_re,
    input  logic signed [12:0] z_im,
    output logic signed [12:0] e_re,
    output logic signed [12:0] e_im,
    output logic               e_valid,
    output logic               open,
    output logic               pending_closed
);

    // limit of the started window, ahead of its restart
    // It runs on past 0, and the window closes at -2, two clocks after its last slot, as one closed by the ramp does.
    logic              pending_aborting;
    logic signed [6:0] pending_limit;
    logic              pending_now;
    logic signed [6:0] pending_value;

    assign pending_now = pending_aborting || (pending && abort);
    assign pending_value = pending_aborting ? pending_limit : 7'sd63;
    assign pending_closed = pending && pending_aborting && pending_limit == -7'sd2;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            pending_aborting <= 1'b0;
            pending_limit <= '0;
        end else if (start) begin
            pending_aborting <= 1'b0;
            pending_limit <= '0;
        end else if (pending_now) begin
            pending_aborting <= 1'b1;
            pending_limit <= pending_value - 7'sd1;
        end
    end

    // end state handed over at the restart
    // The ramp takes what its own registers would hold had the started window been its own since the start. A limit
    // that reached 0 one or two clocks before the restart still has its close on the way, so that is handed over too.
    logic restart_finished;
    logic restart_last;
    logic restart_closing;

    assign restart_finished = pending_now && pending_value <= 7'sd0;
    assign restart_last = pending_now && pending_value == 7'sd0;
    assign restart_closing = pending_aborting && pending_limit == -7'sd1;

    // control one clock ahead of the weight register
    logic stage_valid;
    logic stage_fall;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_fall <= 1'b0;
        end else begin
            stage_valid <= sample_valid;
            stage_fall <= sample_fall;
        end
    end

    // normal ramp
    logic [6:0] rise;
    logic [6:0] fall;
    logic       falling;
    logic [6:0] fall_count;
    logic       fall_now;
    logic [6:0] fall_weight;
    logic [6:0] normal_weight;

    assign fall_now = falling || stage_fall;
    assign fall_count = stage_fall ? (mode ? 7'd71 : 7'd80) : fall;
    assign fall_weight = fall_now && fall_count < 7'd64 ? fall_count : 7'd64;
    assign normal_weight = rise < fall_weight ? rise : fall_weight;

    // abort limit
    logic       aborting;
    logic [5:0] abort_limit;
    logic       abort_now;
    logic [5:0] limit;
    logic [6:0] weight;

    assign abort_now = aborting || abort;
    assign limit = aborting ? abort_limit : 6'd63;
    assign weight = abort_now && 7'(limit) < normal_weight ? 7'(limit) : normal_weight;

    // end of the window, finished also while no window is open
    logic finished;
    logic sample;
    logic last;

    assign sample = stage_valid && !finished;
    assign last = !finished && ((sample && fall_now && fall_count == 7'd0) || (abort_now && limit == 6'd0));

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            rise <= '0;
            fall <= '0;
            falling <= 1'b0;
            aborting <= 1'b0;
            abort_limit <= '0;
            finished <= 1'b1;
        end else if (restart) begin
            rise <= '0;
            fall <= '0;
            falling <= 1'b0;
            aborting <= pending_now;
            abort_limit <= 6'(pending_value - 7'sd1);
            finished <= restart_finished;
        end else begin
            if (sample) begin
                rise <= rise == 7'd64 ? rise : rise + 7'd1;
                fall <= fall_count - 7'd1;
                falling <= fall_now;
            end
            if (abort_now) begin
                aborting <= 1'b1;
                abort_limit <= limit - 6'd1;
            end
            if (last) begin
                finished <= 1'b1;
            end
        end
    end

    // weight register
    logic [6:0] weight_reg;
    logic       weight_valid;
    logic       weight_last;

    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            weight_reg <= '0;
            weight_valid <= 1'b0;
            weight_last <= 1'b0;
        end else begin
            weight_reg <= weight;
            weight_valid <= sample;
            weight_last <= restart ? restart_last : last;
        end
    end

    // ramp output register, (z w) >>> 8 with w = 4 weight_reg
    logic signed [7:0]  factor;
    logic               e_last;
    logic signed [19:0] product_re;
    logic signed [19:0] product_im;

    assign factor = {1'b0, weight_reg};
    assign product_re = z_re * factor;
    assign product_im = z_im * factor;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_re <= '0;
            e_im <= '0;
            e_valid <= 1'b0;
            e_last <= 1'b0;
        end else begin
            e_re <= weight_valid ? product_re[18:6] : '0;
            e_im <= weight_valid ? product_im[18:6] : '0;
            e_valid <= weight_valid;
            e_last <= restart ? restart_closing : weight_last;
        end
    end

    // the ramp's window is open until the clock after e_last
    assign open = !finished || weight_last || e_last;

endmodule
