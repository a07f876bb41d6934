// Vashkari-UBM top: clock muxes, resets, MAC interface, command crossing,
// timestamp, grant schedulers, summer and the four channel partitions.
// The core tree is u_clk_rate (clk_a or clk_b) followed by u_clk_test (or
// clk_scan), and the MAC tree is u_clk_mac_test. Each domain takes the other
// domain's reset through a synchronizer and clears its side of every crossing
// with it, so a reset of one domain alone empties the crossings on both sides.
module ubm_top (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        clk_mac,
    input  logic        clk_scan,
    input  logic        rst_core_n,
    input  logic        rst_mac_n,
    input  logic        rate_sel,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out,
    input  logic [31:0] mac_data,
    input  logic        mac_valid,
    input  logic        mac_last,
    output logic        mac_ready,
    output logic [17:0] mac_status,
    output logic [13:0] afe_dac,
    output logic [5:0]  afe_gain,
    output logic        afe_en,
    input  logic [31:0] afe_ts,
    input  logic [1:0]  afe_drv_status
);

    logic             clk_rate;
    logic             clk_core;
    logic             clk_mac_tree;
    logic             rate_select;
    logic             clock_b_enable;
    logic             unused_scan_clock_enable;
    logic             core_rst_n;
    logic             mac_rst_n;
    logic             mac_port_rst_n;
    logic             mac_alive;
    logic             link_alive;
    logic             core_clear;
    logic             mac_clear;
    logic             command_write;
    logic [55:0]      command_in;
    logic [3:0]       fifo_free;
    logic             command_valid;
    logic [55:0]      command_out;
    logic             command_pop;
    logic [3:0]       q_valid;
    logic [3:0]       q_queue;
    logic [3:0][31:0] q_data;
    logic [3:0][1:0]  q_room;
    logic [3:0]       cfg_write;
    logic [8:0]       cfg_write_addr;
    logic [31:0]      cfg_write_data;
    logic [3:0]       cfg_credit;
    logic [3:0]       cfg_valid;
    logic [3:0][8:0]  cfg_addr;
    logic [3:0][31:0] cfg_data;
    logic [3:0]       cfg_ready;
    logic [3:0]       descriptor_push;
    logic [52:0]      descriptor;
    logic [3:0]       descriptor_full;
    logic [3:0]       ta_write;
    logic [23:0]      ta_triple;
    logic [9:0]       digital_gain;
    logic [5:0]       gain_code;
    logic [31:0]      ts;
    logic             fault;
    logic             warning;
    logic             tick_change;
    logic             tick_step;
    logic [7:0]       fine_ahead;
    logic             mode;
    logic             mode_change;
    logic             evaluate_enable;
    logic [3:0]       quiet;
    logic [3:0]       drop;
    logic [3:0]       ctl_load;
    logic [3:0]       ctl_discard;
    logic [3:0]       ctl_queue;
    logic [3:0]       ctl_coef_set;
    logic [3:0][2:0]  ctl_profile;
    logic [3:0][15:0] ctl_symbols;
    logic [3:0]       ctl_mode;
    logic [3:0]       ctl_start;
    logic [3:0][5:0]  ctl_mu;
    logic [3:0]       ctl_abort;
    logic [3:0]       ctl_idle;
    logic [3:0]       ctl_free;
    logic [3:0]       ctl_last;
    logic [3:0]       ctl_underrun;
    logic [3:0]       underrun_kept;
    logic [3:0]       underrun_report;
    logic [3:0][15:0] tx_data;
    logic [3:0]       tx_active;

    // Core clock tree root. clk_b may be stopped from power-up, so its chain is also
    // cleared by a long enough core reset.
    ubm_clock_mux_gf #(
        .STOPPED_CLEAR1 (1'b1)
    ) u_clk_rate (
        .clk0     (clk_a),
        .clk1     (clk_b),
        .rst_n    (rst_core_n),
        .select   (rate_select),
        .clear0_n (1'b1),
        .clear1_n (1'b1),
        .clk_out  (clk_rate),
        .enable1  (clock_b_enable)
    );

    // Each mode starts with only its own input running
    ubm_clock_mux_gf u_clk_test (
        .clk0     (clk_rate),
        .clk1     (clk_scan),
        .rst_n    (rst_core_n),
        .select   (test_mode),
        .clear0_n (~test_mode),
        .clear1_n (test_mode),
        .clk_out  (clk_core),
        .enable1  (unused_scan_clock_enable)
    );

    // MAC clock tree root
    ubm_clock_mux u_clk_mac_test (
        .clk0    (clk_mac),
        .clk1    (clk_scan),
        .select  (test_mode),
        .clk_out (clk_mac_tree)
    );

    // Resets
    ubm_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    ubm_reset_sync u_reset_mac (
        .clk       (clk_mac_tree),
        .rst_in_n  (rst_mac_n),
        .test_mode (test_mode),
        .rst_out_n (mac_rst_n)
    );

    // Reset of the MAC port's parser and status: either reset asserts it at once, so
    // nothing is taken while the core is in reset. Release still waits for the round
    // trip below.
    ubm_reset_sync u_reset_mac_port (
        .clk       (clk_mac_tree),
        .rst_in_n  (rst_mac_n & rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (mac_port_rst_n)
    );

    // The MAC domain's reset seen in the core domain, then sent back, so the
    // MAC side waits until the core side has finished its own clear
    ubm_sync u_mac_reset_in_core (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .async_in (mac_rst_n),
        .sync_out (mac_alive)
    );

    ubm_sync u_core_reset_in_mac (
        .clk      (clk_mac_tree),
        .rst_n    (mac_rst_n),
        .async_in (mac_alive),
        .sync_out (link_alive)
    );

    assign core_clear = ~mac_alive;
    assign mac_clear  = ~link_alive;

    // MAC interface
    ubm_top_parser u_parser (
        .clk           (clk_mac_tree),
        .rst_n         (mac_port_rst_n),
        .clear         (mac_clear),
        .test_enable   (scan_en),
        .mac_data      (mac_data),
        .mac_valid     (mac_valid),
        .mac_last      (mac_last),
        .mac_ready     (mac_ready),
        .fifo_free     (fifo_free),
        .command_write (command_write),
        .command       (command_in),
        .q_valid       (q_valid),
        .q_queue       (q_queue),
        .q_data        (q_data)
    );

    ubm_top_command_fifo u_command_fifo (
        .wr_clk      (clk_mac_tree),
        .wr_rst_n    (mac_rst_n),
        .wr_clear    (mac_clear),
        .test_enable (scan_en),
        .wr_en       (command_write),
        .wr_data     (command_in),
        .wr_free     (fifo_free),
        .rd_clk      (clk_core),
        .rd_rst_n    (core_rst_n),
        .rd_clear    (core_clear),
        .rd_en       (command_pop),
        .rd_valid    (command_valid),
        .rd_data     (command_out)
    );

    ubm_top_dispatch u_dispatch (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .clear           (core_clear),
        .command_valid   (command_valid),
        .command         (command_out),
        .command_pop     (command_pop),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_write_addr),
        .cfg_data        (cfg_write_data),
        .cfg_credit      (cfg_credit),
        .descriptor_push (descriptor_push),
        .descriptor      (descriptor),
        .descriptor_full (descriptor_full),
        .ta_write        (ta_write),
        .ta_triple       (ta_triple),
        .digital_gain    (digital_gain),
        .gain_code       (gain_code)
    );

    // Timestamp and rate
    ubm_top_timestamp u_timestamp (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .afe_ts      (afe_ts),
        .afe_fault   (afe_drv_status[0]),
        .afe_warning (afe_drv_status[1]),
        .ts          (ts),
        .fault       (fault),
        .warning     (warning),
        .tick_change (tick_change),
        .tick_step   (tick_step),
        .fine_ahead  (fine_ahead)
    );

    ubm_top_rate u_rate (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .rate_sel        (rate_sel),
        .clock_b_enable  (clock_b_enable),
        .tick_change     (tick_change),
        .all_quiet       (&quiet),
        .rate_select     (rate_select),
        .mode            (mode),
        .mode_change     (mode_change),
        .evaluate_enable (evaluate_enable)
    );

    // Schedulers and the abort registers
    for (genvar c = 0; c < 4; c++) begin : g_channel
        ubm_top_scheduler u_scheduler (
            .clk             (clk_core),
            .rst_n           (core_rst_n),
            .test_enable     (scan_en),
            .flush           (core_clear),
            .push            (descriptor_push[c]),
            .push_descriptor (descriptor),
            .full            (descriptor_full[c]),
            .ta_write        (ta_write[c]),
            .ta_triple       (ta_triple),
            .ts              (ts),
            .tick_change     (tick_change),
            .tick_step       (tick_step),
            .fine_ahead      (fine_ahead),
            .mode            (mode),
            .mode_change     (mode_change),
            .fault           (fault),
            .warning         (warning),
            .evaluate_enable (evaluate_enable),
            .ctl_idle        (ctl_idle[c]),
            .ctl_free        (ctl_free[c]),
            .ctl_last        (ctl_last[c]),
            .quiet           (quiet[c]),
            .drop            (drop[c]),
            .ctl_load        (ctl_load[c]),
            .ctl_discard     (ctl_discard[c]),
            .ctl_queue       (ctl_queue[c]),
            .ctl_coef_set    (ctl_coef_set[c]),
            .ctl_profile     (ctl_profile[c]),
            .ctl_symbols     (ctl_symbols[c]),
            .ctl_mode        (ctl_mode[c]),
            .ctl_start       (ctl_start[c]),
            .ctl_mu          (ctl_mu[c])
        );

        ubm_top_cfg_buffer u_cfg_buffer (
            .clk        (clk_core),
            .rst_n      (core_rst_n),
            .clear      (core_clear),
            .write      (cfg_write[c]),
            .write_addr (cfg_write_addr),
            .write_data (cfg_write_data),
            .credit     (cfg_credit[c]),
            .cfg_valid  (cfg_valid[c]),
            .cfg_addr   (cfg_addr[c]),
            .cfg_data   (cfg_data[c]),
            .cfg_ready  (cfg_ready[c])
        );

        // Straight from the pin register, so the partition sees a fault two clocks after it is sampled
        always_ff @(posedge clk_core or negedge core_rst_n) begin
            if (!core_rst_n) begin
                ctl_abort[c] <= 1'b0;
            end else begin
                ctl_abort[c] <= fault;
            end
        end
    end

    // A MAC reset cuts a burst on air at its next payload symbol, which often falls
    // while the clear still holds the status toggles at 0. The underrun is kept
    // until the clear ends, so that it is still reported.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            underrun_kept <= '0;
        end else if (core_clear) begin
            underrun_kept <= underrun_kept | ctl_underrun;
        end else begin
            underrun_kept <= '0;
        end
    end

    assign underrun_report = ctl_underrun | underrun_kept;

    // Status
    ubm_top_status u_status (
        .core_clk   (clk_core),
        .core_rst_n (core_rst_n),
        .core_clear (core_clear),
        .drop       (drop),
        .underrun   (underrun_report),
        .fault      (fault),
        .mode       (mode),
        .mac_clk    (clk_mac_tree),
        .mac_rst_n  (mac_port_rst_n),
        .mac_clear  (mac_clear),
        .room       (q_room),
        .mac_status (mac_status)
    );

    // Summer
    ubm_top_summer u_summer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .tx_data      (tx_data),
        .tx_active    (tx_active),
        .digital_gain (digital_gain),
        .gain_code    (gain_code),
        .afe_dac      (afe_dac),
        .afe_gain     (afe_gain),
        .afe_en       (afe_en)
    );

    // Channel partitions, west to east. Their scan chains are 0 to 15, and the
    // top's own chains 16 to 19 are stitched by the flow.
    ubm_chan u_ch0 (
        .clk_core     (clk_core),
        .clk_mac      (clk_mac_tree),
        .rst_core_n   (rst_core_n),
        .rst_mac_n    (rst_mac_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0]),
        .q_valid      (q_valid[0]),
        .q_queue      (q_queue[0]),
        .q_data       (q_data[0]),
        .q_room       (q_room[0]),
        .cfg_valid    (cfg_valid[0]),
        .cfg_addr     (cfg_addr[0]),
        .cfg_data     (cfg_data[0]),
        .cfg_ready    (cfg_ready[0]),
        .ctl_load     (ctl_load[0]),
        .ctl_discard  (ctl_discard[0]),
        .ctl_queue    (ctl_queue[0]),
        .ctl_coef_set (ctl_coef_set[0]),
        .ctl_profile  (ctl_profile[0]),
        .ctl_symbols  (ctl_symbols[0]),
        .ctl_mode     (ctl_mode[0]),
        .ctl_start    (ctl_start[0]),
        .ctl_mu       (ctl_mu[0]),
        .ctl_abort    (ctl_abort[0]),
        .ctl_idle     (ctl_idle[0]),
        .ctl_free     (ctl_free[0]),
        .ctl_last     (ctl_last[0]),
        .ctl_underrun (ctl_underrun[0]),
        .tx_data      (tx_data[0]),
        .tx_active    (tx_active[0])
    );

    ubm_chan u_ch1 (
        .clk_core     (clk_core),
        .clk_mac      (clk_mac_tree),
        .rst_core_n   (rst_core_n),
        .rst_mac_n    (rst_mac_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4]),
        .q_valid      (q_valid[1]),
        .q_queue      (q_queue[1]),
        .q_data       (q_data[1]),
        .q_room       (q_room[1]),
        .cfg_valid    (cfg_valid[1]),
        .cfg_addr     (cfg_addr[1]),
        .cfg_data     (cfg_data[1]),
        .cfg_ready    (cfg_ready[1]),
        .ctl_load     (ctl_load[1]),
        .ctl_discard  (ctl_discard[1]),
        .ctl_queue    (ctl_queue[1]),
        .ctl_coef_set (ctl_coef_set[1]),
        .ctl_profile  (ctl_profile[1]),
        .ctl_symbols  (ctl_symbols[1]),
        .ctl_mode     (ctl_mode[1]),
        .ctl_start    (ctl_start[1]),
        .ctl_mu       (ctl_mu[1]),
        .ctl_abort    (ctl_abort[1]),
        .ctl_idle     (ctl_idle[1]),
        .ctl_free     (ctl_free[1]),
        .ctl_last     (ctl_last[1]),
        .ctl_underrun (ctl_underrun[1]),
        .tx_data      (tx_data[1]),
        .tx_active    (tx_active[1])
    );

    ubm_chan u_ch2 (
        .clk_core     (clk_core),
        .clk_mac      (clk_mac_tree),
        .rst_core_n   (rst_core_n),
        .rst_mac_n    (rst_mac_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8]),
        .q_valid      (q_valid[2]),
        .q_queue      (q_queue[2]),
        .q_data       (q_data[2]),
        .q_room       (q_room[2]),
        .cfg_valid    (cfg_valid[2]),
        .cfg_addr     (cfg_addr[2]),
        .cfg_data     (cfg_data[2]),
        .cfg_ready    (cfg_ready[2]),
        .ctl_load     (ctl_load[2]),
        .ctl_discard  (ctl_discard[2]),
        .ctl_queue    (ctl_queue[2]),
        .ctl_coef_set (ctl_coef_set[2]),
        .ctl_profile  (ctl_profile[2]),
        .ctl_symbols  (ctl_symbols[2]),
        .ctl_mode     (ctl_mode[2]),
        .ctl_start    (ctl_start[2]),
        .ctl_mu       (ctl_mu[2]),
        .ctl_abort    (ctl_abort[2]),
        .ctl_idle     (ctl_idle[2]),
        .ctl_free     (ctl_free[2]),
        .ctl_last     (ctl_last[2]),
        .ctl_underrun (ctl_underrun[2]),
        .tx_data      (tx_data[2]),
        .tx_active    (tx_active[2])
    );

    ubm_chan u_ch3 (
        .clk_core     (clk_core),
        .clk_mac      (clk_mac_tree),
        .rst_core_n   (rst_core_n),
        .rst_mac_n    (rst_mac_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12]),
        .q_valid      (q_valid[3]),
        .q_queue      (q_queue[3]),
        .q_data       (q_data[3]),
        .q_room       (q_room[3]),
        .cfg_valid    (cfg_valid[3]),
        .cfg_addr     (cfg_addr[3]),
        .cfg_data     (cfg_data[3]),
        .cfg_ready    (cfg_ready[3]),
        .ctl_load     (ctl_load[3]),
        .ctl_discard  (ctl_discard[3]),
        .ctl_queue    (ctl_queue[3]),
        .ctl_coef_set (ctl_coef_set[3]),
        .ctl_profile  (ctl_profile[3]),
        .ctl_symbols  (ctl_symbols[3]),
        .ctl_mode     (ctl_mode[3]),
        .ctl_start    (ctl_start[3]),
        .ctl_mu       (ctl_mu[3]),
        .ctl_abort    (ctl_abort[3]),
        .ctl_idle     (ctl_idle[3]),
        .ctl_free     (ctl_free[3]),
        .ctl_last     (ctl_last[3]),
        .ctl_underrun (ctl_underrun[3]),
        .tx_data      (tx_data[3]),
        .tx_active    (tx_active[3])
    );

    assign scan_out[19:16] = 4'd0;

endmodule
