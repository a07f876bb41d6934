// Symbol mapper: QPSK to 64-QAM points with quadrant rotation and differential encoding.
// The two stages in front of the symbol registers run every clock on the burst state
// of two clocks earlier, so the symbol and its cut flag are ready at each strobe.
module ubm_chan_mapper (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic [2:0]         modulation,
    input  logic               differential,
    input  logic               in_payload,
    input  logic [5:0]         payload_value,
    input  logic               payload_present,
    input  logic [31:0]        preamble_word,
    input  logic [3:0]         preamble_index,
    input  logic               strobe,
    output logic               symbol_cut,
    output logic               sym_strobe,
    output logic               sym_cut,
    output logic signed [10:0] sym_i,
    output logic signed [10:0] sym_q
);

    logic [5:0]  value;
    logic        value_present;
    logic        value_payload;
    logic [1:0]  point_a;
    logic [1:0]  point_c;
    logic [2:0]  scale_select;
    logic [1:0]  quadrant_next;
    logic [9:0]  magnitude_a;
    logic [9:0]  magnitude_c;
    logic [1:0]  quadrant;
    logic        point_present;
    logic        point_payload;
    logic [1:0]  previous_quadrant;
    logic [9:0]  magnitude_i;
    logic [9:0]  magnitude_q;
    logic        negative_i;
    logic        negative_q;

    // s (2r + 1) for the modulation's scale s
    function automatic logic [9:0] magnitude(input logic [2:0] select, input logic [1:0] index);
        case ({select, index})
            5'b000_00: magnitude = 10'd512;
            5'b001_00: magnitude = 10'd296;
            5'b001_01: magnitude = 10'd888;
            5'b010_00: magnitude = 10'd229;
            5'b010_01: magnitude = 10'd687;
            5'b011_00: magnitude = 10'd162;
            5'b011_01: magnitude = 10'd486;
            5'b011_10: magnitude = 10'd810;
            5'b100_00: magnitude = 10'd112;
            5'b100_01: magnitude = 10'd336;
            5'b100_10: magnitude = 10'd560;
            5'b100_11: magnitude = 10'd784;
            default:   magnitude = 10'd0;
        endcase
    endfunction

    // Symbol value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value         <= '0;
            value_present <= 1'b0;
            value_payload <= 1'b0;
        end else begin
            value         <= in_payload ? payload_value : {4'b0000, preamble_word[{preamble_index, 1'b0} +: 2]};
            value_present <= ~in_payload | payload_present;
            value_payload <= in_payload;
        end
    end

    // First-quadrant point and quadrant
    always_comb begin
        scale_select = value_payload ? modulation : 3'd0;
        point_a      = 2'd0;
        point_c      = 2'd0;
        case (scale_select)
            3'd1: begin
                point_a = {1'b0, value[2]};
            end
            3'd2: begin
                point_a = {1'b0, value[2]};
                point_c = {1'b0, value[3]};
            end
            3'd3: begin
                case (value[4:2])
                    3'd1: point_a = 2'd1;
                    3'd2: point_c = 2'd1;
                    3'd3: begin
                        point_a = 2'd1;
                        point_c = 2'd1;
                    end
                    3'd4: point_a = 2'd2;
                    3'd5: begin
                        point_a = 2'd2;
                        point_c = 2'd1;
                    end
                    3'd6: point_c = 2'd2;
                    3'd7: begin
                        point_a = 2'd1;
                        point_c = 2'd2;
                    end
                    default: begin
                        point_a = 2'd0;
                    end
                endcase
            end
            3'd4: begin
                point_a = value[3:2];
                point_c = value[5:4];
            end
            default: begin
                point_a = 2'd0;
            end
        endcase
    end

    assign quadrant_next = (value_payload & differential) ? value[1:0] + previous_quadrant : value[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_a   <= '0;
            magnitude_c   <= '0;
            quadrant      <= '0;
            point_present <= 1'b0;
            point_payload <= 1'b0;
        end else begin
            magnitude_a   <= magnitude(scale_select, point_a);
            magnitude_c   <= magnitude(scale_select, point_c);
            quadrant      <= quadrant_next;
            point_present <= value_present;
            point_payload <= value_payload;
        end
    end

    assign symbol_cut = point_payload & ~point_present;

    // Quarter turns: (a, c), (-c, a), (-a, -c), (c, -a)
    assign magnitude_i = quadrant[0] ? magnitude_c : magnitude_a;
    assign magnitude_q = quadrant[0] ? magnitude_a : magnitude_c;
    assign negative_i  = quadrant[0] ^ quadrant[1];
    assign negative_q  = quadrant[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_strobe <= 1'b0;
            sym_cut    <= 1'b0;
            sym_i      <= '0;
            sym_q      <= '0;
        end else begin
            sym_strobe <= strobe;
            sym_cut    <= strobe & symbol_cut;
            if (strobe & symbol_cut) begin
                sym_i <= '0;
                sym_q <= '0;
            end else if (strobe) begin
                sym_i <= negative_i ? 11'd0 - {1'b0, magnitude_i} : {1'b0, magnitude_i};
                sym_q <= negative_q ? 11'd0 - {1'b0, magnitude_q} : {1'b0, magnitude_q};
            end
        end
    end

    // Differential reference, transmitted quadrant of the last payload symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_quadrant <= '0;
        end else if (clear) begin
            previous_quadrant <= '0;
        end else if (strobe & point_payload & ~symbol_cut) begin
            previous_quadrant <= quadrant;
        end
    end

endmodule
