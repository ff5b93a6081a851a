// ============================================================================
// lane_mod10.v : remainder of a 64-bit value divided by ten
// ============================================================================

// The remainder comes one cycle after the value, with a register between
// the two halves of the residue tree.
module lane_mod10 (
    input  wire        core_clk,
    input  wire        enable,
    input  wire [63:0] value,
    output wire [3:0]  remainder
);

    // Residues modulo 5 are kept one-hot, so that adding two of them is a
    // rotation of five AND-OR terms.
    function [4:0] nibble_residue;
        input [3:0] nibble;
        begin
            case (nibble)
                4'd0, 4'd5, 4'd10, 4'd15: nibble_residue = 5'b00001;
                4'd1, 4'd6, 4'd11:        nibble_residue = 5'b00010;
                4'd2, 4'd7, 4'd12:        nibble_residue = 5'b00100;
                4'd3, 4'd8, 4'd13:        nibble_residue = 5'b01000;
                default:                  nibble_residue = 5'b10000;
            endcase
        end
    endfunction

    function [4:0] residue_sum;
        input [4:0] a;
        input [4:0] b;
        integer     k;
        integer     j;
        begin
            for (k = 0; k < 5; k = k + 1) begin
                residue_sum[k] = 1'b0;
                for (j = 0; j < 5; j = j + 1) begin
                    residue_sum[k] = residue_sum[k] | (a[j] & b[(k - j + 5) % 5]);
                end
            end
        end
    endfunction

    // 16 is 1 modulo 5, so the nibble residues add up to the value modulo 5
    wire [79:0] level0;
    wire [39:0] level1;
    wire [19:0] level2;
    reg  [19:0] quarter;
    reg         parity;
    wire [9:0]  level3;
    wire [4:0]  modulo5;

    genvar index;

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_nibble
            assign level0[5 * index +: 5] = nibble_residue(value[4 * index +: 4]);
        end
        for (index = 0; index < 8; index = index + 1) begin : g_level1
            assign level1[5 * index +: 5] = residue_sum(level0[10 * index +: 5], level0[10 * index + 5 +: 5]);
        end
        for (index = 0; index < 4; index = index + 1) begin : g_level2
            assign level2[5 * index +: 5] = residue_sum(level1[10 * index +: 5], level1[10 * index + 5 +: 5]);
        end
    endgenerate

    // Residues of the four quarters
    always @(posedge core_clk) begin
        if (enable) begin
            quarter <= level2;
            parity  <= value[0];
        end
    end

    generate
        for (index = 0; index < 2; index = index + 1) begin : g_level3
            assign level3[5 * index +: 5] = residue_sum(quarter[10 * index +: 5], quarter[10 * index + 5 +: 5]);
        end
    endgenerate

    assign modulo5 = residue_sum(level3[4:0], level3[9:5]);

    // The parity picks one of the two digits with this residue
    reg [3:0] digit;

    always @(*) begin
        case ({modulo5, parity})
            6'b00001_0: digit = 4'd0;
            6'b00001_1: digit = 4'd5;
            6'b00010_1: digit = 4'd1;
            6'b00010_0: digit = 4'd6;
            6'b00100_0: digit = 4'd2;
            6'b00100_1: digit = 4'd7;
            6'b01000_1: digit = 4'd3;
            6'b01000_0: digit = 4'd8;
            6'b10000_0: digit = 4'd4;
            default:    digit = 4'd9;
        endcase
    end

    assign remainder = digit;

endmodule
