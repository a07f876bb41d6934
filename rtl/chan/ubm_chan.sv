// Channel partition: payload queues, configuration memory, burst control, mapper and
// the DSP datapath. Every input is registered at the boundary and every output leaves
// from a register. Each clock domain clears its side of both queues while the other
// domain is in reset, so a domain that keeps running only sees the clear on its own edges.
module ubm_chan (
    input  logic        clk_core,
    input  logic        clk_mac,
    input  logic        rst_core_n,
    input  logic        rst_mac_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        q_valid,
    input  logic        q_queue,
    input  logic [31:0] q_data,
    output logic [1:0]  q_room,
    input  logic        cfg_valid,
    input  logic [8:0]  cfg_addr,
    input  logic [31:0] cfg_data,
    output logic        cfg_ready,
    input  logic        ctl_load,
    input  logic        ctl_discard,
    input  logic        ctl_queue,
    input  logic        ctl_coef_set,
    input  logic [2:0]  ctl_profile,
    input  logic [15:0] ctl_symbols,
    input  logic        ctl_mode,
    input  logic        ctl_start,
    input  logic [5:0]  ctl_mu,
    input  logic        ctl_abort,
    output logic        ctl_idle,
    output logic        ctl_underrun,
    output logic [15:0] tx_data,
    output logic        tx_active
);

    logic        core_rst_n;
    logic        mac_rst_n;
    logic        mac_reset_seen_n;
    logic        core_reset_seen_n;
    logic        core_queue_clear;
    logic        mac_queue_clear;

    logic        q_valid_in;
    logic        q_queue_in;
    logic [31:0] q_data_in;
    logic        cfg_valid_in;
    logic [8:0]  cfg_addr_in;
    logic [31:0] cfg_data_in;
    logic        ctl_load_in;
    logic        ctl_discard_in;
    logic        ctl_queue_in;
    logic        ctl_coef_set_in;
    logic [2:0]  ctl_profile_in;
    logic [15:0] ctl_symbols_in;
    logic        ctl_mode_in;
    logic        ctl_start_in;
    logic [5:0]  ctl_mu_in;
    logic        ctl_abort_in;

    logic [1:0]  queue_wr_en;
    logic [7:0]  queue_wr_addr [2];
    logic [8:0]  write_gray [2];
    logic [8:0]  read_gray [2];
    logic [1:0]  queue_read;
    logic [1:0]  queue_word_ready;
    logic [1:0]  queue_rd_en;
    logic [7:0]  queue_rd_addr [2];
    logic [31:0] queue_rd_data [2];

    logic        mem_en;
    logic        mem_write;
    logic [7:0]  mem_addr;
    logic [31:0] mem_wr_data;
    logic [31:0] mem_rd_data;
    logic        read_plan_next;
    logic        read_request;
    logic [7:0]  read_addr;
    logic [31:0] carrier_a;
    logic [31:0] carrier_b;
    logic [11:0] gain;

    logic        burst_queue;
    logic        buffer_clear;
    logic        words_load;
    logic [13:0] words_total;
    logic [13:0] words_left;
    logic        fetch_enable;
    logic        fetch_read;
    logic        fetch_word_ready;
    logic [2:0]  bits_per_symbol;
    logic [1:0]  skip_add;
    logic [13:0] skip_words;
    logic [5:0]  payload_value;
    logic        payload_present;
    logic        payload_dropped;
    logic        in_payload;
    logic [2:0]  modulation;
    logic        differential;
    logic [31:0] preamble_word;
    logic [3:0]  preamble_index;
    logic        strobe;
    logic        payload_advance;
    logic        symbol_cut;

    logic        coef_we;
    logic [4:0]  coef_index;
    logic [31:0] coef_data;
    logic        burst_start;
    logic        burst_mode;
    logic [5:0]  burst_mu;
    logic [31:0] burst_carrier;
    logic [16:0] burst_symbols;
    logic        sym_strobe;
    logic        sym_cut;
    logic [10:0] sym_i;
    logic [10:0] sym_q;
    logic        window_open;

    // Chains are stitched by the flow
    assign scan_out = 4'b0000;

    // Resets, each also seen in the other domain
    ubm_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    ubm_reset_sync u_mac_reset (
        .clk       (clk_mac),
        .rst_in_n  (rst_mac_n),
        .test_mode (test_mode),
        .rst_out_n (mac_rst_n)
    );

    ubm_reset_sync u_mac_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_mac_n),
        .test_mode (test_mode),
        .rst_out_n (mac_reset_seen_n)
    );

    ubm_reset_sync u_core_reset_mac (
        .clk       (clk_mac),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_seen_n)
    );

    // The clears assert as soon as the other reset does, before a Gray pointer
    // that jumps to zero can reach this side, and are used as synchronous clears.
    // A flop that samples one just as it asserts may keep its old value for a
    // clock, which is harmless because the clear lasts at least two clocks.
    assign core_queue_clear = ~mac_reset_seen_n;
    assign mac_queue_clear  = ~core_reset_seen_n;

    // Input registers, MAC side
    always_ff @(posedge clk_mac or negedge mac_rst_n) begin
        if (!mac_rst_n) begin
            q_valid_in <= 1'b0;
            q_queue_in <= 1'b0;
            q_data_in  <= '0;
        end else begin
            q_valid_in <= q_valid;
            q_queue_in <= q_queue;
            q_data_in  <= q_data;
        end
    end

    // Input registers, core side
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_valid_in    <= 1'b0;
            ctl_load_in     <= 1'b0;
            ctl_discard_in  <= 1'b0;
            ctl_queue_in    <= 1'b0;
            ctl_coef_set_in <= 1'b0;
            ctl_profile_in  <= '0;
            ctl_symbols_in  <= '0;
            ctl_mode_in     <= 1'b0;
            ctl_start_in    <= 1'b0;
            ctl_mu_in       <= '0;
            ctl_abort_in    <= 1'b0;
        end else begin
            cfg_valid_in    <= cfg_valid;
            ctl_load_in     <= ctl_load;
            ctl_discard_in  <= ctl_discard;
            ctl_queue_in    <= ctl_queue;
            ctl_coef_set_in <= ctl_coef_set;
            ctl_profile_in  <= ctl_profile;
            ctl_symbols_in  <= ctl_symbols;
            ctl_mode_in     <= ctl_mode;
            ctl_start_in    <= ctl_start;
            ctl_mu_in       <= ctl_mu;
            ctl_abort_in    <= ctl_abort;
        end
    end

    // Configuration address and data go straight to u_cfgram's pins, so they clear on a
    // clock edge, never at once. A core reset then only lowers the macro's enable, and a
    // write in flight lands whole or not at all.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            cfg_addr_in <= '0;
            cfg_data_in <= '0;
        end else begin
            cfg_addr_in <= cfg_addr;
            cfg_data_in <= cfg_data;
        end
    end

    // Payload queues
    ubm_chan_queue_write u_write0 (
        .clk             (clk_mac),
        .rst_n           (mac_rst_n),
        .clear           (mac_queue_clear),
        .write           (q_valid_in & ~q_queue_in),
        .read_gray_async (read_gray[0]),
        .wr_en           (queue_wr_en[0]),
        .wr_addr         (queue_wr_addr[0]),
        .write_gray      (write_gray[0]),
        .room            (q_room[0])
    );

    ubm_chan_queue_write u_write1 (
        .clk             (clk_mac),
        .rst_n           (mac_rst_n),
        .clear           (mac_queue_clear),
        .write           (q_valid_in & q_queue_in),
        .read_gray_async (read_gray[1]),
        .wr_en           (queue_wr_en[1]),
        .wr_addr         (queue_wr_addr[1]),
        .write_gray      (write_gray[1]),
        .room            (q_room[1])
    );

    ubm_sram_2p u_queue0 (
        .wr_clk   (clk_mac),
        .wr_en    (queue_wr_en[0]),
        .wr_addr  (queue_wr_addr[0]),
        .wr_data  (q_data_in),
        .rd_clk   (clk_core),
        .rd_rst_n (core_rst_n),
        .rd_en    (queue_rd_en[0]),
        .rd_addr  (queue_rd_addr[0]),
        .rd_data  (queue_rd_data[0])
    );

    ubm_sram_2p u_queue1 (
        .wr_clk   (clk_mac),
        .wr_en    (queue_wr_en[1]),
        .wr_addr  (queue_wr_addr[1]),
        .wr_data  (q_data_in),
        .rd_clk   (clk_core),
        .rd_rst_n (core_rst_n),
        .rd_en    (queue_rd_en[1]),
        .rd_addr  (queue_rd_addr[1]),
        .rd_data  (queue_rd_data[1])
    );

    ubm_chan_queue_read u_read0 (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .clear            (core_queue_clear),
        .write_gray_async (write_gray[0]),
        .read             (queue_read[0]),
        .skip_add         (skip_add[0]),
        .skip_words       (skip_words),
        .word_ready       (queue_word_ready[0]),
        .rd_en            (queue_rd_en[0]),
        .rd_addr          (queue_rd_addr[0]),
        .read_gray        (read_gray[0])
    );

    ubm_chan_queue_read u_read1 (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .clear            (core_queue_clear),
        .write_gray_async (write_gray[1]),
        .read             (queue_read[1]),
        .skip_add         (skip_add[1]),
        .skip_words       (skip_words),
        .word_ready       (queue_word_ready[1]),
        .rd_en            (queue_rd_en[1]),
        .rd_addr          (queue_rd_addr[1]),
        .read_gray        (read_gray[1])
    );

    assign queue_read[0]    = fetch_read & ~burst_queue;
    assign queue_read[1]    = fetch_read & burst_queue;
    assign fetch_word_ready = burst_queue ? queue_word_ready[1] : queue_word_ready[0];

    // Configuration memory and registers
    ubm_chan_config u_config (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .cfg_valid      (cfg_valid_in),
        .cfg_addr       (cfg_addr_in),
        .cfg_data       (cfg_data_in),
        .cfg_ready      (cfg_ready),
        .read_plan_next (read_plan_next),
        .read_request   (read_request),
        .read_addr      (read_addr),
        .mem_en         (mem_en),
        .mem_write      (mem_write),
        .mem_addr       (mem_addr),
        .mem_wr_data    (mem_wr_data),
        .carrier_a      (carrier_a),
        .carrier_b      (carrier_b),
        .gain           (gain)
    );

    ubm_sram_1p u_cfgram (
        .clk     (clk_core),
        .rst_n   (core_rst_n),
        .en      (mem_en),
        .write   (mem_write),
        .addr    (mem_addr),
        .wr_data (mem_wr_data),
        .rd_data (mem_rd_data)
    );

    // Burst control
    ubm_chan_burst u_burst (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .queue_clear     (core_queue_clear),
        .load            (ctl_load_in),
        .discard         (ctl_discard_in),
        .queue           (ctl_queue_in),
        .coef_set        (ctl_coef_set_in),
        .profile         (ctl_profile_in),
        .symbols         (ctl_symbols_in),
        .mode            (ctl_mode_in),
        .start           (ctl_start_in),
        .mu              (ctl_mu_in),
        .abort           (ctl_abort_in),
        .idle            (ctl_idle),
        .underrun        (ctl_underrun),
        .carrier_a       (carrier_a),
        .carrier_b       (carrier_b),
        .read_plan_next  (read_plan_next),
        .read_request    (read_request),
        .read_addr       (read_addr),
        .mem_rd_data     (mem_rd_data),
        .coef_we         (coef_we),
        .coef_index      (coef_index),
        .coef_data       (coef_data),
        .burst_start     (burst_start),
        .burst_mode      (burst_mode),
        .burst_mu        (burst_mu),
        .burst_carrier   (burst_carrier),
        .burst_symbols   (burst_symbols),
        .window_open     (window_open),
        .burst_queue     (burst_queue),
        .buffer_clear    (buffer_clear),
        .words_load      (words_load),
        .words_total     (words_total),
        .fetch_enable    (fetch_enable),
        .bits_per_symbol (bits_per_symbol),
        .words_left      (words_left),
        .payload_dropped (payload_dropped),
        .skip_add        (skip_add),
        .skip_words      (skip_words),
        .in_payload      (in_payload),
        .modulation      (modulation),
        .differential    (differential),
        .preamble_word   (preamble_word),
        .preamble_index  (preamble_index),
        .strobe          (strobe),
        .payload_advance (payload_advance),
        .symbol_cut      (symbol_cut)
    );

    // Payload unpack and mapper
    ubm_chan_unpack u_unpack (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .clear        (buffer_clear),
        .words_load   (words_load),
        .words_total  (words_total),
        .fetch_enable (fetch_enable),
        .queue_select (burst_queue),
        .word_ready   (fetch_word_ready),
        .queue_data0  (queue_rd_data[0]),
        .queue_data1  (queue_rd_data[1]),
        .bits         (bits_per_symbol),
        .advance      (payload_advance),
        .read         (fetch_read),
        .words_left   (words_left),
        .value        (payload_value),
        .present      (payload_present)
    );

    ubm_chan_mapper u_mapper (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .clear           (buffer_clear),
        .modulation      (modulation),
        .differential    (differential),
        .in_payload      (in_payload),
        .payload_value   (payload_value),
        .payload_present (payload_present & ~payload_dropped),
        .preamble_word   (preamble_word),
        .preamble_index  (preamble_index),
        .strobe          (strobe),
        .symbol_cut      (symbol_cut),
        .sym_strobe      (sym_strobe),
        .sym_cut         (sym_cut),
        .sym_i           (sym_i),
        .sym_q           (sym_q)
    );

    // DSP datapath
    ubm_chan_dsp u_dsp (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .coef_we       (coef_we),
        .coef_index    (coef_index),
        .coef_data     (coef_data),
        .burst_start   (burst_start),
        .burst_mode    (burst_mode),
        .burst_mu      (burst_mu),
        .burst_carrier (burst_carrier),
        .burst_symbols (burst_symbols),
        .sym_strobe    (sym_strobe),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .sym_cut       (sym_cut),
        .abort         (ctl_abort_in),
        .gain          (gain),
        .tx_data       (tx_data),
        .tx_active     (tx_active),
        .window_open   (window_open)
    );

endmodule
