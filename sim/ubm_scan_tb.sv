`timescale 1ns / 1ps

// Scan shift through every chain of a scan-inserted netlist, ubm_top or (with UBM_SCAN_CHAN) ubm_chan
module ubm_scan_tb;

`ifdef UBM_SCAN_CHAN
    localparam int CHAINS = 4;
`else
    localparam int CHAINS = 20;
`endif
    localparam int MAX_LENGTH = 4096;
    localparam int EXTRA = 200;
    localparam real PERIOD_SCAN_NS = 40.0;

    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic clk_mac = 1'b0;
    logic clk_scan = 1'b0;

    always #3.6169 clk_a = ~clk_a;
    always #4.069 clk_b = ~clk_b;
    always #5.0 clk_mac = ~clk_mac;

    initial begin
        #3.7;
        forever #(PERIOD_SCAN_NS / 2.0) clk_scan = ~clk_scan;
    end

    logic               rst_core_n = 1'b1;
    logic               rst_mac_n = 1'b1;
    logic               scan_en = 1'b0;
    logic [CHAINS-1:0]  scan_in = '0;
    logic [CHAINS-1:0]  scan_out;

`ifdef UBM_SCAN_CHAN
    ubm_chan dut (
        .clk_core     (clk_scan),
        .clk_mac      (clk_scan),
        .rst_core_n   (rst_core_n),
        .rst_mac_n    (rst_mac_n),
        .test_mode    (1'b1),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .q_valid      (1'b0),
        .q_queue      (1'b0),
        .q_data       (32'd0),
        .q_room       (),
        .cfg_valid    (1'b0),
        .cfg_addr     (9'd0),
        .cfg_data     (32'd0),
        .cfg_ready    (),
        .ctl_load     (1'b0),
        .ctl_discard  (1'b0),
        .ctl_queue    (1'b0),
        .ctl_coef_set (1'b0),
        .ctl_profile  (3'd0),
        .ctl_symbols  (16'd0),
        .ctl_mode     (1'b0),
        .ctl_start    (1'b0),
        .ctl_mu       (6'd0),
        .ctl_abort    (1'b0),
        .ctl_idle     (),
        .ctl_underrun (),
        .tx_data      (),
        .tx_active    ()
    );
`else
    ubm_top dut (
        .clk_a          (clk_a),
        .clk_b          (clk_b),
        .clk_mac        (clk_mac),
        .clk_scan       (clk_scan),
        .rst_core_n     (rst_core_n),
        .rst_mac_n      (rst_mac_n),
        .rate_sel       (1'b0),
        .test_mode      (1'b1),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .mac_data       (32'd0),
        .mac_valid      (1'b0),
        .mac_last       (1'b0),
        .mac_ready      (),
        .mac_status     (),
        .afe_dac        (),
        .afe_gain       (),
        .afe_en         (),
        .afe_ts         (32'd0),
        .afe_drv_status (2'd0)
    );
`endif

    int   length [0:CHAINS-1];
    bit   invert [0:CHAINS-1];
    bit   pattern [0:CHAINS-1][0:MAX_LENGTH+EXTRA-1];
    logic seen [0:CHAINS-1][0:MAX_LENGTH+EXTRA-1];
    int   errors = 0;
    int   longest = 0;
    int   seed = 7;

    // Mismatches of chain c if its output were the pattern delayed by lag clocks
    function automatic int mismatches(input int c, input int lag);
        int count;
        count = 0;
        for (int t = lag - 1; t < longest + EXTRA; t++) begin
            if (t >= 0 && seen[c][t] !== (pattern[c][t - lag + 1] ^ invert[c])) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin : main
        int chains;
        int bad;
        int value;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $display("ERROR: +chains=%0d given for a bench of %0d chains", chains, CHAINS);
            $display("SIM FAIL");
            $finish;
        end
        for (int c = 0; c < CHAINS; c++) begin
            value = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", c), value));
            length[c] = value;
            value = 0;
            void'($value$plusargs($sformatf("invert%0d=%%d", c), value));
            invert[c] = value[0];
            if (length[c] < 1 || length[c] > MAX_LENGTH) begin
                $display("ERROR: chain %0d has no usable length (%0d)", c, length[c]);
                errors++;
            end
            longest = length[c] > longest ? length[c] : longest;
            for (int t = 0; t < MAX_LENGTH + EXTRA; t++) begin
                pattern[c][t] = $random(seed);
            end
        end

        // Test entry: both resets asserted with test_mode high while clk_scan runs
        rst_core_n = 1'b0;
        rst_mac_n = 1'b0;
        repeat (8) @(negedge clk_scan);
        rst_core_n = 1'b1;
        rst_mac_n = 1'b1;
        repeat (4) @(negedge clk_scan);
        scan_en = 1'b1;

        // Shift: bit t goes in before edge t, and what leaves after edge t is bit t - length + 1
        for (int t = 0; t < longest + EXTRA; t++) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = pattern[c][t];
            end
            @(negedge clk_scan);
            for (int c = 0; c < CHAINS; c++) begin
                seen[c][t] = scan_out[c];
            end
        end

        for (int c = 0; c < CHAINS; c++) begin
            bad = mismatches(c, length[c]);
            if (bad != 0) begin
                errors++;
                $display("ERROR: chain %0d: %0d of %0d bits wrong after %0d clocks", c, bad,
                         longest + EXTRA - length[c] + 1, length[c]);
                for (int lag = length[c] - 3; lag <= length[c] + 3; lag++) begin
                    if (lag > 0 && mismatches(c, lag) == 0) begin
                        $display("  chain %0d delivers the pattern intact after %0d clocks", c, lag);
                    end
                end
            end else if (mismatches(c, length[c] - 1) == 0 || mismatches(c, length[c] + 1) == 0) begin
                errors++;
                $display("ERROR: chain %0d: the pattern cannot tell its length", c);
            end else begin
                $display("chain %0d: %0d bits intact after exactly %0d clocks", c, longest + EXTRA - length[c] + 1,
                         length[c]);
            end
        end
        if (errors == 0) begin
            $display("SIM PASS");
        end else begin
            $display("SIM FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
