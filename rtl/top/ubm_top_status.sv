// Event toggles in the core domain and mac_status in the MAC domain
module ubm_top_status (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_clear,
    input  logic [3:0]  drop,
    input  logic [3:0]  underrun,
    input  logic        fault,
    input  logic        mode,
    input  logic        mac_clk,
    input  logic        mac_rst_n,
    input  logic        mac_clear,
    input  logic [7:0]  room,
    output logic [17:0] mac_status
);

    logic [3:0] drop_toggle;
    logic [3:0] underrun_toggle;
    logic [9:0] core_flags;

    // Toggles
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_toggle     <= '0;
            underrun_toggle <= '0;
        end else if (core_clear) begin
            drop_toggle     <= '0;
            underrun_toggle <= '0;
        end else begin
            drop_toggle     <= drop_toggle ^ drop;
            underrun_toggle <= underrun_toggle ^ underrun;
        end
    end

    // Into the MAC domain
    ubm_sync #(
        .WIDTH (10)
    ) u_flag_sync (
        .clk      (mac_clk),
        .rst_n    (mac_rst_n),
        .async_in ({mode, fault, underrun_toggle, drop_toggle}),
        .sync_out (core_flags)
    );

    always_ff @(posedge mac_clk or negedge mac_rst_n) begin
        if (!mac_rst_n) begin
            mac_status <= '0;
        end else if (mac_clear) begin
            mac_status <= '0;
        end else begin
            mac_status <= {core_flags, room};
        end
    end

endmodule
