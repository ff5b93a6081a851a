// ============================================================================
// lane_scan_digits.v : mantissa and exponent digit collection
// ============================================================================

module lane_scan_digits (
    input  wire        core_clk,
    input  wire        scan_en,

    input  wire        take,
    input  wire        first,
    input  wire [15:0] chunk_digits,
    input  wire [3:0]  chunk_keep,
    input  wire [3:0]  chunk_exponent_digit,
    input  wire [3:0]  chunk_adjust,
    input  wire        chunk_sticky,

    output reg  [75:0] next_mantissa,
    output reg  [23:0] next_exponent,
    output reg         next_exponent_big,
    output wire [6:0]  next_adjust,
    output wire        next_sticky
);

    reg [75:0] mantissa;
    reg [23:0] exponent;
    reg        exponent_big;
    reg [6:0]  adjust;
    reg        sticky;

    // Digits in text order, shifted in at the bottom
    integer i;

    always @(*) begin
        next_mantissa     = first ? 76'd0 : mantissa;
        next_exponent     = first ? 24'd0 : exponent;
        next_exponent_big = !first && exponent_big;
        for (i = 0; i < 4; i = i + 1) begin
            if (chunk_keep[i]) begin
                next_mantissa = {next_mantissa[71:0], chunk_digits[4*i +: 4]};
            end
            if (chunk_exponent_digit[i]) begin
                if (next_exponent[23:20] != 4'd0) begin
                    next_exponent_big = 1'b1;
                end
                next_exponent = {next_exponent[19:0], chunk_digits[4*i +: 4]};
            end
        end
    end

    assign next_adjust = (first ? 7'd0 : adjust) + {{3{chunk_adjust[3]}}, chunk_adjust};
    assign next_sticky = (!first && sticky) || chunk_sticky;

    wire take_clk;

    clock_gate u_take_gate (
        .clk         (core_clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    always @(posedge take_clk) begin
        mantissa     <= next_mantissa;
        exponent     <= next_exponent;
        exponent_big <= next_exponent_big;
        adjust       <= next_adjust;
        sticky       <= next_sticky;
    end

endmodule
