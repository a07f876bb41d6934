// AFE input registers, tick edges and the fine count
module ubm_top_timestamp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] afe_ts,
    input  logic        afe_fault,
    input  logic        afe_warning,
    output logic [31:0] ts,
    output logic        fault,
    output logic        warning,
    output logic        tick_change,
    output logic        tick_step,
    output logic [7:0]  fine_ahead
);

    // Pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ts    <= '0;
            fault <= 1'b0;
        end else begin
            ts    <= afe_ts;
            fault <= afe_fault;
        end
    end

    // Driver warning pin register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warning <= 1'b0;
        end else begin
            warning <= afe_warning;
        end
    end

    ubm_top_tick u_tick (
        .clk         (clk),
        .rst_n       (rst_n),
        .afe_ts      (afe_ts),
        .tick_change (tick_change),
        .tick_step   (tick_step)
    );

    // Fine count that this edge has if ts did not change at it, saturating at 255.
    // At a tick edge the fine count is 0 instead.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fine_ahead <= '0;
        end else if (tick_change) begin
            fine_ahead <= 8'd1;
        end else if (fine_ahead != 8'hFF) begin
            fine_ahead <= fine_ahead + 8'd1;
        end
    end

endmodule
