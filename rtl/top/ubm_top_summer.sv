// Channel summer, digital gain, rounding and clipping into the DAC word.
// From the partitions the path has six stages: two transport registers,
// adder, gain product in carry-save form, final add with rounding, and clip
// into afe_dac. The partitions lie up to 2.4 mm from the adder, so the first
// transport register takes the wire and the second feeds the adder. The
// line-driver code follows the gain stages and the enable all six, so
// afe_gain changes with the first afe_dac word computed at the new gain.
module ubm_top_summer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0][15:0] tx_data,
    input  logic [3:0]       tx_active,
    input  logic [9:0]       digital_gain,
    input  logic [5:0]       gain_code,
    output logic [13:0]      afe_dac,
    output logic [5:0]       afe_gain,
    output logic             afe_en
);

    logic [3:0][15:0] transport;
    logic [3:0]       transport_active;
    logic [3:0][15:0] staged;
    logic [3:0]       staged_active;
    logic [17:0]      sum;
    logic             sum_active;
    logic [27:0]      rows [11];
    logic [55:0]      level1 [3];
    logic [55:0]      level2 [2];
    logic [55:0]      level3 [2];
    logic [55:0]      level4;
    logic [55:0]      level5;
    logic [27:0]      product_sum;
    logic [27:0]      product_carry;
    logic             product_active;
    logic [5:0]       product_code;
    logic [19:0]      total;
    logic [7:0]       unused_fraction;
    logic [19:0]      rounded;
    logic             rounded_active;
    logic [5:0]       rounded_code;

    // 3:2 compressor on whole rows, returning {carry, sum}
    function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
        logic [27:0] bit_sum;
        logic [27:0] bit_carry;
        bit_sum   = a ^ b ^ c;
        bit_carry = (a & b) | (a & c) | (b & c);
        return {bit_carry << 1, bit_sum};
    endfunction

    // Transport, two registers per channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transport        <= '0;
            transport_active <= '0;
            staged           <= '0;
            staged_active    <= '0;
        end else begin
            transport        <= tx_data;
            transport_active <= tx_active;
            staged           <= transport;
            staged_active    <= transport_active;
        end
    end

    // Adder
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum        <= '0;
            sum_active <= 1'b0;
        end else begin
            sum <= {{2{staged[0][15]}}, staged[0]} + {{2{staged[1][15]}}, staged[1]}
                 + {{2{staged[2][15]}}, staged[2]} + {{2{staged[3][15]}}, staged[3]};
            sum_active <= |staged_active;
        end
    end

    // Gain product: one row per gain bit plus the rounding constant 128
    always_comb begin
        for (int i = 0; i < 10; i++) begin
            rows[i] = digital_gain[i] ? ({{10{sum[17]}}, sum} << i) : 28'd0;
        end
        rows[10] = 28'd128;
    end

    // Carry-save tree, five levels of 3:2 compressors down to two rows
    assign level1[0] = compress(rows[0], rows[1], rows[2]);
    assign level1[1] = compress(rows[3], rows[4], rows[5]);
    assign level1[2] = compress(rows[6], rows[7], rows[8]);
    assign level2[0] = compress(level1[0][27:0], level1[0][55:28], level1[1][27:0]);
    assign level2[1] = compress(level1[1][55:28], level1[2][27:0], level1[2][55:28]);
    assign level3[0] = compress(level2[0][27:0], level2[0][55:28], level2[1][27:0]);
    assign level3[1] = compress(level2[1][55:28], rows[9], rows[10]);
    assign level4    = compress(level3[0][27:0], level3[0][55:28], level3[1][27:0]);
    assign level5    = compress(level4[27:0], level4[55:28], level3[1][55:28]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_sum    <= '0;
            product_carry  <= '0;
            product_active <= 1'b0;
            product_code   <= '0;
        end else begin
            product_sum    <= level5[27:0];
            product_carry  <= level5[55:28];
            product_active <= sum_active;
            product_code   <= gain_code;
        end
    end

    // Final add and rounding shift
    assign {total, unused_fraction} = product_sum + product_carry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded        <= '0;
            rounded_active <= 1'b0;
            rounded_code   <= '0;
        end else begin
            rounded        <= total;
            rounded_active <= product_active;
            rounded_code   <= product_code;
        end
    end

    // Clip at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            afe_dac  <= '0;
            afe_gain <= '0;
            afe_en   <= 1'b0;
        end else begin
            if (rounded[19:13] == {7{rounded[13]}}) begin
                afe_dac <= rounded[13:0];
            end else if (rounded[19]) begin
                afe_dac <= 14'h2000;
            end else begin
                afe_dac <= 14'h1FFF;
            end
            afe_gain <= rounded_code;
            afe_en   <= rounded_active;
        end
    end

endmodule
