// ============================================================================
// lane_accumulator.v : pass accumulator, one slice per cycle
// ============================================================================

module lane_accumulator #(
    parameter SLICE_WIDTH = 32
) (
    input  wire                      core_clk,
    input  wire                      enable,
    input  wire                      first_next,
    input  wire [SLICE_WIDTH+63:0]   product_sum,
    input  wire [SLICE_WIDTH+63:0]   product_carry,
    output reg  [SLICE_WIDTH+63:0]   accumulator
);

    localparam WIDTH = SLICE_WIDTH + 64;

    // Earlier passes, one slice down. The feedback is kept in a register of
    // its own and cleared the cycle before a first pass, so that no select
    // lies in the loop and the bounds still read the finished product.
    reg  [63:0]      feedback;
    wire [WIDTH-1:0] shifted = {{SLICE_WIDTH{1'b0}}, feedback};
    wire [WIDTH-1:0] half_sum;
    wire [WIDTH-2:0] majority;
    wire [WIDTH-1:0] total;

    // Three-input add as one 3:2 level and one carry-propagate adder. The
    // carry out of the top bit is always zero, since the sum is a partial
    // product below 2^WIDTH.
    assign half_sum = shifted ^ product_sum ^ product_carry;
    assign majority = (shifted[WIDTH-2:0] & product_sum[WIDTH-2:0])
                    | (shifted[WIDTH-2:0] & product_carry[WIDTH-2:0])
                    | (product_sum[WIDTH-2:0] & product_carry[WIDTH-2:0]);
    assign total    = half_sum + {majority, 1'b0};

    always @(posedge core_clk) begin
        if (enable) begin
            accumulator <= total;
        end
        if (first_next) begin
            feedback <= 64'd0;
        end else if (enable) begin
            feedback <= total[WIDTH-1:SLICE_WIDTH];
        end
    end

endmodule
