`timescale 1ns / 1ps

// Core resets that fall shortly before a clk_core edge while a configuration write is being taken, on one partition
module ubm_sim_cfgram_reset;

    localparam logic [7:0] TARGET = 8'h1B;

    real period_ns = 7.2338;
    real offset_step_ns = 0.025;
    int  offsets = 40;

    logic        clk_core = 1'b0;
    logic        clk_mac = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_mac_n = 1'b0;
    logic        cfg_valid = 1'b0;
    logic [8:0]  cfg_addr = '0;
    logic [31:0] cfg_data = '0;
    logic        cfg_ready;
    logic [1:0]  q_room;
    logic        ctl_idle;
    logic        ctl_underrun;
    logic [15:0] tx_data;
    logic        tx_active;
    logic [3:0]  scan_out;

    logic [31:0] expected [0:255];
    int          errors = 0;
    int          landed = 0;
    int          kept = 0;

    ubm_chan dut (
        .clk_core     (clk_core),
        .clk_mac      (clk_mac),
        .rst_core_n   (rst_core_n),
        .rst_mac_n    (rst_mac_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (4'b0000),
        .scan_out     (scan_out),
        .q_valid      (1'b0),
        .q_queue      (1'b0),
        .q_data       (32'd0),
        .q_room       (q_room),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .cfg_ready    (cfg_ready),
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
        .ctl_idle     (ctl_idle),
        .ctl_underrun (ctl_underrun),
        .tx_data      (tx_data),
        .tx_active    (tx_active)
    );

    // Clocks
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk_core = ~clk_core;
        end
    end

    always #5.0 clk_mac = ~clk_mac;

    // Writes one word, and returns just after the clk_core edge that takes it
    task automatic config_write(input logic [8:0] address, input logic [31:0] value);
        logic ready;

        @(negedge clk_core);
        cfg_valid = 1'b1;
        cfg_addr = address;
        cfg_data = value;
        ready = cfg_ready;
        @(posedge clk_core);
        while (!ready) begin
            @(negedge clk_core);
            ready = cfg_ready;
            @(posedge clk_core);
        end
    endtask

    task automatic config_idle();
        @(negedge clk_core);
        cfg_valid = 1'b0;
    endtask

    task automatic wait_ready();
        int clocks = 0;

        while (!cfg_ready) begin
            @(negedge clk_core);
            clocks++;
            if (clocks > 50) begin
                $display("cfg_ready still low 50 clocks after the core reset");
                errors++;
                return;
            end
        end
    endtask

    // Every word against the expected contents, read from the macro model's array
    task automatic check_words(input string trial, input logic [31:0] written);
        for (int a = 0; a < 256; a++) begin
            logic [31:0] word;

            word = dut.u_cfgram.u_macro.memory[a];
            if (a == int'(TARGET)) begin
                if (word == written) begin
                    landed++;
                end else if (word == expected[a]) begin
                    kept++;
                end else begin
                    $display("%s: word 0x%02h being written is %08h, neither old %08h nor new %08h", trial, a, word,
                             expected[a], written);
                    errors++;
                end
                expected[a] = word;
            end else if (word !== expected[a]) begin
                $display("%s: word 0x%02h changed from %08h to %08h", trial, a, expected[a], word);
                errors++;
                config_write(9'(a), expected[a]);
                config_idle();
            end
        end
    endtask

    initial begin
        void'($value$plusargs("offset_step_ns=%f", offset_step_ns));
        void'($value$plusargs("offsets=%d", offsets));

        // Power-up reset
        repeat (10) @(posedge clk_core);
        #1.0;
        rst_mac_n = 1'b1;
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk_core);
        wait_ready();

        // Known contents through the configuration port
        for (int a = 0; a < 256; a++) begin
            expected[a] = {8'(a), 8'(~a), 8'(a * 37 + 5), 8'(a ^ 8'h5A)};
            config_write(9'(a), expected[a]);
        end
        config_idle();
        repeat (2) @(posedge clk_core);
        check_words("fill", expected[TARGET]);
        landed = 0;

        // Resets at offsets before the clk_core edge at which the write reaches u_cfgram
        for (int k = 1; k <= offsets; k++) begin
            real         offset_ns;
            string       trial;
            logic [31:0] written;

            offset_ns = k * offset_step_ns;
            trial = $sformatf("offset %.3f ns", offset_ns);
            written = 32'hC0DE0000 | k;

            config_write({1'b0, TARGET}, written);
            config_idle();
            #(period_ns / 2.0 - offset_ns);
            if (!(dut.cfg_valid_in && dut.u_config.ready_taken && dut.u_config.mem_en && dut.u_config.mem_write
                  && dut.u_config.mem_addr == TARGET)) begin
                $display("%s: no write to 0x%02h at the u_cfgram pins when the reset falls", trial, TARGET);
                errors++;
            end
            rst_core_n = 1'b0;

            repeat (10) @(posedge clk_core);
            @(negedge clk_core);
            rst_core_n = 1'b1;
            repeat (3) @(posedge clk_core);
            wait_ready();
            check_words(trial, written);
        end

        // Verdict
        $display("%0d resets from %.3f to %.3f ns before the edge: write to 0x%02h landed %0d, not taken %0d",
                 offsets, offset_step_ns, offsets * offset_step_ns, TARGET, landed, kept);
        $display("%0d writes taken on enables that had fallen before the edge (setup %.3f ns)",
                 dut.u_cfgram.u_macro.late_writes, dut.u_cfgram.u_macro.enable_setup_ns);
        if (dut.u_cfgram.u_macro.late_writes == 0) begin
            $display("no reset fell inside the enable setup window");
            errors++;
        end
        if (errors != 0) begin
            $display("CFGRAM RESET FAIL: %0d errors", errors);
            $fatal(1);
        end
        $display("CFGRAM RESET PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("CFGRAM RESET FAIL: time-out");
        $fatal(1);
    end

endmodule
