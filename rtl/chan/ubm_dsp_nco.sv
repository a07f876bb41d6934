// Carrier phase c F from 0 at the first window sample, and its sine and cosine
module ubm_dsp_nco (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [31:0]        carrier,
    input  logic               advance,
    output logic signed [11:0] cosine,
    output logic signed [11:0] sine
);

    // advance is high while the sample before the current one belongs to the window
    logic [31:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (advance) begin
            phase <= phase + carrier;
        end else begin
            phase <= '0;
        end
    end

    logic signed [11:0] table_sine;
    logic signed [11:0] table_cosine;

    ubm_sine_rom u_rom (
        .phase  (phase[31:22]),
        .sine   (table_sine),
        .cosine (table_cosine)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= '0;
            sine <= '0;
        end else begin
            cosine <= table_cosine;
            sine <= table_sine;
        end
    end

endmodule
