// Burst control: descriptor load, set-up, symbol timing and the end of a burst.
// A load reads the profile, the first preamble word and the coefficient set from
// u_cfgram on a fixed schedule, while the unpack fetches the first payload words. The
// start strobes one symbol every N clocks, preamble first, and a burst ends after its
// last symbol, at an underrun or when an abort has closed the window. Payload words
// that a burst leaves unread go to its queue's skip count.
module ubm_chan_burst (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        queue_clear,
    input  logic        load,
    input  logic        discard,
    input  logic        queue,
    input  logic        coef_set,
    input  logic [2:0]  profile,
    input  logic [15:0] symbols,
    input  logic        mode,
    input  logic        start,
    input  logic [5:0]  mu,
    input  logic        abort,
    output logic        idle,
    output logic        underrun,
    input  logic [31:0] carrier_a,
    input  logic [31:0] carrier_b,
    output logic        read_plan_next,
    output logic        read_request,
    output logic [7:0]  read_addr,
    input  logic [31:0] mem_rd_data,
    output logic        coef_we,
    output logic [4:0]  coef_index,
    output logic [31:0] coef_data,
    output logic        burst_start,
    output logic        burst_mode,
    output logic [5:0]  burst_mu,
    output logic [31:0] burst_carrier,
    output logic [16:0] burst_symbols,
    input  logic        window_open,
    output logic        burst_queue,
    output logic        buffer_clear,
    output logic        words_load,
    output logic [13:0] words_total,
    output logic        fetch_enable,
    output logic [2:0]  bits_per_symbol,
    input  logic [13:0] words_left,
    output logic        payload_dropped,
    output logic [1:0]  skip_add,
    output logic [13:0] skip_words,
    output logic        in_payload,
    output logic [2:0]  modulation,
    output logic        differential,
    output logic [31:0] preamble_word,
    output logic [3:0]  preamble_index,
    output logic        strobe,
    output logic        payload_advance,
    input  logic        symbol_cut
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        READY,
        RUN,
        DRAIN
    } state_t;

    // u_cfgram read kinds, carried along the read pipeline
    localparam int KIND_PROFILE  = 0;
    localparam int KIND_COEF     = 1;
    localparam int KIND_PREAMBLE = 2;

    localparam logic [4:0]  SETUP_PREAMBLE_STEP = 5'd4;
    localparam logic [4:0]  SETUP_WORDS_STEP    = 5'd6;
    localparam logic [4:0]  SETUP_DISCARD_STEP  = 5'd5;
    localparam logic [4:0]  SETUP_LAST_STEP     = 5'd24;
    localparam logic [11:0] PREAMBLE_LAST       = 12'd3071;
    localparam logic [9:0]  PREAMBLE_MAX        = 10'd768;

    state_t      state;
    logic        accept;
    logic        launch;
    logic        cancel;
    logic        slot;
    logic        closed;
    logic        abort_end;
    logic        symbol_go;
    logic        cut;
    logic        advance;
    logic        last_symbol;
    logic        finish;
    logic        discard_done;
    logic        setup_done;
    logic        stop;

    logic        discard_burst;
    logic        coef_set_burst;
    logic [15:0] payload_symbols;
    logic [4:0]  setup_step;
    logic [4:0]  tap_count;
    logic        flushed;
    logic        fetch_on;
    logic        window_seen;
    logic [4:0]  countdown;
    logic [5:0]  mu_hold;

    logic [9:0]  preamble_length;
    logic [11:0] preamble_pointer;
    logic [9:0]  preamble_left;
    logic [15:0] payload_left;
    logic        preamble_refill;

    logic [18:0] payload_bits;
    logic [18:0] bits_sum;
    logic [18:0] bits_shifted;
    logic [18:0] bits_addend;

    logic        setup_read;
    logic        plan_profile;
    logic        plan_coef;
    logic        plan_preamble;
    logic [7:0]  plan_addr_next;
    logic [11:0] profile_offset;
    logic [11:0] offset_in_store;
    logic [2:0]  plan_kind;
    logic [7:0]  plan_addr;
    logic [4:0]  plan_tap;
    logic [2:0]  request_kind;
    logic [4:0]  request_tap;
    logic [2:0]  access_kind;
    logic [4:0]  access_tap;
    logic [2:0]  data_kind;
    logic [4:0]  data_tap;
    logic [2:0]  word_kind;
    logic [31:0] mem_word;
    logic        mem_word_clk;
    logic        preamble_clk;
    logic        carrier_clk;

    // Events
    assign accept       = load & idle;
    assign launch       = (state == READY) & start & ~abort;
    assign cancel       = (state == READY) & start & abort;
    assign slot         = (state == RUN) & (countdown == 5'd0);
    assign closed       = window_seen & ~window_open;
    assign abort_end    = (state == RUN) & closed;
    assign symbol_go    = slot & ~closed;
    assign cut          = symbol_go & symbol_cut;
    assign advance      = symbol_go & ~symbol_cut;
    assign last_symbol  = (preamble_left == 10'd0) & (payload_left == 16'd1);
    assign finish       = advance & last_symbol;
    assign discard_done = (state == SETUP) & discard_burst & (setup_step == SETUP_DISCARD_STEP);
    assign setup_done   = (state == SETUP) & ~discard_burst & (setup_step == SETUP_LAST_STEP);
    assign stop         = cut | finish | abort_end | cancel | discard_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (accept) begin
                        state <= SETUP;
                    end
                end
                SETUP: begin
                    if (discard_done) begin
                        state <= IDLE;
                    end else if (setup_done) begin
                        state <= READY;
                    end
                end
                READY: begin
                    if (cancel) begin
                        state <= IDLE;
                    end else if (launch) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (abort_end) begin
                        state <= IDLE;
                    end else if (cut | finish) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (closed) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle     <= 1'b0;
            underrun <= 1'b0;
        end else begin
            idle     <= (state == IDLE) & ~accept & ~window_open;
            underrun <= cut;
        end
    end

    // Descriptor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_burst   <= 1'b0;
            burst_queue     <= 1'b0;
            coef_set_burst  <= 1'b0;
            payload_symbols <= '0;
            burst_mode      <= 1'b0;
        end else if (accept) begin
            discard_burst   <= discard;
            burst_queue     <= queue;
            coef_set_burst  <= coef_set;
            payload_symbols <= symbols;
            burst_mode      <= mode;
        end
    end

    ubm_clock_gate u_carrier_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (carrier_clk)
    );

    always_ff @(posedge carrier_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_carrier <= '0;
        end else begin
            burst_carrier <= mode ? carrier_b : carrier_a;
        end
    end

    // Set-up schedule: profile at the load, preamble word at step 4, taps at the other steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_step <= '0;
            tap_count  <= '0;
        end else if (accept) begin
            setup_step <= '0;
            tap_count  <= '0;
        end else begin
            if (state == SETUP) begin
                setup_step <= setup_step + 5'd1;
            end
            if (plan_coef) begin
                tap_count <= tap_count + 5'd1;
            end
        end
    end

    // A queue reset under a burst empties its words, so none are left to skip
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flushed <= 1'b0;
        end else if (accept) begin
            flushed <= queue_clear;
        end else if (state != IDLE) begin
            flushed <= flushed | queue_clear;
        end
    end

    // A queue reset before the launch also takes the words that the set-up fetched, so the
    // burst sends its preamble and is cut at its first payload symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_dropped <= 1'b0;
        end else if (accept) begin
            payload_dropped <= queue_clear;
        end else if ((state == SETUP) | (state == READY)) begin
            payload_dropped <= payload_dropped | queue_clear;
        end
    end

    // Skip requests wait one clock so that a read issued at the stop is counted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_add <= '0;
            fetch_on <= 1'b0;
        end else begin
            skip_add[0] <= stop & ~flushed & ~queue_clear & ~burst_queue;
            skip_add[1] <= stop & ~flushed & ~queue_clear & burst_queue;
            if (stop) begin
                fetch_on <= 1'b0;
            end else if ((state == SETUP) & ~discard_burst & (setup_step == SETUP_WORDS_STEP)) begin
                fetch_on <= 1'b1;
            end
        end
    end

    assign buffer_clear = accept;
    assign words_load   = (state == SETUP) & (setup_step == SETUP_WORDS_STEP);
    assign fetch_enable = fetch_on & ~flushed;

    // Payload size: K = P + Kp and ceil(Kp b / 32) words. Kp b is taken from the
    // profile word as it arrives, so that a discard is back to idle within a tick.
    always_comb begin
        case (modulation)
            3'd0: bits_per_symbol = 3'd2;
            3'd1: bits_per_symbol = 3'd3;
            3'd2: bits_per_symbol = 3'd4;
            3'd3: bits_per_symbol = 3'd5;
            default: bits_per_symbol = 3'd6;
        endcase
    end

    assign bits_shifted = (mem_word[2] | mem_word[1]) ? {1'b0, payload_symbols, 2'b00} : {2'b00, payload_symbols, 1'b0};

    always_comb begin
        if (mem_word[2]) begin
            bits_addend = {2'b00, payload_symbols, 1'b0};
        end else if (mem_word[0]) begin
            bits_addend = {3'b000, payload_symbols};
        end else begin
            bits_addend = 19'd0;
        end
    end

    assign bits_sum = bits_shifted + bits_addend;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_bits <= '0;
        end else if (word_kind[KIND_PROFILE]) begin
            payload_bits <= bits_sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_total   <= '0;
            burst_symbols <= '0;
        end else begin
            words_total   <= 14'((payload_bits + 19'd31) >> 5);
            burst_symbols <= {7'd0, preamble_length} + {1'b0, payload_symbols};
        end
    end

    assign skip_words = discard_burst ? words_total : words_left;

    // Profile word. An offset beyond the store is taken modulo 3072.
    assign profile_offset  = mem_word[25:14];
    assign offset_in_store = (profile_offset[11:10] == 2'b11) ? {2'b00, profile_offset[9:0]} : profile_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            modulation      <= '0;
            differential    <= 1'b0;
            preamble_length <= '0;
        end else if (word_kind[KIND_PROFILE]) begin
            modulation      <= mem_word[2] ? 3'd4 : mem_word[2:0];
            differential    <= mem_word[3];
            preamble_length <= (mem_word[13:4] > PREAMBLE_MAX) ? PREAMBLE_MAX : mem_word[13:4];
        end
    end

    // u_cfgram read plan, one clock ahead of the request so that cfg_ready can fall first
    assign setup_read     = (state == SETUP) & ~discard_burst & (setup_step <= SETUP_LAST_STEP);
    assign plan_profile   = accept;
    assign plan_preamble  = (setup_read & (setup_step == SETUP_PREAMBLE_STEP)) | ((state == RUN) & preamble_refill);
    assign plan_coef      = setup_read & (setup_step != SETUP_PREAMBLE_STEP);
    assign read_plan_next = plan_profile | plan_coef | plan_preamble;

    always_comb begin
        if (plan_profile) begin
            plan_addr_next = {5'b00110, profile};
        end else if (plan_coef) begin
            plan_addr_next = coef_set_burst ? 8'h18 + {3'b000, tap_count} : {3'b000, tap_count};
        end else if (state == SETUP) begin
            plan_addr_next = 8'h40 + offset_in_store[11:4];
        end else begin
            plan_addr_next = 8'h40 + preamble_pointer[11:4];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_kind    <= '0;
            plan_addr    <= '0;
            plan_tap     <= '0;
            request_kind <= '0;
            request_tap  <= '0;
            access_kind  <= '0;
            access_tap   <= '0;
            data_kind    <= '0;
            data_tap     <= '0;
            word_kind    <= '0;
            coef_index   <= '0;
        end else begin
            plan_kind    <= {plan_preamble, plan_coef, plan_profile};
            plan_addr    <= plan_addr_next;
            plan_tap     <= tap_count;
            request_kind <= plan_kind;
            request_tap  <= plan_tap;
            access_kind  <= request_kind;
            access_tap   <= request_tap;
            data_kind    <= access_kind;
            data_tap     <= access_tap;
            word_kind    <= data_kind;
            coef_index   <= data_tap;
        end
    end

    // The u_cfgram read request and address clear on a clock edge, never at once, so
    // that a core reset cannot turn a read into a write or move the address under it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            read_addr    <= '0;
        end else begin
            read_request <= |plan_kind;
            read_addr    <= plan_addr;
        end
    end

    // Read data, one register after the wrapper's
    ubm_clock_gate u_mem_word_gate (
        .clk         (clk),
        .enable      (|data_kind),
        .test_enable (test_enable),
        .gated_clk   (mem_word_clk)
    );

    always_ff @(posedge mem_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_word <= '0;
        end else begin
            mem_word <= mem_rd_data;
        end
    end

    assign coef_we   = word_kind[KIND_COEF];
    assign coef_data = mem_word;

    ubm_clock_gate u_preamble_gate (
        .clk         (clk),
        .enable      (word_kind[KIND_PREAMBLE]),
        .test_enable (test_enable),
        .gated_clk   (preamble_clk)
    );

    always_ff @(posedge preamble_clk or negedge rst_n) begin
        if (!rst_n) begin
            preamble_word <= '0;
        end else begin
            preamble_word <= mem_word;
        end
    end

    // Symbol timing: the first strobe two clocks after the start, then every N
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            countdown   <= '0;
            window_seen <= 1'b0;
            mu_hold     <= '0;
        end else begin
            if (state != RUN) begin
                countdown <= '0;
            end else if (countdown == 5'd0) begin
                countdown <= burst_mode ? 5'd23 : 5'd26;
            end else begin
                countdown <= countdown - 5'd1;
            end
            if (launch) begin
                window_seen <= 1'b0;
                mu_hold     <= mu;
            end else begin
                window_seen <= window_seen | window_open;
            end
        end
    end

    assign burst_start = launch;
    assign burst_mu    = launch ? mu : mu_hold;

    // Symbol counts and preamble position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preamble_pointer <= '0;
            preamble_left    <= '0;
            payload_left     <= '0;
            preamble_refill  <= 1'b0;
        end else begin
            preamble_refill <= 1'b0;
            if (word_kind[KIND_PROFILE]) begin
                preamble_pointer <= offset_in_store;
            end else if (advance & ~in_payload) begin
                preamble_pointer <= (preamble_pointer == PREAMBLE_LAST) ? 12'd0 : preamble_pointer + 12'd1;
            end
            if (setup_done) begin
                preamble_left <= preamble_length;
                payload_left  <= payload_symbols;
            end else if (advance & ~in_payload) begin
                preamble_left   <= preamble_left - 10'd1;
                preamble_refill <= (preamble_pointer[3:0] == 4'hF) & (preamble_left != 10'd1);
            end else if (advance) begin
                payload_left <= payload_left - 16'd1;
            end
        end
    end

    assign in_payload      = preamble_left == 10'd0;
    assign preamble_index  = preamble_pointer[3:0];
    assign strobe          = symbol_go;
    assign payload_advance = advance & in_payload;

endmodule
