`timescale 1ns / 1ps
`include "probes.svh"

// Case player of the project's own simulations, on RTL or a netlist of ubm_top
module ubm_sim_tb;

    localparam int EDGE_WORDS = 1 << 17;
    localparam int MAC_WORDS = 1 << 15;
    localparam int ERRORS_SHOWN = 20;

    // Edge and MAC word fields, as tests/make_cases.py writes them
    localparam int BIT_EN = 52;
    localparam int BIT_COMPARE = 53;
    localparam int BIT_FAULT = 54;
    localparam int BIT_WARNING = 55;
    localparam int BIT_RST_CORE = 56;
    localparam int BIT_RST_MAC = 57;
    localparam int BIT_RATE = 58;
    localparam int BIT_QUIET = 59;
    localparam int BIT_BY_GAIN = 60;
    localparam int BIT_START = 63;
    localparam int BIT_LAST = 62;
    localparam int BIT_PROLOGUE = 61;

    localparam real PERIOD_A_NS = 7.2338;
    localparam real PERIOD_B_NS = 8.1380;
    localparam real PERIOD_MAC_NS = 10.0;
    localparam real PERIOD_SCAN_NS = 40.0;
    localparam int READY_TIMEOUT = 400;

    // Clocks, with the same offsets as the project's bench
    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic clk_mac = 1'b0;
    logic clk_scan = 1'b0;

    always #(PERIOD_A_NS / 2.0) clk_a = ~clk_a;

    initial begin
        #1.3;
        forever #(PERIOD_B_NS / 2.0) clk_b = ~clk_b;
    end

    initial begin
        #2.1;
        forever #(PERIOD_MAC_NS / 2.0) clk_mac = ~clk_mac;
    end

    // clk_scan stays low in a case whose script says scan_clock_stopped
    bit scan_clock_on = 1'b1;

    initial begin
        #3.7;
        forever #(PERIOD_SCAN_NS / 2.0) clk_scan = ~clk_scan & scan_clock_on;
    end

    // Design under test
    logic        rst_core_n = 1'b1;
    logic        rst_mac_n = 1'b1;
    logic        rate_sel = 1'b0;
    logic [19:0] scan_out;
    logic [31:0] mac_data = 32'd0;
    logic        mac_valid = 1'b0;
    logic        mac_last = 1'b0;
    logic        mac_ready;
    logic [17:0] mac_status;
    logic [13:0] afe_dac;
    logic [5:0]  afe_gain;
    logic        afe_en;
    logic [31:0] afe_ts = 32'd0;
    logic [1:0]  afe_drv_status = 2'd0;

    ubm_top dut (
        .clk_a          (clk_a),
        .clk_b          (clk_b),
        .clk_mac        (clk_mac),
        .clk_scan       (clk_scan),
        .rst_core_n     (rst_core_n),
        .rst_mac_n      (rst_mac_n),
        .rate_sel       (rate_sel),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out),
        .mac_data       (mac_data),
        .mac_valid      (mac_valid),
        .mac_last       (mac_last),
        .mac_ready      (mac_ready),
        .mac_status     (mac_status),
        .afe_dac        (afe_dac),
        .afe_gain       (afe_gain),
        .afe_en         (afe_en),
        .afe_ts         (afe_ts),
        .afe_drv_status (afe_drv_status)
    );

    // Monitors
    bit reset_done = 1'b0;

    ubm_sim_xcheck u_xcheck (
        .armed      (reset_done),
        .mac_ready  (mac_ready),
        .mac_status (mac_status),
        .afe_dac    (afe_dac),
        .afe_gain   (afe_gain),
        .afe_en     (afe_en),
        .ctl_idle   ({`UBM_CTL_IDLE3, `UBM_CTL_IDLE2, `UBM_CTL_IDLE1, `UBM_CTL_IDLE0}),
        .cfg_ready  ({`UBM_CFG_READY3, `UBM_CFG_READY2, `UBM_CFG_READY1, `UBM_CFG_READY0}),
        .q_room     ({`UBM_Q_ROOM3, `UBM_Q_ROOM2, `UBM_Q_ROOM1, `UBM_Q_ROOM0})
    );

    ubm_sim_clock_check u_clock_check (
        .armed    (reset_done),
        .clk_core (`UBM_CLK_CORE)
    );

    ubm_sim_latency u_latency (
        .clk_core (`UBM_CLK_CORE),
        .afe_dac  (afe_dac),
        .afe_gain (afe_gain),
        .e_re0    (`UBM_RAMP_RE0),
        .e_im0    (`UBM_RAMP_IM0),
        .e_re1    (`UBM_RAMP_RE1),
        .e_im1    (`UBM_RAMP_IM1),
        .e_re2    (`UBM_RAMP_RE2),
        .e_im2    (`UBM_RAMP_IM2),
        .e_re3    (`UBM_RAMP_RE3),
        .e_im3    (`UBM_RAMP_IM3)
    );

    // Case data
    string       case_folder;
    logic [63:0] edge_mem [0:EDGE_WORDS-1];
    logic [63:0] alt_mem [0:EDGE_WORDS-1];
    logic [63:0] mac_mem [0:MAC_WORDS-1];
    string       script_lines [$];
    real         watchdog_us = 1000.0;
    bit          power_up_b = 1'b0;
    int          alt_columns = 0;
    logic [5:0]  alt_code [0:3];

    // Run state
    int  error_count = 0;
    bit  use_b = 1'b0;
    int  current_phase = -1;
    int  prologue_phase = -1;
    int  run_edge = 0;
    longint compared_edges = 0;

    task automatic fail(input string text);
        error_count++;
        if (error_count <= ERRORS_SHOWN) begin
            $display("ERROR at %0.1f ns: %s", $realtime, text);
        end
    endtask

    task automatic abandon(input string text);
        $display("ERROR at %0.1f ns: %s", $realtime, text);
        $display("SIM FAIL: %0d errors", error_count + 1);
        $finish;
    endtask

    initial begin : watchdog
        #1.0;
        #(watchdog_us * 1000.0);
        abandon($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    end

    // Case loading
    task automatic load_case();
        int    fd;
        string line;
        string command;
        string word;
        $readmemh({case_folder, "edges.hex"}, edge_mem);
        $readmemh({case_folder, "mac.hex"}, mac_mem);
        fd = $fopen({case_folder, "script.txt"}, "r");
        if (fd == 0) begin
            abandon({"cannot read ", case_folder, "script.txt"});
        end
        while (!$feof(fd)) begin
            line = "";
            command = "";
            void'($fgets(line, fd));
            void'($sscanf(line, "%s", command));
            if (command == "watchdog") begin
                void'($sscanf(line, "%s %f", command, watchdog_us));
            end else if (command == "power_up") begin
                void'($sscanf(line, "%s %s", command, word));
                power_up_b = word == "B";
            end else if (command == "scan_clock_stopped") begin
                scan_clock_on = 1'b0;
            end else if (command != "" && command.substr(0, 0) != "#") begin
                script_lines.push_back(line);
            end
        end
        $fclose(fd);
        if (mac_mem[0] === 64'bx || mac_mem[0] >= MAC_WORDS) begin
            abandon("mac.hex is missing or too long");
        end
    endtask

    // MAC stream, packets strictly in file order. A payload segment waits for the room bit of its queue, and two
    // idle cycles follow every packet so that the room bit has caught up with the words just sent.
    bit          stream_on = 1'b0;
    bit          ready_seen = 1'b0;
    logic [17:0] status_seen = 18'd0;
    int          word_now = 1;
    bit          in_packet = 1'b0;
    int          gap = 0;
    int          packets_sent = 0;

    function automatic bit released(input logic [63:0] header);
        int phase;
        int at;
        phase = int'(header[60:52]);
        at = int'(header[51:32]);
        if (header[BIT_PROLOGUE]) begin
            return prologue_phase >= phase || current_phase >= phase;
        end
        return current_phase > phase || (current_phase == phase && run_edge >= at);
    endfunction

    function automatic bit room_for(input logic [31:0] header);
        if (header[31:28] != 4'd2) begin
            return 1'b1;
        end
        return status_seen[{header[27:26], header[25]}] === 1'b1;
    endfunction

    initial begin : mac_stream
        forever begin
            @(negedge clk_mac);
            if (mac_valid && ready_seen) begin
                if (mac_mem[word_now][BIT_LAST]) begin
                    in_packet = 1'b0;
                    packets_sent++;
                    gap = 2;
                end
                word_now++;
            end
            if (!in_packet && stream_on && gap == 0 && word_now <= mac_mem[0]) begin
                if (released(mac_mem[word_now]) && room_for(mac_mem[word_now][31:0])) begin
                    in_packet = 1'b1;
                end
            end
            if (gap > 0) begin
                gap--;
            end
            mac_valid = in_packet;
            mac_last = in_packet && mac_mem[word_now][BIT_LAST];
            if (in_packet) begin
                mac_data = mac_mem[word_now][31:0];
            end
            #(PERIOD_MAC_NS / 2.0 - 0.5);
            ready_seen = mac_ready === 1'b1;
            status_seen = mac_status;
        end
    end

    // Core side
    task automatic core_cycle();
        if (use_b) begin
            @(negedge clk_b);
        end else begin
            @(negedge clk_a);
        end
    endtask

    task automatic idle_cycle();
        core_cycle();
        if (afe_en !== 1'b0 || afe_dac !== 14'd0) begin
            fail($sformatf("afe_en %b afe_dac %0d outside a phase", afe_en, $signed(afe_dac)));
        end
    endtask

    task automatic drive_edge(input logic [63:0] word);
        afe_ts = word[31:0];
        afe_drv_status = {word[BIT_WARNING], word[BIT_FAULT]};
        rst_core_n = word[BIT_RST_CORE];
        rst_mac_n = word[BIT_RST_MAC];
        rate_sel = word[BIT_RATE];
    endtask

    task automatic wait_ready(input string text);
        int cycles;
        int high;
        cycles = 0;
        high = 0;
        while (high < 64) begin
            @(negedge clk_mac);
            cycles++;
            high = mac_ready === 1'b1 ? high + 1 : 0;
            if (cycles > READY_TIMEOUT) begin
                abandon({"mac_ready did not rise after ", text});
            end
        end
    endtask

    // One reset from the unknown start. The core side is released first and the MAC side five cycles later, so that
    // each domain sees the other one's reset end.
    task automatic power_up();
        rate_sel = power_up_b;
        #5.0;
        rst_core_n = 1'b0;
        rst_mac_n = 1'b0;
        repeat (24) @(negedge clk_mac);
        @(negedge clk_a);
        rst_core_n = 1'b1;
        repeat (5) @(negedge clk_mac);
        rst_mac_n = 1'b1;
        reset_done = 1'b1;
        wait_ready("the power-up reset");
        $display("power-up with rate_sel at %s and clk_scan %s: mac_ready rose, so clk_core runs",
                 power_up_b ? "B" : "A", scan_clock_on ? "running" : "stopped");
        stream_on = 1'b1;
        repeat (16) idle_cycle();
    endtask

    // Checks of one edge
    task automatic check_edge(input int index, input int k, input string name);
        logic [63:0] word;
        logic [13:0] expected_dac;
        int          column;
        word = edge_mem[index];
        if (word[BIT_COMPARE]) begin
            compared_edges++;
            if (afe_dac !== word[45:32] || afe_gain !== word[51:46] || afe_en !== word[BIT_EN]) begin
                fail($sformatf("%s edge %0d: afe_dac %0d afe_gain %0d afe_en %b, expected %0d %0d %b", name, k,
                               $signed(afe_dac), afe_gain, afe_en, $signed(word[45:32]), word[51:46], word[BIT_EN]));
            end
        end
        if (word[BIT_BY_GAIN]) begin
            compared_edges++;
            column = -1;
            for (int i = 0; i < alt_columns; i++) begin
                if (alt_code[i] === afe_gain) begin
                    column = i;
                end
            end
            expected_dac = column < 0 ? 14'd0 : alt_mem[index][14 * column +: 14];
            if (column < 0) begin
                fail($sformatf("%s edge %0d: afe_gain %0d was never written", name, k, afe_gain));
            end else if (afe_dac !== expected_dac || afe_en !== word[BIT_EN]) begin
                fail($sformatf("%s edge %0d: afe_dac %0d afe_en %b with afe_gain %0d, expected %0d %b", name, k,
                               $signed(afe_dac), afe_en, afe_gain, $signed(expected_dac), word[BIT_EN]));
            end
        end
        if (word[BIT_QUIET] && (afe_dac !== 14'd0 || afe_gain !== 6'd0 || afe_en !== 1'b0)) begin
            fail($sformatf("%s edge %0d: afe outputs not quiet in the core reset", name, k));
        end
    endtask

    task automatic run_phase(input int id, input string mode_text, input int first, input int count,
                             input string name);
        int waited;
        int errors_before;
        if ((mode_text == "B") != use_b) begin
            abandon($sformatf("case error: phase %s in mode %s", name, mode_text));
        end

        // Prologue with the timestamp held, so that nothing is evaluated before the phase's first tick
        core_cycle();
        drive_edge(edge_mem[first]);
        prologue_phase = id;
        waited = 0;
        while (word_now <= mac_mem[0] && mac_mem[word_now][BIT_PROLOGUE] && int'(mac_mem[word_now][60:52]) == id
               || in_packet) begin
            idle_cycle();
            waited++;
            if (waited > 100000) begin
                abandon($sformatf("%s: the prologue packets were not taken", name));
            end
        end
        repeat (160) idle_cycle();

        errors_before = error_count;
        run_edge = 0;
        current_phase = id;
        for (int k = 0; k < count; k++) begin
            core_cycle();
            run_edge = k;
            check_edge(first + k, k, name);
            if (k + 1 < count) begin
                drive_edge(edge_mem[first + k + 1]);
            end
        end
        run_edge = count;
        $display("%s: %0d edges in mode %s, %0d errors", name, count, mode_text, error_count - errors_before);
    endtask

    // Rate change between phases. afe_ts keeps ticking, through the settling time too, so that the scheduler can
    // release the switch and then evaluate whatever waited across it.
    int tick_fine = 0;

    task automatic tick_cycle();
        idle_cycle();
        tick_fine++;
        if (tick_fine >= (use_b ? 12 : (afe_ts[0] ? 14 : 13))) begin
            afe_ts = afe_ts + 32'd1;
            tick_fine = 0;
        end
    endtask

    task automatic change_rate(input int value, input int limit);
        int waited;
        rate_sel = value[0];
        waited = 0;
        tick_fine = 0;
        while (status_seen[17] !== value[0]) begin
            tick_cycle();
            waited++;
            if (waited > limit) begin
                abandon($sformatf("the mode flag did not show mode %s", value ? "B" : "A"));
            end
        end
        use_b = value[0];
        $display("mode %s runs, %0d clocks after the request", value ? "B" : "A", waited);
        repeat (64) tick_cycle();
    endtask

    // Drop and underrun levels and the mode flag. The project's bench counts the toggles.
    task automatic check_status(input logic [7:0] mask, input logic [7:0] levels, input string name);
        repeat (48) @(negedge clk_mac);
        if ((status_seen[15:8] & mask) !== levels) begin
            fail($sformatf("%s: mac_status[15:8] is %h, expected %h under the mask %h", name, status_seen[15:8],
                           levels, mask));
        end
        if (status_seen[17] !== use_b) begin
            fail($sformatf("%s: mac_status[17] is %b in mode %s", name, status_seen[17], use_b ? "B" : "A"));
        end
    endtask

    task automatic run_script();
        string command;
        string name;
        string word;
        int    values [0:9];
        foreach (script_lines[line_index]) begin
            command = "";
            void'($sscanf(script_lines[line_index], "%s", command));
            if (command == "phase") begin
                void'($sscanf(script_lines[line_index], "%s %s %d %s %d %d", command, name, values[0], word,
                              values[1], values[2]));
                run_phase(values[0], word, values[1], values[2], name);
            end else if (command == "rate") begin
                void'($sscanf(script_lines[line_index], "%s %d %d", command, values[0], values[1]));
                change_rate(values[0], values[1]);
            end else if (command == "status") begin
                void'($sscanf(script_lines[line_index], "%s %d %d %d %d %d %d %d %d %h %h", command, values[0],
                              values[1], values[2], values[3], values[4], values[5], values[6], values[7], values[8],
                              values[9]));
                check_status(values[8][7:0], values[9][7:0], name);
            end else if (command == "gain_columns") begin
                void'($sscanf(script_lines[line_index], "%s %d %d %d %d %d", command, alt_columns, values[0],
                              values[1], values[2], values[3]));
                for (int i = 0; i < 4; i++) begin
                    alt_code[i] = values[i][5:0];
                end
                $readmemh({case_folder, "gains.hex"}, alt_mem);
            end else begin
                abandon({"case error: unknown command ", command});
            end
        end
    endtask

    initial begin : main
        if (!$value$plusargs("case=%s", case_folder)) begin
            abandon("no +case=FOLDER/ given");
        end
        load_case();
        power_up();
        run_script();
        repeat (32) idle_cycle();
        if (word_now <= mac_mem[0]) begin
            fail($sformatf("%0d MAC words were not sent", mac_mem[0] - word_now + 1));
        end
        $display("%0d edges compared with the model, %0d packets sent", compared_edges, packets_sent);
        u_xcheck.report();
        u_clock_check.report();
        u_latency.report();
        error_count += u_xcheck.errors + u_clock_check.errors + u_latency.errors;
        if (error_count == 0) begin
            $display("SIM PASS");
        end else begin
            $display("SIM FAIL: %0d errors", error_count);
        end
        $finish;
    end

endmodule
