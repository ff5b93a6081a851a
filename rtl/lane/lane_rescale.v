// ============================================================================
// lane_rescale.v : decimal rescale by a power of ten
// ============================================================================

module lane_rescale #(
    parameter SLICE_WIDTH = 32
) (
    input  wire                      core_clk,
    input  wire                      core_rst_n,

    input  wire                      start,
    input  wire [2*SLICE_WIDTH+63:0] product_store,
    input  wire [2*SLICE_WIDTH+63:0] lower_store,
    input  wire                      positive,
    input  wire                      negative,
    input  wire [12:0]               side,

    output reg                       result_valid,
    input  wire                      result_ready,
    output reg  [63:0]               result_value,
    output reg                       result_error,
    output reg  [12:0]               result_side
);

    localparam W      = SLICE_WIDTH;
    localparam PASSES = (128 + W - 1) / W;
    localparam BASE   = (PASSES - 2) * W;

    // Scale down: the entry is ceil(2^129 / 10^n), so the quotient is the
    // product from bit 129, and bit 128 with the borrow of product minus
    // entry tells a remainder above half from an exact half.
    wire [62:0] quotient     = product_store[191 - BASE:129 - BASE];
    wire        half_bit     = product_store[128 - BASE];
    wire        above_half   = half_bit && lower_store[128 - BASE];
    wire        tie          = half_bit && !lower_store[128 - BASE];
    wire        increment;

    round_increment u_round_increment (
        .above_half   (above_half),
        .tie          (tie),
        .quotient_odd (quotient[0]),
        .increment    (increment)
    );

    // Scale up: the entry is 10^d * 2^64
    wire [63:0] scaled   = product_store[127 - BASE:64 - BASE];
    wire        overflow = product_store[191 - BASE:128 - BASE] != 64'd0
                           || (scaled[63] && !(negative && scaled[62:0] == 63'd0));

    // Stage 1
    reg         stage_valid;
    reg  [63:0] stage_value;
    reg         stage_increment;
    reg         stage_error;
    reg         stage_negative;
    reg  [12:0] stage_side;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= start;
        end
    end

    always @(posedge core_clk) begin
        if (start) begin
            stage_value     <= positive ? scaled : {1'b0, quotient};
            stage_increment <= !positive && increment;
            stage_error     <= positive && overflow;
            stage_negative  <= negative;
            stage_side      <= side;
        end
    end

    // Stage 2: -(value + increment) is ~value + 1 - increment
    wire [63:0] signed_value = stage_negative ? ~stage_value : stage_value;
    wire        addend       = stage_negative ? !stage_increment : stage_increment;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            result_valid <= 1'b0;
        end else if (stage_valid) begin
            result_valid <= 1'b1;
        end else if (result_ready) begin
            result_valid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (stage_valid) begin
            result_value <= signed_value + {63'd0, addend};
            result_error <= stage_error;
            result_side  <= stage_side;
        end
    end

endmodule
