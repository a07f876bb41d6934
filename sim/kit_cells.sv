// Behavioral models of the kit cells that the RTL instantiates, for Verilator. The kit's own models drive their
// outputs from the delayed copies of $setuphold, which Verilator leaves undriven.

module sg13g2_and2_1 (output logic X, input logic A, input logic B);
    assign X = A & B;
endmodule

module sg13g2_or2_1 (output logic X, input logic A, input logic B);
    assign X = A | B;
endmodule

module sg13g2_inv_1 (output logic Y, input logic A);
    assign Y = ~A;
endmodule

module sg13g2_nor2_1 (output logic Y, input logic A, input logic B);
    assign Y = ~(A | B);
endmodule

module sg13g2_nor2b_1 (output logic Y, input logic A, input logic B_N);
    assign Y = ~(A | ~B_N);
endmodule

module sg13g2_mux2_1 (output logic X, input logic A0, input logic A1, input logic S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_dfrbp_1 (output logic Q, output logic Q_N, input logic CLK, input logic D, input logic RESET_B);
    always_ff @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= 1'b0;
        end else begin
            Q <= D;
        end
    end

    assign Q_N = ~Q;
endmodule

// Clock gate, enable latched while the clock is low
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;
endmodule
