// Glitch-free clock mux built from kit cells.
// Each input has an enable chain of two flops on its falling edge, and the chain
// of one input may only set while the other input's enable is low, so the
// output switches during a low phase of both clocks and never carries a pulse
// shorter than half a period of the faster input. Every chain has its own reset
// synchronizer on its own clock, so the mux comes out of reset with the selected
// input running and never waits for its own output. With STOPPED_CLEAR1 set, a reset
// that clk0 has seen for five falling edges also clears the clk1 chain, so a clk1 that
// is stopped cannot hold its enable, and with it the output, from power-up on.
module ubm_clock_mux_gf #(
    parameter bit STOPPED_CLEAR1 = 1'b0
) (
    input  logic clk0,
    input  logic clk1,
    input  logic rst_n,
    input  logic select,
    input  logic clear0_n,
    input  logic clear1_n,
    output logic clk_out,
    output logic enable1
);

    logic clk0_n;
    logic clk1_n;
    logic reset_meta0;
    logic reset_meta1;
    logic chain_rst0_n;
    logic chain_rst1_n;
    logic request0;
    logic request1;
    logic meta0;
    logic meta1;
    logic enable0;
    logic gated0;
    logic gated1;
    logic unused_meta0_n;
    logic unused_meta1_n;
    logic unused_enable0_n;
    logic unused_enable1_n;
    logic unused_reset_meta0_n;
    logic unused_reset_meta1_n;
    logic unused_reset_sync0_n;
    logic unused_reset_sync1_n;
    logic chain_clear1_n;

    // Falling-edge clocks
    sg13g2_inv_1 u_clock_invert0 (
        .A (clk0),
        .Y (clk0_n)
    );

    sg13g2_inv_1 u_clock_invert1 (
        .A (clk1),
        .Y (clk1_n)
    );

    // Reset synchronizers, one per chain. Assertion is synchronized too, so an
    // enable never falls in the middle of a high phase. The clear pins act at once.
    sg13g2_dfrbp_1 u_reset_meta0 (
        .CLK     (clk0_n),
        .D       (rst_n),
        .RESET_B (clear0_n),
        .Q       (reset_meta0),
        .Q_N     (unused_reset_meta0_n)
    );

    sg13g2_dfrbp_1 u_reset_sync0 (
        .CLK     (clk0_n),
        .D       (reset_meta0),
        .RESET_B (clear0_n),
        .Q       (chain_rst0_n),
        .Q_N     (unused_reset_sync0_n)
    );

    sg13g2_dfrbp_1 u_reset_meta1 (
        .CLK     (clk1_n),
        .D       (rst_n),
        .RESET_B (chain_clear1_n),
        .Q       (reset_meta1),
        .Q_N     (unused_reset_meta1_n)
    );

    sg13g2_dfrbp_1 u_reset_sync1 (
        .CLK     (clk1_n),
        .D       (reset_meta1),
        .RESET_B (chain_clear1_n),
        .Q       (chain_rst1_n),
        .Q_N     (unused_reset_sync1_n)
    );

    // Clear of the clk1 chain for a stopped clk1
    // A running clk1 has cleared its own chain at its second falling edge, well before
    // the clk0 chain's reset has lasted four more clk0 edges, so this clear never cuts a
    // clk1 high phase. A shorter reset does not reach it.
    if (STOPPED_CLEAR1) begin : g_stopped_clear1
        logic [4:0] reset_age;
        logic [4:1] unused_reset_age_n;
        logic       seen_low12;
        logic       seen_low34;
        logic       seen_low;
        logic       reset_held_n;

        assign reset_age[0] = chain_rst0_n;

        for (genvar i = 1; i < 5; i++) begin : g_age
            sg13g2_dfrbp_1 u_reset_age (
                .CLK     (clk0_n),
                .D       (reset_age[i - 1]),
                .RESET_B (1'b1),
                .Q       (reset_age[i]),
                .Q_N     (unused_reset_age_n[i])
            );
        end

        sg13g2_or2_1 u_seen_low12 (
            .A (reset_age[1]),
            .B (reset_age[2]),
            .X (seen_low12)
        );

        sg13g2_or2_1 u_seen_low34 (
            .A (reset_age[3]),
            .B (reset_age[4]),
            .X (seen_low34)
        );

        sg13g2_or2_1 u_seen_low (
            .A (seen_low12),
            .B (seen_low34),
            .X (seen_low)
        );

        sg13g2_or2_1 u_reset_held (
            .A (seen_low),
            .B (reset_age[0]),
            .X (reset_held_n)
        );

        sg13g2_and2_1 u_chain_clear1 (
            .A (clear1_n),
            .B (reset_held_n),
            .X (chain_clear1_n)
        );
    end else begin : g_clear1
        assign chain_clear1_n = clear1_n;
    end

    // Chain requests: own select and the other enable low
    sg13g2_nor2_1 u_request0 (
        .A (select),
        .B (enable1),
        .Y (request0)
    );

    sg13g2_nor2b_1 u_request1 (
        .A   (enable0),
        .B_N (select),
        .Y   (request1)
    );

    // Enable chains
    sg13g2_dfrbp_1 u_meta0 (
        .CLK     (clk0_n),
        .D       (request0),
        .RESET_B (chain_rst0_n),
        .Q       (meta0),
        .Q_N     (unused_meta0_n)
    );

    sg13g2_dfrbp_1 u_enable0 (
        .CLK     (clk0_n),
        .D       (meta0),
        .RESET_B (chain_rst0_n),
        .Q       (enable0),
        .Q_N     (unused_enable0_n)
    );

    sg13g2_dfrbp_1 u_meta1 (
        .CLK     (clk1_n),
        .D       (request1),
        .RESET_B (chain_rst1_n),
        .Q       (meta1),
        .Q_N     (unused_meta1_n)
    );

    sg13g2_dfrbp_1 u_enable1 (
        .CLK     (clk1_n),
        .D       (meta1),
        .RESET_B (chain_rst1_n),
        .Q       (enable1),
        .Q_N     (unused_enable1_n)
    );

    // Gating and merge
    sg13g2_and2_1 u_gate0 (
        .A (clk0),
        .B (enable0),
        .X (gated0)
    );

    sg13g2_and2_1 u_gate1 (
        .A (clk1),
        .B (enable1),
        .X (gated1)
    );

    sg13g2_or2_1 u_merge (
        .A (gated0),
        .B (gated1),
        .X (clk_out)
    );

endmodule
