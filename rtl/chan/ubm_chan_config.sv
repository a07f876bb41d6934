// Configuration port: u_cfgram access and the channel registers 0x100 to 0x102
module ubm_chan_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        cfg_valid,
    input  logic [8:0]  cfg_addr,
    input  logic [31:0] cfg_data,
    output logic        cfg_ready,
    input  logic        read_plan_next,
    input  logic        read_request,
    input  logic [7:0]  read_addr,
    output logic        mem_en,
    output logic        mem_write,
    output logic [7:0]  mem_addr,
    output logic [31:0] mem_wr_data,
    output logic [31:0] carrier_a,
    output logic [31:0] carrier_b,
    output logic [11:0] gain
);

    logic ready_taken;
    logic write_taken;
    logic mem_write_request;
    logic carrier_a_write;
    logic carrier_b_write;
    logic gain_write;
    logic carrier_a_clk;
    logic carrier_b_clk;
    logic gain_clk;

    // Ready is low in the clock before each burst-control read, so a write
    // taken at the port reaches u_cfgram in a clock that is free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ready   <= 1'b0;
            ready_taken <= 1'b0;
        end else begin
            cfg_ready   <= ~read_plan_next;
            ready_taken <= cfg_ready;
        end
    end

    assign write_taken = cfg_valid & ready_taken;

    // u_cfgram port, burst-control reads first
    assign mem_write_request = write_taken & ~cfg_addr[8];
    assign mem_en            = read_request | mem_write_request;
    assign mem_write         = ~read_request;
    assign mem_addr          = read_request ? read_addr : cfg_addr[7:0];
    assign mem_wr_data       = cfg_data;

    // Carrier words and gain
    assign carrier_a_write = write_taken & (cfg_addr == 9'h100);
    assign carrier_b_write = write_taken & (cfg_addr == 9'h101);
    assign gain_write      = write_taken & (cfg_addr == 9'h102);

    ubm_clock_gate u_carrier_a_gate (
        .clk         (clk),
        .enable      (carrier_a_write),
        .test_enable (test_enable),
        .gated_clk   (carrier_a_clk)
    );

    ubm_clock_gate u_carrier_b_gate (
        .clk         (clk),
        .enable      (carrier_b_write),
        .test_enable (test_enable),
        .gated_clk   (carrier_b_clk)
    );

    ubm_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_write),
        .test_enable (test_enable),
        .gated_clk   (gain_clk)
    );

    always_ff @(posedge carrier_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_a <= '0;
        end else begin
            carrier_a <= cfg_data;
        end
    end

    always_ff @(posedge carrier_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_b <= '0;
        end else begin
            carrier_b <= cfg_data;
        end
    end

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= '0;
        end else begin
            gain <= cfg_data[11:0];
        end
    end

endmodule
