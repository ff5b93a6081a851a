// ============================================================================
// lane_scan_convert.v : scanned decimal digits to binary w and q
// ============================================================================

module lane_scan_convert #(
    parameter FLAG_WIDTH = 18
) (
    input  wire                  core_clk,
    input  wire                  core_rst_n,
    input  wire                  scan_en,

    input  wire                  load,
    input  wire [75:0]           load_mantissa,
    input  wire [23:0]           load_exponent,
    input  wire                  load_exponent_big,
    input  wire                  load_exponent_negative,
    input  wire [6:0]            load_adjust,
    input  wire [FLAG_WIDTH-1:0] load_flags,
    output wire                  free,

    output reg                   done,
    input  wire                  take,
    output reg  [63:0]           w,
    output wire [17:0]           q,
    output reg  [FLAG_WIDTH-1:0] flags
);

    localparam EXPONENT_LIMIT = 20'd99999;

    reg        active;
    reg [2:0]  count;
    reg [71:0] digits;
    reg [9:0]  group;
    reg [27:0] exponent_digits;
    reg [19:0] exponent;
    reg        exponent_big;
    reg        exponent_negative;
    reg [6:0]  adjust;

    wire [9:0]  next_group;
    wire [63:0] times_1024;
    wire [63:0] minus_16;
    wire [63:0] minus_8;
    wire [63:0] group_term;
    wire [63:0] partial_sum;
    wire [63:0] partial_carry;
    wire [63:0] step_sum;
    wire [63:0] step_carry;
    wire [19:0] next_exponent;
    wire [16:0] saturated;
    wire [17:0] signed_exponent;

    assign free = !active && (!done || take);

    // Three digits a step
    // w * 1000 + group is w * 1024 - w * 16 - w * 8 + group, added in
    // carry-save form. The +1 of each negated term enters at bit 0 of a
    // carry vector, which is otherwise empty. The result stays below 10^19,
    // so the 64-bit wrap of the intermediate terms is harmless.
    assign times_1024    = {w[53:0], 10'd0};
    assign minus_16      = ~{w[59:0], 4'd0};
    assign minus_8       = ~{w[60:0], 3'd0};
    assign group_term    = {54'd0, group};
    assign partial_sum   = times_1024 ^ minus_16 ^ minus_8;
    assign partial_carry = {(times_1024[62:0] & minus_16[62:0]) | (times_1024[62:0] & minus_8[62:0]) | (minus_16[62:0] & minus_8[62:0]), 1'b1};
    assign step_sum      = partial_sum ^ partial_carry ^ group_term;
    assign step_carry    = {(partial_sum[62:0] & partial_carry[62:0]) | (partial_sum[62:0] & group_term[62:0]) | (partial_carry[62:0] & group_term[62:0]), 1'b1};

    assign next_group = {digits[71:68], 6'd0} + {1'b0, digits[71:68], 5'd0} + {4'd0, digits[71:68], 2'd0}
                      + {3'd0, digits[67:64], 3'd0} + {5'd0, digits[67:64], 1'd0}
                      + {6'd0, digits[63:60]};

    // One exponent digit a step
    assign next_exponent = {exponent[16:0], 3'd0} + {exponent[18:0], 1'b0} + {16'd0, exponent_digits[27:24]};

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            active <= 1'b0;
            done   <= 1'b0;
        end else if (load) begin
            active <= 1'b1;
            done   <= 1'b0;
        end else if (active && count == 3'd6) begin
            active <= 1'b0;
            done   <= 1'b1;
        end else if (take) begin
            done   <= 1'b0;
        end
    end

    wire value_clk;
    wire step_clk;

    clock_gate u_value_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    clock_gate u_step_gate (
        .clk         (core_clk),
        .enable      (load || active),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge value_clk) begin
        exponent_big      <= load_exponent_big;
        exponent_negative <= load_exponent_negative;
        adjust            <= load_adjust;
        flags             <= load_flags;
    end

    always @(posedge step_clk) begin
        if (load) begin
            count           <= 3'd0;
            digits          <= load_mantissa[71:0];
            group           <= {6'd0, load_mantissa[75:72]};
            w               <= 64'd0;
            exponent_digits <= {4'd0, load_exponent};
            exponent        <= 20'd0;
        end else begin
            count           <= count + 3'd1;
            digits          <= {digits[59:0], 12'd0};
            group           <= next_group;
            w               <= step_sum + step_carry;
            exponent_digits <= {exponent_digits[23:0], 4'd0};
            exponent        <= next_exponent;
        end
    end

    // Exponent saturation and q
    assign saturated       = (exponent_big || exponent > EXPONENT_LIMIT) ? EXPONENT_LIMIT[16:0] : exponent[16:0];
    assign signed_exponent = exponent_negative ? -{1'b0, saturated} : {1'b0, saturated};
    assign q               = signed_exponent + {{11{adjust[6]}}, adjust};

endmodule
