// ============================================================================
// lane_parse_round.v : parse bounds to binary64 and the fallback decision
// ============================================================================

module lane_parse_round #(
    parameter SLICE_WIDTH = 32
) (
    input  wire                      core_clk,
    input  wire                      core_rst_n,

    input  wire                      start,
    input  wire [2*SLICE_WIDTH+63:0] upper_store,
    input  wire                      upper_sticky,
    input  wire [2*SLICE_WIDTH+63:0] lower_store,
    input  wire                      lower_sticky,
    input  wire signed [11:0]        lead_exponent,
    input  wire [12:0]               side,

    output reg                       result_valid,
    input  wire                      result_ready,
    output reg  [63:0]               result_value,
    output reg                       result_fallback,
    output reg  [12:0]               result_side
);

    reg  [2:0]  stage_valid;
    reg  [12:0] stage_side0;
    reg  [12:0] stage_side1;
    reg  [12:0] stage_side2;

    wire [62:0] lower_bits;
    wire [62:0] upper_bits;

    lane_binary_round #(.SLICE_WIDTH(SLICE_WIDTH)) u_lower (
        .core_clk      (core_clk),
        .load          (start),
        .bound_store   (lower_store),
        .bound_sticky  (lower_sticky),
        .lead_exponent (lead_exponent),
        .bits          (lower_bits)
    );

    lane_binary_round #(.SLICE_WIDTH(SLICE_WIDTH)) u_upper (
        .core_clk      (core_clk),
        .load          (start),
        .bound_store   (upper_store),
        .bound_sticky  (upper_sticky),
        .lead_exponent (lead_exponent),
        .bits          (upper_bits)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            stage_valid <= 3'b000;
        end else begin
            stage_valid <= {stage_valid[1:0], start};
        end
    end

    always @(posedge core_clk) begin
        stage_side0 <= side;
        stage_side1 <= stage_side0;
        stage_side2 <= stage_side1;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            result_valid <= 1'b0;
        end else if (stage_valid[2]) begin
            result_valid <= 1'b1;
        end else if (result_ready) begin
            result_valid <= 1'b0;
        end
    end

    // Both bounds must give the same binary64, or software converts the text
    always @(posedge core_clk) begin
        if (stage_valid[2]) begin
            result_value    <= {stage_side2[0], lower_bits};
            result_fallback <= lower_bits != upper_bits;
            result_side     <= stage_side2;
        end
    end

endmodule
