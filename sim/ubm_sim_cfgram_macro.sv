`timescale 1ns / 1ps

// Model of the 256x32 single-port macro in which the enables are taken a setup time before the clock edge, and the
// address and data at the edge. The kit's slow-corner Liberty gives A_MEN and A_WEN a positive setup of 0.31 to
// 0.85 ns and A_ADDR and A_DIN a negative setup, so the macro commits to an access before it looks at the address.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    logic [31:0] memory [0:255];
    logic [31:0] read_word = 32'd0;
    real         enable_setup_ns = 0.32;
    int          late_writes = 0;

    // Enable history, oldest first
    realtime     change_time [$];
    logic [2:0]  change_value [$];

    initial begin
        void'($value$plusargs("enable_setup_ns=%f", enable_setup_ns));
        change_time.push_back(0.0);
        change_value.push_back(3'b000);
    end

    always @(A_MEN or A_WEN or A_REN) begin
        change_time.push_back($realtime);
        change_value.push_back({A_MEN, A_WEN, A_REN});
    end

    // Access with the enables as they stood one setup time before this edge
    always @(posedge A_CLK) begin
        realtime    taken_at;
        logic [2:0] taken;

        taken_at = $realtime - enable_setup_ns;
        while (change_time.size() > 1 && change_time[1] <= taken_at) begin
            void'(change_time.pop_front());
            void'(change_value.pop_front());
        end
        taken = change_value[0];

        if (taken[2] && taken[1]) begin
            memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            if (!(A_MEN && A_WEN)) begin
                late_writes <= late_writes + 1;
            end
        end else if (taken[2] && taken[0]) begin
            read_word <= memory[A_ADDR];
        end
    end

    assign A_DOUT = read_word;

endmodule
