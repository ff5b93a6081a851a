// ============================================================================
// lane_output.v : result beat pin registers and hold
// ============================================================================

module lane_output (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire        beat_last,
    input  wire [63:0] beat_data,
    input  wire [4:0]  beat_count,
    input  wire [7:0]  beat_tag,
    input  wire        beat_end,
    input  wire        beat_null,
    input  wire        beat_error,
    input  wire        beat_fallback,
    output wire        beat_ready,

    input  wire        res_hold,
    output reg         res_valid,
    output reg  [63:0] res_data,
    output reg         res_last,
    output reg  [4:0]  res_count,
    output reg  [7:0]  res_tag,
    output reg         res_end,
    output reg         res_null,
    output reg         res_error,
    output reg         res_fallback
);

    reg  hold;
    wire send;

    // Only the first beat of a result waits for the hold, so a result is
    // never split.
    assign beat_ready = !(beat_first && hold);
    assign send       = beat_valid && beat_ready;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            hold         <= 1'b0;
            res_valid    <= 1'b0;
            res_last     <= 1'b0;
            res_end      <= 1'b0;
            res_null     <= 1'b0;
            res_error    <= 1'b0;
            res_fallback <= 1'b0;
            res_count    <= 5'd0;
            res_tag      <= 8'd0;
        end else begin
            hold         <= res_hold;
            res_valid    <= send;
            res_last     <= send && beat_last;
            res_end      <= send && beat_end;
            res_null     <= send && beat_null;
            res_error    <= send && beat_error;
            res_fallback <= send && beat_fallback;
            res_count    <= send ? beat_count : 5'd0;
            res_tag      <= send ? beat_tag : 8'd0;
        end
    end

    always @(posedge core_clk) begin
        res_data <= beat_data;
    end

endmodule
