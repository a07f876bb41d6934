// Grant scheduler of one channel, with a queue of four descriptors.
// A three-stage pipeline recomputes every clock the remaining time R that the
// head will have at the next tick edge, so R needs no arithmetic when ts steps
// by one, and between tick edges R = R0 - 64 fine reduces the launch test to
// fine >= R0 / 64 on eight bits. The head is evaluated at a tick edge while the
// channel is idle, and a loaded burst launches at the first edge with R < 64.
module ubm_top_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        flush,
    input  logic        push,
    input  logic [52:0] push_descriptor,
    output logic        full,
    input  logic        ta_write,
    input  logic [23:0] ta_triple,
    input  logic [31:0] ts,
    input  logic        tick_change,
    input  logic        tick_step,
    input  logic [7:0]  fine_ahead,
    input  logic        mode,
    input  logic        mode_change,
    input  logic        fault,
    input  logic        warning,
    input  logic        evaluate_enable,
    input  logic        ctl_idle,
    output logic        quiet,
    output logic        drop,
    output logic        ctl_load,
    output logic        ctl_discard,
    output logic        ctl_queue,
    output logic        ctl_coef_set,
    output logic [2:0]  ctl_profile,
    output logic [15:0] ctl_symbols,
    output logic        ctl_mode,
    output logic        ctl_start,
    output logic [5:0]  ctl_mu
);

    // Fixed latency L = (8 + S/2) N + 25 clocks, in 1/64 clock
    localparam int LatencyClocksA = (8 + ubm_params::RrcSpan / 2) * 27 + 25;
    localparam int LatencyClocksB = (8 + ubm_params::RrcSpan / 2) * 24 + 25;
    localparam logic [24:0] LatencyA = 25'(64 * LatencyClocksA);
    localparam logic [24:0] LatencyB = 25'(64 * LatencyClocksB);

    logic [52:0] entries [4];
    logic [3:0]  entry_clk;
    logic [1:0]  head;
    logic [2:0]  count;
    logic [1:0]  tail;
    logic [52:0] head_entry;
    logic        head_valid;
    logic        ta_clk;
    logic [23:0] ta_stored;
    logic        mode_local;
    logic [24:0] offset;
    logic        loaded;
    logic        inputs_changed;
    logic        inputs_new;
    logic [31:0] distance;
    logic [19:0] distance_near;
    logic [11:0] distance_far;
    logic        far2;
    logic        far3;
    logic [21:0] triple;
    logic [30:0] base;
    logic [3:0]  pipe_valid;
    logic        base_ready;
    logic        base_below_64;
    logic        base_below_2048;
    logic        base_near;
    logic        tick_valid;
    logic        tick_near;
    logic [7:0]  tick_steps;
    logic [5:0]  tick_fraction;
    logic        r_valid;
    logic        r_below_launch;
    logic        evaluate;
    logic        reject;
    logic        launch;
    logic        pop;
    logic        loaded_next;
    logic        evaluate_enable_local;

    // Descriptor queue
    assign tail       = head + count[1:0];
    assign full       = count[2];
    assign head_valid = count != 3'd0;
    assign head_entry = entries[head];

    for (genvar i = 0; i < 4; i++) begin : g_entry
        ubm_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & (tail == 2'(i))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk[i])
        );

        logic [52:0] stored;

        always_ff @(posedge entry_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= push_descriptor;
            end
        end

        assign entries[i] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= '0;
            count <= '0;
        end else if (flush) begin
            head  <= head + {1'b0, pop};
            count <= {2'd0, loaded_next};
        end else begin
            head  <= head + {1'b0, pop};
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    // Timing advance, kept as 3 TA
    ubm_clock_gate u_ta_gate (
        .clk         (clk),
        .enable      (ta_write),
        .test_enable (test_enable),
        .gated_clk   (ta_clk)
    );

    always_ff @(posedge ta_clk or negedge rst_n) begin
        if (!rst_n) begin
            ta_stored <= '0;
        end else begin
            ta_stored <= ta_triple;
        end
    end

    // Local copy of the mode flag for the arithmetic. A mode change empties the
    // pipeline for four clocks, which covers the extra clock of this copy.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_local <= 1'b0;
        end else begin
            mode_local <= mode;
        end
    end

    // Offset TA_q + 64 L. TA_q is 3 TA in mode B and floor(27 TA / 8) =
    // 3 TA + floor(3 TA / 8) in mode A. It is held while a burst is loaded, so
    // the launch uses the value converted at evaluation.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= '0;
        end else if (!loaded) begin
            offset <= mode_local ? {1'b0, ta_stored} + LatencyB : {1'b0, ta_stored} + {4'd0, ta_stored[23:3]} + LatencyA;
        end
    end

    // Pipeline inputs that changed at this edge
    // A flush keeps a loaded burst and its R at the head, so it restarts the pipeline only when nothing is loaded.
    // Otherwise a MAC reset held across the launch edge would hold r_valid low and delay the launch.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inputs_changed <= 1'b1;
        end else begin
            inputs_changed <= (flush & ~loaded) | pop | (push & ~head_valid) | (ta_write & ~loaded);
        end
    end

    assign inputs_new = inputs_changed | mode_change;

    // Stage 1: D for the next tick, G - ts - 1
    assign distance = head_entry[31:0] + ~ts;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_near <= '0;
            distance_far  <= '0;
        end else begin
            distance_near <= distance[19:0];
            distance_far  <= distance[31:20];
        end
    end

    // Stage 2: 3 D
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            triple <= '0;
            far2   <= 1'b0;
        end else begin
            triple <= {1'b0, distance_near, 1'b0} + {2'd0, distance_near};
            far2   <= distance_far != 12'd0;
        end
    end

    // Stage 3: R at the next tick edge, 768 D in mode B and 864 D = 768 D + 96 D
    // in mode A, less the offset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= '0;
            far3 <= 1'b0;
        end else begin
            base <= {1'b0, triple, 8'd0} + (mode_local ? 31'd0 : {4'd0, triple, 5'd0}) - {6'd0, offset};
            far3 <= far2;
        end
    end

    // A stage result is good when no input changed while it was in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid[0] <= 1'b1;
            pipe_valid[1] <= pipe_valid[0] & ~tick_change & ~inputs_new;
            pipe_valid[2] <= pipe_valid[1] & ~tick_change & ~inputs_new;
            pipe_valid[3] <= pipe_valid[2] & ~tick_change & ~inputs_new;
        end
    end

    assign base_ready = pipe_valid[3] & ~inputs_new;

    // Limits of the pipeline result, registered one clock later. With
    // pipe_valid[3] set, base did not change in that clock, so the flags
    // belong to the base of this clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_below_64   <= 1'b0;
            base_below_2048 <= 1'b0;
            base_near       <= 1'b0;
        end else begin
            base_below_64   <= base[30] | (base[29:6] == 24'd0);
            base_below_2048 <= base[30] | (base[29:11] == 19'd0);
            base_near       <= ~base[30] & (base[29:14] == 16'd0);
        end
    end

    // R at a tick edge comes from the pipeline, and any step other than one
    // tick leaves R unknown until the next one-tick step. The tick edge keeps
    // R0 / 64 and the low six bits of R0, which are also those of R until the
    // next tick edge. Only R0 below 2^14 can reach the launch limit before
    // fine saturates.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_valid    <= 1'b0;
            tick_near     <= 1'b0;
            tick_steps    <= '0;
            tick_fraction <= '0;
        end else if (tick_change) begin
            tick_valid    <= tick_step & base_ready;
            tick_near     <= base_near;
            tick_steps    <= base[13:6];
            tick_fraction <= base[5:0];
        end
    end

    assign r_valid        = tick_change ? (tick_step & base_ready) : tick_valid;
    assign r_below_launch = tick_change ? base_below_64 : (tick_near & (fine_ahead >= tick_steps));

    // Local copy of the rate logic's enable, which comes from the middle of the die
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evaluate_enable_local <= 1'b0;
        end else begin
            evaluate_enable_local <= evaluate_enable;
        end
    end

    // Evaluation and launch
    assign evaluate = tick_change & tick_step & base_ready & head_valid & ~loaded & ctl_idle & evaluate_enable_local;
    // A driver warning rejects a grant as a fault does, and leaves the launch of a loaded burst alone
    assign reject   = far3 | base_below_2048 | fault | warning;
    assign launch   = loaded & r_valid & r_below_launch;

    assign pop         = (evaluate & reject) | launch;
    assign loaded_next = (loaded & ~launch) | (evaluate & ~reject);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
        end else begin
            loaded <= loaded_next;
        end
    end

    assign quiet = ~loaded & ctl_idle;

    // Partition control registers. A launch during a fault still sends
    // ctl_start, and the partition, which sees ctl_abort with it, drops the
    // loaded burst instead of starting it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_load     <= 1'b0;
            ctl_discard  <= 1'b0;
            ctl_queue    <= 1'b0;
            ctl_coef_set <= 1'b0;
            ctl_profile  <= '0;
            ctl_symbols  <= '0;
            ctl_mode     <= 1'b0;
            ctl_start    <= 1'b0;
            ctl_mu       <= '0;
            drop         <= 1'b0;
        end else begin
            ctl_load     <= evaluate;
            ctl_discard  <= evaluate & reject;
            ctl_queue    <= head_entry[52];
            ctl_coef_set <= head_entry[51];
            ctl_profile  <= head_entry[50:48];
            ctl_symbols  <= head_entry[47:32];
            ctl_mode     <= mode;
            ctl_start    <= launch;
            // A mode-A tick edge can take R below zero; the delay is then 0
            ctl_mu       <= tick_change ? (base[30] ? 6'd0 : base[5:0]) : tick_fraction;
            drop         <= (evaluate & reject) | (launch & fault);
        end
    end

endmodule
