// Buffer of four partition writes beside each partition. It returns a credit to
// the dispatch for every write that the partition takes, one clock later.
module ubm_top_cfg_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        write,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    output logic        credit,
    output logic        cfg_valid,
    output logic [8:0]  cfg_addr,
    output logic [31:0] cfg_data,
    input  logic        cfg_ready
);

    logic [40:0] entries [4];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  count;
    logic        taken;

    assign cfg_valid = count != 3'd0;
    assign cfg_addr  = entries[head][40:32];
    assign cfg_data  = entries[head][31:0];
    assign taken     = cfg_valid & cfg_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                entries[i] <= '0;
            end
        end else if (write) begin
            entries[tail] <= {write_addr, write_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head   <= '0;
            tail   <= '0;
            count  <= '0;
            credit <= 1'b0;
        end else if (clear) begin
            head   <= '0;
            tail   <= '0;
            count  <= '0;
            credit <= 1'b0;
        end else begin
            head   <= head + {1'b0, taken};
            tail   <= tail + {1'b0, write};
            count  <= count + {2'd0, write} - {2'd0, taken};
            credit <= taken;
        end
    end

endmodule
