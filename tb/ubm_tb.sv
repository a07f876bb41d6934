`timescale 1ns / 1ps

// Self-checking testbench of ubm_top, one run per case folder in tests/cases
module ubm_tb;

    // Case file limits
    localparam int EDGE_WORDS = 1 << 18;
    localparam int MAC_WORDS = 1 << 16;
    localparam int PACKETS = 1 << 12;
    localparam int ARMED = 16;
    localparam int ERRORS_SHOWN = 30;

    // Fields of an edge word (tests/make_cases.py writes the same layout)
    localparam int BIT_EN = 52;
    localparam int BIT_COMPARE = 53;
    localparam int BIT_FAULT = 54;
    localparam int BIT_WARNING = 55;
    localparam int BIT_RST_CORE = 56;
    localparam int BIT_RST_MAC = 57;
    localparam int BIT_RATE = 58;
    localparam int BIT_QUIET = 59;
    localparam int BIT_BY_GAIN = 60;
    localparam int BIT_WORKLOAD = 61;
    localparam int BIT_TEST = 62;

    // Fields of a MAC stream word
    localparam int BIT_START = 63;
    localparam int BIT_LAST = 62;
    localparam int BIT_PROLOGUE = 61;
    localparam int BIT_WITHOUT_ROOM = 60;

    localparam real PERIOD_B_NS = 8.1380;
    localparam real PERIOD_MAC_NS = 10.0;
    localparam real PERIOD_SCAN_NS = 40.0;

    // MAC-side margins, in clk_mac cycles. From a random power-up state the MAC side may need a few edges of the
    // first reset before mac_ready and mac_status are known, so the grace applies only before checking starts.
    localparam int RESET_GRACE = 3;
    localparam int STATUS_BLIND = 8;
    localparam int FAULT_SETTLE = 8;
    localparam int READY_TIMEOUT = 400;
    localparam int READY_SETTLE = 64;

    // Clocks
    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic clk_mac = 1'b0;
    logic clk_scan = 1'b0;
    real  half_a_ns = 3.6169;
    bit   scan_clock_on = 1'b1;
    bit   clock_b_on = 1'b1;

    initial begin : clock_a
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            half_a_ns = period_ns / 2.0;
        end
        forever begin
            #(half_a_ns) clk_a = ~clk_a;
        end
    end

    // clk_b never starts in a case whose script says clock_b_stopped, and stop_clock_b_in_reset holds it low
    initial begin : clock_b
        #1.3;
        forever begin
            #(PERIOD_B_NS / 2.0);
            if (clock_b_on) begin
                clk_b = ~clk_b;
            end
        end
    end

    initial begin : clock_mac
        #2.1;
        forever begin
            #(PERIOD_MAC_NS / 2.0) clk_mac = ~clk_mac;
        end
    end

    // clk_scan stays low in a case whose script says scan_clock_stopped
    initial begin : clock_scan
        #3.7;
        forever begin
            #(PERIOD_SCAN_NS / 2.0) clk_scan = ~clk_scan & scan_clock_on;
        end
    end

    // A tester may stop the functional clocks while test_mode is high. In a phase run with
    // functional_clocks_held_in_test, clk_a, clk_b and clk_mac stay low from the rise of test_mode to its fall, and
    // the bench steps its core edges on a timer meanwhile.
    bit hold_clocks_in_test = 1'b0;

    initial begin : functional_clock_hold
        forever begin
            @(posedge test_mode);
            if (hold_clocks_in_test) begin
                force clk_a = 1'b0;
                force clk_b = 1'b0;
                force clk_mac = 1'b0;
                $display("clk_a, clk_b and clk_mac held low in test from %0.1f ns", $realtime);
                @(negedge test_mode);
                release clk_a;
                release clk_b;
                release clk_mac;
            end
        end
    end

    // Design under test
    logic        rst_core_n = 1'b1;
    logic        rst_mac_n = 1'b1;
    logic        rate_sel = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [19:0] scan_in = 20'd0;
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
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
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

    // Case data
    string       test_name = "";
    string       case_folder = "";
    string       case_root = "tests/cases/";
    logic [63:0] edge_mem [0:EDGE_WORDS-1];
    logic [63:0] alt_mem [0:EDGE_WORDS-1];
    logic [63:0] mac_mem [0:MAC_WORDS-1];
    int          alt_columns = 0;
    logic [5:0]  alt_code [0:3];

    // Packet table, built from the MAC stream file
    int packet_count = 0;
    int packet_first [0:PACKETS-1];
    int packet_lane [0:PACKETS-1];
    int packet_phase [0:PACKETS-1];
    int packet_edge [0:PACKETS-1];
    bit packet_prologue [0:PACKETS-1];
    bit packet_without_room [0:PACKETS-1];
    bit packet_sent [0:PACKETS-1];
    int packets_sent = 0;

    // Run state shared by the threads
    int  error_count = 0;
    bit  checking = 1'b0;
    bit  use_b = 1'b0;
    int  current_phase = -1;
    int  run_edge = 0;
    int  prologue_phase = -1;
    int  mode_expect = 0;
    real last_en_time = -1.0e9;

    // MAC-side state
    bit          ready_seen = 1'b0;
    logic [17:0] status_seen = 18'd0;
    logic [17:0] status_before = 18'd0;
    int          reset_samples = 0;
    bit          release_wait = 1'b0;
    int          blind = STATUS_BLIND;
    int          fault_stable = 0;
    logic        fault_before = 1'b0;
    int          toggle_count [0:7];
    int          cooldown [0:7];
    bit          in_packet = 1'b0;
    int          packet_now = 0;
    int          word_now = 0;
    int          mac_cycle = 0;
    bit          release_apart = 1'b0;
    int          gap_period = 0;
    int          packet_words = 0;
    bit          stream_on = 1'b0;
    bit          after_reset = 1'b0;
    int          ready_delay = 0;
    logic [7:0]  room_steady = 8'd0;
    logic [7:0]  room_watch = 8'd0;

    // Checks armed for the next phase
    int measure_count = 0;
    int measure_channel [0:ARMED-1];
    int measure_from [0:ARMED-1];
    int measure_to [0:ARMED-1];
    int measure_divisor [0:ARMED-1];
    int measure_expected [0:ARMED-1];
    int tail_from = -1;
    int tail_to = -1;
    int tail_limit = 0;
    int peak_count = 0;
    int peak_from [0:ARMED-1];
    int peak_to [0:ARMED-1];
    int peak_expected [0:ARMED-1];

    // Counts for the run's summary
    longint compared_edges = 0;
    int     refill_words = 0;
    int     fault_samples = 0;
    int     warning_edges = 0;
    int     status_checks = 0;
    int     held_cycles = 0;
    int     room_watched = 0;

    // Figures of the workload run
    int  workload_clocks = 0;
    int  workload_samples = 0;
    int  symbol_clocks_worst = 0;
    bit  symbol_clocks_seen = 1'b0;

    // The first error of every phase and of every status check is shown, beyond the first ERRORS_SHOWN of the run
    bit phase_error_shown = 1'b0;

    task automatic fail(input string text);
        error_count++;
        if (error_count <= ERRORS_SHOWN || !phase_error_shown) begin
            $display("ERROR at %0.1f ns: %s", $realtime, text);
        end
        phase_error_shown = 1'b1;
    endtask

    // Stops the run at once, for a stimulus that can no longer go on
    task automatic abandon(input string text);
        $display("ERROR at %0.1f ns: %s", $realtime, text);
        $display("BENCH FAIL: %s (%0d earlier errors)", test_name, error_count);
        $finish;
    endtask

    // Watchdog, from the case's own estimate of its length
    real   watchdog_us = 0.0;
    string script_lines [$];

    initial begin : watchdog
        #1.0;
        if (watchdog_us <= 0.0) begin
            watchdog_us = 50000.0;
        end
        #(watchdog_us * 1000.0);
        abandon($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    end

    // Case loading
    function automatic int lane_of(input logic [31:0] header);
        if (header[31:28] == 4'd2) begin
            return {header[27:26], header[25]};
        end
        return 8;
    endfunction

    task automatic load_script();
        int    fd;
        string line;
        string command;
        fd = $fopen({case_folder, "script.txt"}, "r");
        if (fd == 0) begin
            abandon({"cannot read ", case_folder, "script.txt"});
        end
        while (!$feof(fd)) begin
            line = "";
            command = "";
            void'($fgets(line, fd));
            void'($sscanf(line, "%s", command));
            if (command.len() > 0 && command[0] == "#") begin
                continue;
            end else if (command == "watchdog") begin
                void'($sscanf(line, "%s %f", command, watchdog_us));
            end else if (command == "scan_clock_stopped") begin
                scan_clock_on = 1'b0;
            end else if (command == "clock_b_stopped") begin
                clock_b_on = 1'b0;
            end else if (command == "resets_released_apart") begin
                release_apart = 1'b1;
            end else if (command != "") begin
                script_lines.push_back(line);
            end
        end
        $fclose(fd);
    endtask

    task automatic load_case();
        int count;
        int index;
        count = 0;
        for (int i = 0; i < 8; i++) begin
            toggle_count[i] = 0;
            cooldown[i] = 0;
        end
        $readmemh({case_folder, "edges.hex"}, edge_mem);
        $readmemh({case_folder, "mac.hex"}, mac_mem);
        load_script();
        count = int'(mac_mem[0]);
        if (count < 0 || count >= MAC_WORDS) begin
            abandon($sformatf("mac.hex holds %0d words", count));
        end
        for (index = 1; index <= count; index++) begin
            if (mac_mem[index][BIT_START]) begin
                if (packet_count == PACKETS) begin
                    abandon("too many packets in mac.hex");
                end
                packet_first[packet_count] = index;
                packet_lane[packet_count] = lane_of(mac_mem[index][31:0]);
                packet_phase[packet_count] = int'(mac_mem[index][59:52]);
                packet_edge[packet_count] = int'(mac_mem[index][51:32]);
                packet_prologue[packet_count] = mac_mem[index][BIT_PROLOGUE];
                packet_without_room[packet_count] = mac_mem[index][BIT_WITHOUT_ROOM];
                packet_sent[packet_count] = 1'b0;
                packet_count++;
            end
        end
    endtask

    // MAC stream
    function automatic bit released(input int packet);
        if (packet_prologue[packet]) begin
            return prologue_phase >= packet_phase[packet] || current_phase >= packet_phase[packet];
        end
        return current_phase > packet_phase[packet]
            || (current_phase == packet_phase[packet] && run_edge >= packet_edge[packet]);
    endfunction

    // The first packet in file order that may go: payload waits for room in its queue unless the case sends it
    // without room, and nothing overtakes an earlier packet of its own lane (one lane per queue, one for descriptors
    // and configuration)
    function automatic int next_packet();
        bit [8:0] blocked;
        int       lane;
        blocked = 9'd0;
        for (int packet = 0; packet < packet_count; packet++) begin
            if (!packet_sent[packet]) begin
                lane = packet_lane[packet];
                if (!blocked[lane]) begin
                    if (released(packet) && (lane == 8 || packet_without_room[packet]
                                             || (status_seen[lane] && cooldown[lane] == 0))) begin
                        return packet;
                    end
                    blocked[lane] = 1'b1;
                    if (&blocked) begin
                        return -1;
                    end
                end
            end
        end
        return -1;
    endfunction

    task automatic present_word();
        mac_data = mac_mem[word_now][31:0];
        mac_last = mac_mem[word_now][BIT_LAST];
        mac_valid = !(gap_period > 0 && mac_cycle % gap_period == 0);
    endtask

    task automatic word_taken();
        packet_words++;
        if (packet_lane[packet_now] < 8 && afe_en) begin
            refill_words++;
        end
        if (mac_mem[word_now][BIT_LAST]) begin
            packet_sent[packet_now] = 1'b1;
            packets_sent++;
            in_packet = 1'b0;
            mac_valid = 1'b0;
            mac_last = 1'b0;
            if (packet_lane[packet_now] < 8) begin
                cooldown[packet_lane[packet_now]] = 1;
            end
        end else begin
            word_now++;
        end
    endtask

    task automatic sample_status();
        bit in_reset;
        ready_seen = mac_ready;
        status_before = status_seen;
        status_seen = mac_status;
        in_reset = !rst_core_n || !rst_mac_n;
        reset_samples = in_reset ? reset_samples + 1 : 0;
        if (mac_valid && !mac_ready && blind == 0 && !in_reset) begin
            held_cycles++;
        end

        // Quiet while either domain is in reset: no word is taken at the first clk_mac edge after a reset asserts.
        // mac_status stays 0 after the release until the sample at which mac_ready rises, since both leave the clear
        // at the same edge.
        if (reset_samples > (checking ? 0 : RESET_GRACE)) begin
            if (mac_ready !== 1'b0) begin
                fail("mac_ready is high while a domain is in reset");
            end
            if (mac_status !== 18'd0) begin
                fail($sformatf("mac_status is %h while a domain is in reset", mac_status));
            end
            release_wait = 1'b1;
        end else if (release_wait && !in_reset) begin
            if (mac_ready === 1'b1) begin
                release_wait = 1'b0;
            end else if (mac_status !== 18'd0) begin
                fail($sformatf("mac_status is %h after the resets were released, before mac_ready rose", mac_status));
            end
        end
        if (in_reset) begin
            blind = STATUS_BLIND;
        end else if (blind > 0) begin
            blind--;
        end

        // First access after a reset ends: the waiting word goes at the first edge with mac_ready high
        if (after_reset && !in_reset) begin
            ready_delay++;
            if (mac_ready) begin
                after_reset = 1'b0;
                $display("mac_ready rose %0d clk_mac cycles after the reset ended%s", ready_delay,
                         mac_valid ? ", and the waiting word is taken at that edge" : "");
            end else if (ready_delay > READY_TIMEOUT) begin
                abandon("mac_ready did not rise after a reset");
            end
        end

        // Toggle events
        if (blind == 0 && checking) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if (status_seen[8 + bit_index] != status_before[8 + bit_index]) begin
                    toggle_count[bit_index]++;
                end
            end
        end

        // Room rises only when space is freed, never on a queue that is only written
        if (blind == 0 && !in_reset && room_watch != 8'd0) begin
            room_watched++;
            for (int lane = 0; lane < 8; lane++) begin
                if (room_watch[lane] && status_seen[lane] && !status_before[lane]) begin
                    fail($sformatf("mac_status[%0d] rose while queue %0d of channel %0d was only written", lane,
                                   lane % 2, lane / 2));
                end
            end
        end

        // Driver fault level
        fault_stable = (afe_drv_status[0] == fault_before) ? fault_stable + 1 : 0;
        fault_before = afe_drv_status[0];
        if (blind == 0 && checking && fault_stable >= FAULT_SETTLE) begin
            if (status_seen[16] != afe_drv_status[0]) begin
                fail($sformatf("mac_status[16] is %b with afe_drv_status[0] at %b", status_seen[16],
                               afe_drv_status[0]));
            end else if (afe_drv_status[0]) begin
                fault_samples++;
            end
        end

        // Mode flag
        if (blind == 0 && checking) begin
            if (mode_expect >= 0 && status_seen[17] != mode_expect[0]) begin
                fail($sformatf("mac_status[17] is %b in mode %s", status_seen[17], mode_expect == 1 ? "B" : "A"));
            end
            if (status_seen[17] != status_before[17]) begin
                if (afe_en || $realtime - last_en_time < 20.0) begin
                    fail("the mode flag changed while a burst was on air");
                end else begin
                    $display("mac_status[17] shows mode %s, %0.0f ns after the last sample on air",
                             status_seen[17] ? "B" : "A", $realtime - last_en_time);
                end
            end
        end

        for (int lane = 0; lane < 8; lane++) begin
            if (cooldown[lane] > 0) begin
                cooldown[lane]--;
            end
        end
    endtask

    // A word is taken at a rising edge with mac_valid and mac_ready high. Words change after the falling edge, and
    // mac_ready and mac_status are sampled just before the rising edge, since mac_ready may follow the word.
    initial begin : mac_stream
        forever begin
            @(negedge clk_mac);
            mac_cycle++;
            if (mac_valid && ready_seen) begin
                word_taken();
            end
            if (!in_packet && stream_on) begin
                packet_now = next_packet();
                if (packet_now >= 0) begin
                    in_packet = 1'b1;
                    packet_words = 0;
                    word_now = packet_first[packet_now];
                end
            end
            if (in_packet) begin
                present_word();
            end
            #(PERIOD_MAC_NS / 2.0 - 0.5);
            sample_status();
        end
    end

    // mac_status is 0 from the first sample after rst_mac_n is asserted, since that reset asserts at once
    initial begin : mac_reset_watch
        forever begin
            @(negedge clk_mac);
            #(PERIOD_MAC_NS / 2.0 - 0.5);
            if (checking && !rst_mac_n && mac_status !== 18'd0) begin
                fail($sformatf("mac_status is %h with rst_mac_n asserted", mac_status));
            end
        end
    end

    // Released in test, the block runs on clk_scan alone, and mac_ready and every room bit must rise
    localparam int TEST_SETTLE = 32;

    initial begin : test_mode_watch
        int cycles;
        cycles = 0;
        forever begin
            @(negedge clk_scan);
            cycles = (test_mode && rst_core_n && rst_mac_n) ? cycles + 1 : 0;
            if (cycles == TEST_SETTLE) begin
                if (mac_ready !== 1'b1 || mac_status[7:0] !== 8'hFF) begin
                    fail($sformatf("in test mode mac_ready is %b and mac_status[7:0] %h, %0d clk_scan cycles after the reset",
                                   mac_ready, mac_status[7:0], TEST_SETTLE));
                end else begin
                    $display("in test mode mac_ready and every room bit are high %0d clk_scan cycles after the reset",
                             TEST_SETTLE);
                end
            end
        end
    end

    // Core side
    task automatic core_cycle();
        if (hold_clocks_in_test && test_mode) begin
            #(use_b ? PERIOD_B_NS : 2.0 * half_a_ns);
        end else if (use_b) begin
            @(negedge clk_b);
        end else begin
            @(negedge clk_a);
        end
        if (afe_en) begin
            last_en_time = $realtime;
        end
    endtask

    // Outside a phase every output but afe_gain stays quiet
    task automatic idle_cycle();
        core_cycle();
        if (afe_en !== 1'b0 || afe_dac !== 14'd0) begin
            fail($sformatf("afe_en %b afe_dac %0d outside a burst", afe_en, $signed(afe_dac)));
        end
    endtask

    // A MAC reset ends the packet in flight, and the MAC starts afresh after it. The parser is in the MAC domain, so a
    // core reset alone must come between packets.
    task automatic set_reset(input logic core_level, input logic mac_level);
        if (!mac_level && rst_mac_n && in_packet && packet_words > 0) begin
            $display("the MAC reset cuts packet %0d after %0d words", packet_now, packet_words);
            packet_sent[packet_now] = 1'b1;
            packets_sent++;
            in_packet = 1'b0;
            mac_valid = 1'b0;
            mac_last = 1'b0;
        end else if (!core_level && rst_core_n && in_packet && packet_words > 0) begin
            abandon("case error: a core reset while a packet is partly sent");
        end else if (!core_level && rst_core_n && mac_valid) begin
            $display("rst_core_n falls at %0.1f ns while the MAC holds a word valid", $realtime);
        end
        if (core_level && mac_level && (!rst_core_n || !rst_mac_n) && stream_on) begin
            after_reset = 1'b1;
            ready_delay = 0;
        end
        rst_core_n = core_level;
        rst_mac_n = mac_level;
    endtask

    task automatic drive_edge(input logic [63:0] word);
        afe_ts = word[31:0];
        afe_drv_status = {word[BIT_WARNING], word[BIT_FAULT]};
        set_reset(word[BIT_RST_CORE], word[BIT_RST_MAC]);
        if (word[BIT_RATE] != rate_sel) begin
            mode_expect = -1;
        end
        rate_sel = word[BIT_RATE];
        if (word[BIT_TEST] != test_mode) begin
            set_test_mode(word[BIT_TEST]);
        end
    endtask

    // test_mode follows the resets by 1 ns, still in the low phase of clk_a, so that the core clock makes no edge
    // between the two
    task automatic set_test_mode(input logic level);
        if (rst_core_n || rst_mac_n) begin
            abandon("case error: test_mode changes while a domain is out of reset");
        end
        #1.0;
        test_mode = level;
        $display("test_mode %s at %0.1f ns", level ? "rises" : "falls", $realtime);
    endtask

    task automatic wait_ready(input int settle, input string text);
        int cycles;
        int high;
        cycles = 0;
        high = 0;
        while (high < settle) begin
            @(negedge clk_mac);
            cycles++;
            high = mac_ready === 1'b1 ? high + 1 : 0;
            if (cycles > READY_TIMEOUT) begin
                abandon({"mac_ready did not rise after ", text});
            end
        end
        $display("mac_ready rose %0d clk_mac cycles after %s", cycles - settle, text);
    endtask

    // Both resets released together, or with resets_released_apart the first named domain five clk_mac cycles
    // ahead of the other
    task automatic release_resets(input bit core_first);
        @(negedge clk_a);
        if (!release_apart) begin
            rst_core_n = 1'b1;
            rst_mac_n = 1'b1;
        end else if (core_first) begin
            rst_core_n = 1'b1;
            repeat (5) @(negedge clk_mac);
            rst_mac_n = 1'b1;
        end else begin
            rst_mac_n = 1'b1;
            repeat (5) @(negedge clk_mac);
            @(negedge clk_a);
            rst_core_n = 1'b1;
        end
    endtask

    // Two resets at power-up. In an RTL run from a random start the synchronized resets may start low and so make
    // no edge, while clk_core stops during reset; the second reset, with every clock running, clears everything.
    task automatic power_up();
        #5.0;
        rst_core_n = 1'b0;
        rst_mac_n = 1'b0;
        repeat (24) @(negedge clk_mac);
        release_resets(1'b1);
        wait_ready(1, "the first power-up reset");
        repeat (16) @(negedge clk_mac);

        @(negedge clk_a);
        rst_core_n = 1'b0;
        rst_mac_n = 1'b0;
        repeat (24) @(negedge clk_mac);
        if (mac_ready !== 1'b0 || mac_status !== 18'd0 || $isunknown({mac_ready, mac_status})) begin
            fail($sformatf("in reset mac_ready is %b and mac_status %h", mac_ready, mac_status));
        end
        release_resets(1'b0);
        wait_ready(READY_SETTLE, "the power-up reset");
        for (int i = 0; i < 8; i++) begin
            toggle_count[i] = 0;
        end
        checking = 1'b1;
        stream_on = 1'b1;
        repeat (16) idle_cycle();
        if (afe_gain !== 6'd0) begin
            fail($sformatf("afe_gain is %0d after reset", afe_gain));
        end
    endtask

    // Stretches with two accepted outcomes. A register write that crosses from the MAC domain close to the edge
    // that reads it may land on either side of that edge, so each stretch must match, from its first edge to its
    // last, either the model with the write in time or the model with it late (either.hex).
    localparam int BIT_EITHER = 63;

    logic [63:0] either_mem [0:EDGE_WORDS-1];
    bit          either_open = 1'b0;
    int          either_from = 0;
    int          either_miss [0:1];
    string       either_text [0:1];

    task automatic either_compare(input int choice, input logic [63:0] expected, input int k, input string name);
        if (either_miss[choice] < 0 && (afe_dac !== expected[45:32] || afe_gain !== expected[51:46]
                                        || afe_en !== expected[BIT_EN])) begin
            either_miss[choice] = k;
            either_text[choice] = $sformatf("%s edge %0d: afe_dac %0d afe_gain %0d afe_en %b, expected %0d %0d %b", name,
                                            k, $signed(afe_dac), afe_gain, afe_en, $signed(expected[45:32]),
                                            expected[51:46], expected[BIT_EN]);
        end
    endtask

    task automatic check_either(input int index, input int k, input string name);
        if (!edge_mem[index][BIT_EITHER]) begin
            if (either_open && either_miss[0] >= 0 && either_miss[1] >= 0) begin
                fail($sformatf("%s edges %0d to %0d match neither outcome: %s (write in time); %s (write late)", name,
                               either_from, k - 1, either_text[0], either_text[1]));
            end else if (either_open) begin
                $display("%s edges %0d to %0d match the outcome with the write %0s", name, either_from, k - 1,
                         either_miss[0] < 0 ? "in time" : "late");
            end
            either_open = 1'b0;
            return;
        end
        if (!either_open) begin
            either_open = 1'b1;
            either_from = k;
            either_miss[0] = -1;
            either_miss[1] = -1;
        end
        compared_edges++;
        either_compare(0, edge_mem[index], k, name);
        either_compare(1, either_mem[index], k, name);
    endtask

    // Checks of one phase edge
    task automatic check_edge(input int index, input int k, input string name);
        logic [63:0] word;
        logic [13:0] expected_dac;
        int          column;
        check_either(index, k, name);
        word = edge_mem[index];
        if (word[BIT_COMPARE] || word[BIT_BY_GAIN]) begin
            compared_edges++;
        end
        if (word[BIT_COMPARE]) begin
            if (afe_dac !== word[45:32] || afe_gain !== word[51:46] || afe_en !== word[BIT_EN]) begin
                fail($sformatf("%s edge %0d: afe_dac %0d afe_gain %0d afe_en %b, expected %0d %0d %b", name, k,
                               $signed(afe_dac), afe_gain, afe_en, $signed(word[45:32]), word[51:46], word[BIT_EN]));
            end else if (word[BIT_WORKLOAD] && afe_en) begin
                workload_samples++;
            end
        end
        if (word[BIT_BY_GAIN]) begin
            column = gain_column(afe_gain);
            expected_dac = column < 0 ? 14'd0 : alt_mem[index][14 * column +: 14];
            if (column < 0) begin
                fail($sformatf("%s edge %0d: afe_gain %0d was never written", name, k, afe_gain));
            end else if (afe_dac !== expected_dac || afe_en !== word[BIT_EN]) begin
                fail($sformatf("%s edge %0d: afe_dac %0d afe_en %b with afe_gain %0d, expected %0d %b", name, k,
                               $signed(afe_dac), afe_en, afe_gain, $signed(expected_dac), word[BIT_EN]));
            end
        end
        if (word[BIT_QUIET]) begin
            if (afe_dac !== 14'd0 || afe_gain !== 6'd0 || afe_en !== 1'b0) begin
                fail($sformatf("%s edge %0d: afe_dac %0d afe_gain %0d afe_en %b after a reset, expected all 0", name,
                               k, $signed(afe_dac), afe_gain, afe_en));
            end
        end
        if (word[BIT_WORKLOAD]) begin
            workload_clocks++;
        end
        if (word[BIT_WARNING]) begin
            warning_edges++;
        end
    endtask

    task automatic run_phase(input int id, input string mode_text, input int first, input int count, input string name);
        int          waited;
        int          measured [0:ARMED-1];
        int          peak_edge [0:ARMED-1];
        int          peak_value [0:ARMED-1];
        int          magnitude;
        int          symbol_clocks;
        int          errors_before;
        int          tail_last [0:7];
        int          tail_seen;
        int          column_now;
        int          column;

        if ((mode_text == "B") != use_b) begin
            abandon($sformatf("case error: phase %s in mode %s while the bench follows the other clock", name,
                              mode_text));
        end
        mode_expect = use_b;

        // Prologue: timestamp held, so that no descriptor is evaluated before the phase's first tick
        core_cycle();
        drive_edge(edge_mem[first]);
        prologue_phase = id;
        room_watch = room_steady;
        waited = 0;
        while (!prologue_sent(id)) begin
            idle_cycle();
            waited++;
            if (waited > 100000) begin
                abandon($sformatf("%s: the prologue packets were not taken", name));
            end
        end
        repeat (160) idle_cycle();
        room_watch = 8'd0;
        room_steady = 8'd0;

        errors_before = error_count;
        phase_error_shown = 1'b0;
        tail_seen = 0;
        column_now = 0;
        for (int i = 0; i < 8; i++) begin
            tail_last[i] = 0;
        end
        for (int i = 0; i < ARMED; i++) begin
            measured[i] = 0;
            peak_edge[i] = -1;
            peak_value[i] = -1;
        end
        run_edge = 0;
        current_phase = id;
        for (int k = 0; k < count; k++) begin
            core_cycle();
            run_edge = k;
            check_edge(first + k, k, name);
            for (int i = 0; i < measure_count; i++) begin
                if (k >= measure_from[i] && k < measure_to[i] && afe_en) begin
                    measured[i]++;
                end
            end
            magnitude = $signed(afe_dac) < 0 ? -$signed(afe_dac) : $signed(afe_dac);
            if (k >= tail_from && k < tail_to && afe_en) begin
                tail_last[tail_seen % 8] = magnitude;
                tail_seen++;
            end
            if (edge_mem[first + k][BIT_BY_GAIN]) begin
                column = gain_column(afe_gain);
                if (column >= 0 && column < column_now) begin
                    fail($sformatf("%s edge %0d: afe_gain went back to %0d", name, k, afe_gain));
                end
                column_now = column > column_now ? column : column_now;
            end
            for (int i = 0; i < peak_count; i++) begin
                if (k >= peak_from[i] && k < peak_to[i] && magnitude > peak_value[i]) begin
                    peak_value[i] = magnitude;
                    peak_edge[i] = k;
                end
            end
            if (k + 1 < count) begin
                drive_edge(edge_mem[first + k + 1]);
            end
        end
        run_edge = count;
        $display("%s: %0d edges in mode %s, %0d errors", name, count, mode_text, error_count - errors_before);

        for (int i = 0; i < measure_count; i++) begin
            if (measured[i] % measure_divisor[i] != 0 || measured[i] / measure_divisor[i] != measure_expected[i]) begin
                fail($sformatf("%s: channel %0d sent %0d samples for %0d symbol periods, expected %0d clocks per symbol",
                               name, measure_channel[i], measured[i], measure_divisor[i], measure_expected[i]));
            end else begin
                $display("%s: channel %0d takes %0d clocks per symbol", name, measure_channel[i],
                         measured[i] / measure_divisor[i]);
            end
            symbol_clocks_seen = 1'b1;
            symbol_clocks = (measured[i] + measure_divisor[i] - 1) / measure_divisor[i];
            if (symbol_clocks > symbol_clocks_worst) begin
                symbol_clocks_worst = symbol_clocks;
            end
        end
        for (int i = 0; i < peak_count; i++) begin
            if (peak_edge[i] != peak_expected[i]) begin
                fail($sformatf("%s: the peak between edges %0d and %0d is at edge %0d, expected %0d", name, peak_from[i],
                               peak_to[i], peak_edge[i], peak_expected[i]));
            end else begin
                $display("%s: peak at edge %0d as expected", name, peak_edge[i]);
            end
        end
        if (tail_to >= 0) begin
            check_tail(name, tail_last, tail_seen);
        end
        if (alt_columns > 0 && edge_mem[first][BIT_BY_GAIN] && column_now != alt_columns - 1) begin
            fail($sformatf("%s: afe_gain reached only the gain step %0d of %0d", name, column_now, alt_columns - 1));
        end
        measure_count = 0;
        peak_count = 0;
        tail_from = -1;
        tail_to = -1;
    endtask

    // A burst cut by an underrun ends with the ordinary ramp, so its last samples are small
    task automatic check_tail(input string name, input int tail_last [0:7], input int tail_seen);
        int largest;
        largest = 0;
        for (int i = 0; i < 8; i++) begin
            largest = tail_last[i] > largest ? tail_last[i] : largest;
        end
        if (tail_seen < 8) begin
            fail($sformatf("%s: only %0d samples on air between edges %0d and %0d", name, tail_seen, tail_from, tail_to));
        end else if (largest > tail_limit) begin
            fail($sformatf("%s: the last samples before afe_en fell reach %0d, over %0d for a ramp", name, largest,
                           tail_limit));
        end else begin
            $display("%s: the cut burst ramped down, its last 8 samples at most %0d", name, largest);
        end
    endtask

    function automatic int gain_column(input logic [5:0] code);
        for (int i = 0; i < alt_columns; i++) begin
            if (alt_code[i] == code) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic bit prologue_sent(input int id);
        for (int packet = 0; packet < packet_count; packet++) begin
            if (packet_prologue[packet] && packet_phase[packet] == id && !packet_sent[packet]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Both resets asserted in mode B at a falling edge of clk_b, which then stops low, and rate_sel taken to A in
    // the same instant. clk_a runs on, and after cycles clk_a cycles the resets are released. The core must come
    // out of reset on clk_a, as at a power-up with clk_b never started.
    task automatic stop_clock_b_in_reset(input int cycles);
        if (!use_b) begin
            abandon("case error: clk_b is stopped while mode A runs");
        end
        @(negedge clk_b);
        clock_b_on = 1'b0;
        set_reset(1'b0, 1'b0);
        rate_sel = 1'b0;
        mode_expect = -1;
        $display("both resets asserted and clk_b stopped at %0.1f ns", $realtime);
        repeat (cycles) @(negedge clk_a);
        set_reset(1'b1, 1'b1);
        use_b = 1'b0;
        wait_ready(READY_SETTLE, "the reset that stopped clk_b");
        mode_expect = 0;
        repeat (64) idle_cycle();
    endtask

    // Rate change between phases: the timestamp keeps ticking so that the scheduler can release the switch
    task automatic change_rate(input int value, input int limit);
        int waited;
        int fine;
        rate_sel = value[0];
        mode_expect = -1;
        waited = 0;
        fine = 0;
        while (status_seen[17] != value[0] || blind != 0) begin
            idle_cycle();
            fine++;
            if (fine >= (use_b ? 12 : (afe_ts[0] ? 14 : 13))) begin
                afe_ts = afe_ts + 32'd1;
                fine = 0;
            end
            waited++;
            if (waited > limit) begin
                abandon($sformatf("the mode flag did not show mode %s", value ? "B" : "A"));
            end
        end
        use_b = value[0];
        mode_expect = value;
        $display("mode %s runs, %0d clocks after the request", value ? "B" : "A", waited);
        repeat (64) idle_cycle();
    endtask

    // Status toggles counted since the last check, and the toggle levels
    task automatic check_status(input int expected [0:7], input logic [7:0] mask, input logic [7:0] levels,
                                input string name);
        repeat (48) @(negedge clk_mac);
        phase_error_shown = 1'b0;
        for (int i = 0; i < 8; i++) begin
            if (expected[i] >= 0 && toggle_count[i] != expected[i]) begin
                fail($sformatf("%s: mac_status[%0d] toggled %0d times, expected %0d", name, 8 + i, toggle_count[i],
                               expected[i]));
            end
            toggle_count[i] = 0;
        end
        if ((status_seen[15:8] & mask) != levels) begin
            fail($sformatf("%s: mac_status[15:8] is %h, expected %h under the mask %h", name, status_seen[15:8],
                           levels, mask));
        end
        status_checks++;
    endtask

    task automatic run_script();
        string line;
        string command;
        string word;
        string name;
        int    values [0:9];
        int    expected [0:7];
        int    parsed;

        name = "";
        foreach (script_lines[line_index]) begin
            line = script_lines[line_index];
            command = "";
            parsed = $sscanf(line, "%s", command);
            if (command == "phase") begin
                parsed = $sscanf(line, "%s %s %d %s %d %d", command, name, values[0], word, values[1], values[2]);
                run_phase(values[0], word, values[1], values[2], name);
            end else if (command == "rate") begin
                parsed = $sscanf(line, "%s %d %d", command, values[0], values[1]);
                change_rate(values[0], values[1]);
            end else if (command == "stop_clock_b_in_reset") begin
                parsed = $sscanf(line, "%s %d", command, values[0]);
                stop_clock_b_in_reset(values[0]);
            end else if (command == "measure") begin
                parsed = $sscanf(line, "%s %d %d %d %d %d", command, values[0], values[1], values[2], values[3],
                                 values[4]);
                measure_channel[measure_count] = values[0];
                measure_from[measure_count] = values[1];
                measure_to[measure_count] = values[2];
                measure_divisor[measure_count] = values[3];
                measure_expected[measure_count] = values[4];
                measure_count++;
            end else if (command == "tail") begin
                parsed = $sscanf(line, "%s %d %d %d", command, tail_from, tail_to, tail_limit);
            end else if (command == "peak") begin
                parsed = $sscanf(line, "%s %d %d %d", command, values[0], values[1], values[2]);
                peak_from[peak_count] = values[0];
                peak_to[peak_count] = values[1];
                peak_expected[peak_count] = values[2];
                peak_count++;
            end else if (command == "status") begin
                parsed = $sscanf(line, "%s %d %d %d %d %d %d %d %d %h %h", command, expected[0], expected[1],
                                 expected[2], expected[3], expected[4], expected[5], expected[6], expected[7], values[0],
                                 values[1]);
                check_status(expected, values[0][7:0], values[1][7:0], name);
            end else if (command == "gain_columns") begin
                parsed = $sscanf(line, "%s %d %d %d %d %d", command, alt_columns, values[0], values[1], values[2],
                                 values[3]);
                for (int i = 0; i < 4; i++) begin
                    alt_code[i] = values[i][5:0];
                end
                $readmemh({case_folder, "gains.hex"}, alt_mem);
            end else if (command == "room_steady") begin
                parsed = $sscanf(line, "%s %h", command, values[0]);
                room_steady = values[0][7:0];
            end else if (command == "mac_gaps") begin
                parsed = $sscanf(line, "%s %d", command, gap_period);
            end else if (command == "functional_clocks_held_in_test") begin
                parsed = $sscanf(line, "%s %d", command, values[0]);
                hold_clocks_in_test = values[0][0];
            end else if (command == "either") begin
                $readmemh({case_folder, "either.hex"}, either_mem);
            end else if (command == "figures") begin
                print_figures();
            end else begin
                abandon({"case error: unknown command ", command});
            end
        end
    endtask

    task automatic print_figures();
        if (workload_clocks == 0 || !symbol_clocks_seen) begin
            fail("the workload measured no samples or no symbol period");
            return;
        end
        $display("FIGURE samples_per_kclk %0d", (workload_samples * 1000) / workload_clocks);
        $display("FIGURE clocks_per_symbol %0d", symbol_clocks_worst);
        if (workload_samples != workload_clocks) begin
            fail($sformatf("only %0d of %0d clocks on air carried a checked sample", workload_samples, workload_clocks));
        end
    endtask

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            abandon("no +test=NAME given");
        end
        // A patched copy of the project keeps its own cases
        if ($value$plusargs("cases=%s", case_root)) begin
            $display("cases from %s", case_root);
        end
        case_folder = {case_root, test_name, "/"};
        load_case();
        power_up();
        run_script();
        repeat (32) idle_cycle();
        if (packets_sent != packet_count) begin
            fail($sformatf("%0d of %0d packets were sent", packets_sent, packet_count));
        end
        $display("%s: %0d edges compared, %0d packets sent, %0d payload words sent while on air, %0d status checks,",
                 test_name, compared_edges, packets_sent, refill_words, status_checks);
        $display("%s: %0d samples of mac_status[16] high with the fault, %0d clk_mac cycles with a word held by mac_ready,",
                 test_name, fault_samples, held_cycles);
        $display("%s: %0d clk_mac cycles with a room bit held to never rise, %0d edges with afe_drv_status[1] high",
                 test_name, room_watched, warning_edges);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
        end
        $finish;
    end

endmodule
