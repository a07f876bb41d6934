// Payload unpack: fetches the burst's words from its queue and cuts them into symbols.
// Two words are buffered, the current one and the next, so a symbol that crosses a
// word boundary reads both. A new word is fetched as soon as the next slot is free and
// the queue holds a crossed word, and each advance moves the bit position on by b.
module ubm_chan_unpack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        clear,
    input  logic        words_load,
    input  logic [13:0] words_total,
    input  logic        fetch_enable,
    input  logic        queue_select,
    input  logic        word_ready,
    input  logic [31:0] queue_data0,
    input  logic [31:0] queue_data1,
    input  logic [2:0]  bits,
    input  logic        advance,
    output logic        read,
    output logic [13:0] words_left,
    output logic [5:0]  value,
    output logic        present
);

    logic [31:0] current_word;
    logic [31:0] next_word;
    logic        current_valid;
    logic        next_valid;
    logic [4:0]  position;
    logic [5:0]  position_after;
    logic        need_next;
    logic        word_done;
    logic        promote;
    logic        take_next;
    logic [2:0]  fetch_stage;
    logic [36:0] window;
    logic        next_clk;
    logic        current_clk;

    // Fetch: read issued, macro access, wrapper read register, then the next word
    assign read = fetch_enable & word_ready & ~next_valid & ~|fetch_stage & |words_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_stage <= '0;
        end else begin
            fetch_stage <= {fetch_stage[1:0], read};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left <= '0;
        end else if (words_load) begin
            words_left <= words_total;
        end else if (read) begin
            words_left <= words_left - 14'd1;
        end
    end

    ubm_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (fetch_stage[2]),
        .test_enable (test_enable),
        .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= '0;
        end else begin
            next_word <= queue_select ? queue_data1 : queue_data0;
        end
    end

    // Symbol bits at the current position
    assign position_after = {1'b0, position} + {3'b000, bits};
    assign need_next      = position_after > 6'd32;
    assign word_done      = position_after[5];
    assign window         = {next_word[4:0], current_word};
    assign value          = window[{1'b0, position} +: 6];
    assign present        = current_valid & (~need_next | next_valid);

    // Buffer moves
    assign promote   = ~current_valid & next_valid;
    assign take_next = next_valid & ((advance & word_done) | promote);

    ubm_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (take_next),
        .test_enable (test_enable),
        .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_word <= '0;
        end else begin
            current_word <= next_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            next_valid    <= 1'b0;
            position      <= '0;
        end else if (clear) begin
            current_valid <= 1'b0;
            next_valid    <= 1'b0;
            position      <= '0;
        end else begin
            next_valid <= fetch_stage[2] | (next_valid & ~take_next);
            if (advance) begin
                position <= position_after[4:0];
            end
            if (advance & word_done) begin
                current_valid <= next_valid;
            end else if (promote) begin
                current_valid <= 1'b1;
            end
        end
    end

endmodule
