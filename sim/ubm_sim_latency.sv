`timescale 1ns / 1ps

// Latency from each channel's ramp output register to afe_dac, found by matching every afe_dac word against the ramp
// samples of each candidate lag, with the digital gain of the line-driver code shown beside it. The latency case
// runs a zero carrier and unity channel gain, so d = (e_re cos - e_im sin) >>> 11 at a fixed phase.
module ubm_sim_latency #(
    parameter int MAX_LAG = 24,
    parameter int LIMIT = 11,
    parameter int MIN_SAMPLES = 200,
    parameter int MIN_STEPS = 3
) (
    input logic               clk_core,
    input logic [13:0]        afe_dac,
    input logic [5:0]         afe_gain,
    input logic signed [12:0] e_re0,
    input logic signed [12:0] e_im0,
    input logic signed [12:0] e_re1,
    input logic signed [12:0] e_im1,
    input logic signed [12:0] e_re2,
    input logic signed [12:0] e_im2,
    input logic signed [12:0] e_re3,
    input logic signed [12:0] e_im3
);

    int          errors = 0;
    bit          enabled = 1'b0;
    int          limit = LIMIT;
    logic [15:0] table_words [0:65];
    int          sine;
    int          cosine;

    // Mixer output of each channel at each lag, and whether it carried a window sample
    int mixed [0:3][0:MAX_LAG];
    bit active [0:3][0:MAX_LAG];

    // Per channel alone, then with several channels at once, by lag
    int matched [0:4][0:MAX_LAG];
    int missed [0:4][0:MAX_LAG];
    int         steps [0:MAX_LAG];
    int         unknown_codes = 0;
    logic [5:0] code_before = 6'd0;
    int         gain_before = -1;

    initial begin
        string folder;
        enabled = $test$plusargs("check_latency");
        void'($value$plusargs("latency_limit=%d", limit));
        if (enabled) begin
            void'($value$plusargs("case=%s", folder));
            $readmemh({folder, "latency.hex"}, table_words);
            sine = int'($signed(table_words[0]));
            cosine = int'($signed(table_words[1]));
        end
        for (int c = 0; c < 5; c++) begin
            for (int k = 0; k <= MAX_LAG; k++) begin
                matched[c][k] = 0;
                missed[c][k] = 0;
                if (c < 4) begin
                    mixed[c][k] = 0;
                    active[c][k] = 1'b0;
                end
            end
        end
        for (int k = 0; k <= MAX_LAG; k++) begin
            steps[k] = 0;
        end
    end

    function automatic int dac_word(input int total, input int gain);
        int value;
        value = (total * gain + 128) >>> 8;
        return value > 8191 ? 8191 : (value < -8192 ? -8192 : value);
    endfunction

    function automatic int mix(input logic signed [12:0] re, input logic signed [12:0] im);
        return (int'(re) * cosine - int'(im) * sine) >>> 11;
    endfunction

    always @(negedge clk_core) begin
        int gain;
        int busy;
        int alone;
        int total;
        int dac;
        bit quiet;
        if (enabled) begin
            for (int c = 0; c < 4; c++) begin
                for (int k = MAX_LAG; k > 0; k--) begin
                    mixed[c][k] = mixed[c][k - 1];
                    active[c][k] = active[c][k - 1];
                end
            end
            mixed[0][0] = mix(e_re0, e_im0);
            mixed[1][0] = mix(e_re1, e_im1);
            mixed[2][0] = mix(e_re2, e_im2);
            mixed[3][0] = mix(e_re3, e_im3);
            active[0][0] = e_re0 != 0 || e_im0 != 0;
            active[1][0] = e_re1 != 0 || e_im1 != 0;
            active[2][0] = e_re2 != 0 || e_im2 != 0;
            active[3][0] = e_re3 != 0 || e_im3 != 0;

            // Which channels had a sample anywhere in the history
            busy = 0;
            alone = -1;
            for (int c = 0; c < 4; c++) begin
                quiet = 1'b1;
                for (int k = 0; k <= MAX_LAG; k++) begin
                    quiet = quiet && !active[c][k];
                end
                if (!quiet) begin
                    busy++;
                    alone = c;
                end
            end

            gain = int'(table_words[2 + afe_gain]);
            if (busy > 0 && table_words[2 + afe_gain] === 16'hFFFF) begin
                unknown_codes++;
            end else if (busy > 0) begin
                dac = int'($signed(afe_dac));
                for (int k = 0; k <= MAX_LAG; k++) begin
                    total = mixed[0][k] + mixed[1][k] + mixed[2][k] + mixed[3][k];
                    if (dac_word(total, gain) != 0 || dac != 0) begin
                        if (dac_word(total, gain) == dac) begin
                            matched[busy == 1 ? alone : 4][k]++;
                        end else begin
                            missed[busy == 1 ? alone : 4][k]++;
                        end
                    end
                    if (afe_gain !== code_before && gain_before >= 0
                        && dac_word(total, gain) != dac_word(total, gain_before)) begin
                        steps[k]++;
                    end
                end
            end
            code_before = afe_gain;
            gain_before = table_words[2 + afe_gain] === 16'hFFFF ? -1 : gain;
        end
    end

    // The only lag at which a group matched every word, else negative
    function automatic int lag_of(input int group);
        int found;
        found = -1;
        for (int k = 0; k <= MAX_LAG; k++) begin
            if (missed[group][k] == 0 && matched[group][k] >= MIN_SAMPLES) begin
                found = found == -1 ? k : -2;
            end
        end
        return found;
    endfunction

    task automatic report();
        int    lag [0:4];
        string group_name;
        if (enabled) begin
            for (int group = 0; group < 5; group++) begin
                lag[group] = lag_of(group);
                group_name = "four channels at once";
                if (group < 4) begin
                    group_name = $sformatf("channel %0d alone", group);
                end
                if (lag[group] < 0) begin
                    errors++;
                    $display("ERROR: %s: no single lag matches every afe_dac word", group_name);
                    for (int k = 0; k <= MAX_LAG; k++) begin
                        if (matched[group][k] > 0) begin
                            $display("  lag %0d: %0d words matched, %0d missed", k, matched[group][k],
                                     missed[group][k]);
                        end
                    end
                end else begin
                    $display("%s: ramp output register to afe_dac in %0d clocks, %0d words matched", group_name,
                             lag[group], matched[group][lag[group]]);
                end
            end
            if (lag[0] != lag[1] || lag[0] != lag[2] || lag[0] != lag[3] || lag[0] != lag[4] || lag[0] > limit) begin
                errors++;
                $display("ERROR: latencies %0d %0d %0d %0d (together %0d) are not equal and at most %0d clocks",
                         lag[0], lag[1], lag[2], lag[3], lag[4], limit);
            end
            if (unknown_codes > 0) begin
                errors++;
                $display("ERROR: afe_gain showed a code that was never written in %0d clocks", unknown_codes);
            end
            if (lag[0] >= 0 && steps[lag[0]] < MIN_STEPS) begin
                errors++;
                $display("ERROR: only %0d gain steps were seen on air", steps[lag[0]]);
            end else if (lag[0] >= 0) begin
                $display("%0d gain steps on air, each afe_gain change with the first afe_dac word at the new gain",
                         steps[lag[0]]);
            end
        end
    endtask

endmodule
