`timescale 1ns / 1ps

// Control outputs of the top and the partitions never unknown once the resets have acted
module ubm_sim_xcheck (
    input logic        armed,
    input logic        mac_ready,
    input logic [17:0] mac_status,
    input logic [13:0] afe_dac,
    input logic [5:0]  afe_gain,
    input logic        afe_en,
    input logic [3:0]  ctl_idle,
    input logic [3:0]  cfg_ready,
    input logic [7:0]  q_room
);

    int     errors = 0;
    bit     enabled = 1'b0;
    longint changes = 0;
    real    armed_at = 0.0;

    initial begin
        enabled = $test$plusargs("check_x");
    end

    always @(posedge armed) begin
        armed_at = $realtime;
    end

    always @(armed or mac_ready or mac_status or afe_dac or afe_gain or afe_en or ctl_idle or cfg_ready or q_room) begin
        if (enabled && armed) begin
            changes++;
            // Icarus gets $isunknown of a concatenation wrong, so the reduction finds X and Z instead
            if (^{mac_ready, mac_status, afe_dac, afe_gain, afe_en, ctl_idle, cfg_ready, q_room} === 1'bx) begin
                errors++;
                if (errors <= 10) begin
                    $display({"ERROR at %0.1f ns: unknown control output: mac_ready %b mac_status %b afe_en %b ",
                              "afe_gain %b afe_dac %b ctl_idle %b cfg_ready %b q_room %b"}, $realtime, mac_ready,
                             mac_status, afe_en, afe_gain, afe_dac, ctl_idle, cfg_ready, q_room);
                end
            end
        end
    end

    task automatic report();
        if (enabled) begin
            $display("X check: %0d changes of the control outputs in %0.0f ns after the resets, %0d unknown", changes,
                     $realtime - armed_at, errors);
        end
    endtask

endmodule
