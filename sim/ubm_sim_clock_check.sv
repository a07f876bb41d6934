`timescale 1ns / 1ps

// Pulse widths at the output of the core clock mux
module ubm_sim_clock_check #(
    parameter real MIN_PULSE_NS = 3.25
) (
    input logic armed,
    input logic clk_core
);

    int     errors = 0;
    bit     enabled = 1'b0;
    real    min_pulse_ns = MIN_PULSE_NS;
    int     first_rate = -1;
    real    last_edge = -1.0;
    real    width;
    real    narrowest_high = 1.0e9;
    real    narrowest_low = 1.0e9;
    longint pulses = 0;
    int     rate_now = -1;
    int     rate_changes = 0;
    int     changes_expected = 0;

    initial begin
        enabled = $test$plusargs("check_clock");
        void'($value$plusargs("clock_changes=%d", changes_expected));
        void'($value$plusargs("min_pulse_ns=%f", min_pulse_ns));
    end

    // A high pulse of half a clk_a period (3.617 ns) or of half a clk_b period (4.069 ns) tells the running input
    always @(clk_core) begin
        if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
            if (enabled && armed) begin
                errors++;
                $display("ERROR at %0.3f ns: clk_core is %b", $realtime, clk_core);
            end
            last_edge = -1.0;
        end else begin
            if (last_edge >= 0.0 && armed) begin
                width = $realtime - last_edge;
                pulses++;
                if (clk_core == 1'b0) begin
                    narrowest_high = width < narrowest_high ? width : narrowest_high;
                    if (width > 3.5 && width < 3.7 && rate_now != 0) begin
                        rate_changes += rate_now >= 0;
                        rate_now = 0;
                    end else if (width > 4.0 && width < 4.1 && rate_now != 1) begin
                        rate_changes += rate_now >= 0;
                        rate_now = 1;
                    end
                    first_rate = first_rate < 0 ? rate_now : first_rate;
                end else begin
                    narrowest_low = width < narrowest_low ? width : narrowest_low;
                end
                if (enabled && width < min_pulse_ns) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("ERROR at %0.3f ns: clk_core %s pulse of %0.3f ns, under %0.2f ns", $realtime,
                                 clk_core ? "low" : "high", width, min_pulse_ns);
                    end
                end
            end
            last_edge = $realtime;
        end
    end

    task automatic report();
        string first_input;
        first_input = first_rate == 1 ? "clk_b" : (first_rate == 0 ? "clk_a" : "neither input");
        if (enabled) begin
            $display({"clk_core: %0d pulses starting on %0s, narrowest high %0.3f ns, narrowest low %0.3f ns ",
                      "(limit %0.2f ns), %0d changes of input"}, pulses, first_input, narrowest_high, narrowest_low,
                     min_pulse_ns, rate_changes);
            if (pulses == 0 || rate_changes < changes_expected) begin
                errors++;
                $display("ERROR: clk_core changed input %0d times, expected %0d", rate_changes, changes_expected);
            end
        end
    endtask

endmodule
