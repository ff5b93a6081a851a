// ============================================================================
// lane_emit_dabble.v : eight shift-and-add-3 steps of binary to BCD
// ============================================================================

module lane_emit_dabble #(
    parameter DIGITS = 10
) (
    input  wire [4*DIGITS-1:0] bcd_in,
    input  wire [7:0]          bits,
    output reg  [4*DIGITS-1:0] bcd_out
);

    integer   s;
    integer   d;
    reg [3:0] digit;

    always @(*) begin
        bcd_out = bcd_in;
        for (s = 7; s >= 0; s = s - 1) begin
            for (d = 0; d < DIGITS; d = d + 1) begin
                digit = bcd_out[4*d +: 4];
                if (digit >= 4'd5) begin
                    bcd_out[4*d +: 4] = digit + 4'd3;
                end
            end
            bcd_out = {bcd_out[4*DIGITS-2:0], bits[s]};
        end
    end

endmodule
