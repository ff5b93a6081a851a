// ============================================================================
// marshal_lane.v : lane partition, one conversion pipeline
// ============================================================================

module marshal_lane #(
    parameter SLICE_WIDTH = 32
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [2:0]  in_type,
    input  wire [5:0]  in_scale,
    input  wire        in_null,
    input  wire [7:0]  in_tag,
    input  wire        in_end,
    input  wire        in_last,
    output wire        in_credit,

    input  wire        tbl_valid,
    input  wire [9:0]  tbl_index,
    input  wire [1:0]  tbl_word,
    input  wire [31:0] tbl_data,

    output wire        res_valid,
    output wire [63:0] res_data,
    output wire        res_last,
    output wire [4:0]  res_count,
    output wire [7:0]  res_tag,
    output wire        res_end,
    output wire        res_null,
    output wire        res_error,
    output wire        res_fallback,
    input  wire        res_hold,

    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // Chains are stitched in the layout database.
    assign scan_out = 4'd0;

    // ========================================================================
    // Reset pin register
    // ========================================================================

    // The reset reaches every flop of the lane, so it is registered at the
    // pin and its buffer tree gets a whole cycle.
    reg lane_rst_n;

    always @(posedge core_clk) begin
        lane_rst_n <= core_rst_n;
    end

    // ========================================================================
    // Input buffer
    // ========================================================================

    wire        beat_valid;
    wire [63:0] beat_data;
    wire [2:0]  beat_type;
    wire [5:0]  beat_scale;
    wire        beat_null;
    wire [7:0]  beat_tag;
    wire        beat_end;
    wire        beat_last;
    wire        beat_take;

    lane_input u_input (
        .core_clk   (core_clk),
        .core_rst_n (lane_rst_n),
        .scan_en    (scan_en),
        .in_valid   (in_valid),
        .in_data    (in_data),
        .in_type    (in_type),
        .in_scale   (in_scale),
        .in_null    (in_null),
        .in_tag     (in_tag),
        .in_end     (in_end),
        .in_last    (in_last),
        .in_credit  (in_credit),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_type  (beat_type),
        .beat_scale (beat_scale),
        .beat_null  (beat_null),
        .beat_tag   (beat_tag),
        .beat_end   (beat_end),
        .beat_last  (beat_last),
        .beat_take  (beat_take)
    );

    // ========================================================================
    // Table words
    // ========================================================================

    wire         tw_valid;
    wire [9:0]   tw_index;
    wire [127:0] tw_data;

    lane_table_write u_table_write (
        .core_clk   (core_clk),
        .core_rst_n (lane_rst_n),
        .scan_en    (scan_en),
        .tbl_valid  (tbl_valid),
        .tbl_index  (tbl_index),
        .tbl_word   (tbl_word),
        .tbl_data   (tbl_data),
        .tw_valid   (tw_valid),
        .tw_index   (tw_index),
        .tw_data    (tw_data)
    );

    // ========================================================================
    // Classifier and field scanner
    // ========================================================================

    wire        op_valid;
    wire        op_ready;
    wire [2:0]  op_type;
    wire [7:0]  op_tag;
    wire        op_end;
    wire        op_null;
    wire        op_error;
    wire [1:0]  op_class;
    wire        op_sign;
    wire [63:0] op_mant;
    wire [17:0] op_exp;
    wire        op_sticky;
    wire        op_lower_half;

    lane_scanner u_scanner (
        .core_clk      (core_clk),
        .core_rst_n    (lane_rst_n),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_type     (beat_type),
        .beat_scale    (beat_scale),
        .beat_null     (beat_null),
        .beat_tag      (beat_tag),
        .beat_end      (beat_end),
        .beat_last     (beat_last),
        .beat_take     (beat_take),
        .op_valid      (op_valid),
        .op_ready      (op_ready),
        .op_type       (op_type),
        .op_tag        (op_tag),
        .op_end        (op_end),
        .op_null       (op_null),
        .op_error      (op_error),
        .op_class      (op_class),
        .op_sign       (op_sign),
        .op_mant       (op_mant),
        .op_exp        (op_exp),
        .op_sticky     (op_sticky),
        .op_lower_half (op_lower_half)
    );

    // ========================================================================
    // Arithmetic core
    // ========================================================================

    wire        dg_valid;
    wire        dg_ready;
    wire [2:0]  dg_type;
    wire [7:0]  dg_tag;
    wire        dg_end;
    wire        dg_null;
    wire        dg_error;
    wire        dg_fallback;
    wire [1:0]  dg_class;
    wire        dg_sign;
    wire [63:0] dg_value;
    wire [15:0] dg_exp10;

    lane_core #(
        .SLICE_WIDTH (SLICE_WIDTH)
    ) u_core (
        .core_clk      (core_clk),
        .core_rst_n    (lane_rst_n),
        .scan_en       (scan_en),
        .op_valid      (op_valid),
        .op_ready      (op_ready),
        .op_type       (op_type),
        .op_tag        (op_tag),
        .op_end        (op_end),
        .op_null       (op_null),
        .op_error      (op_error),
        .op_class      (op_class),
        .op_sign       (op_sign),
        .op_mant       (op_mant),
        .op_exp        (op_exp),
        .op_sticky     (op_sticky),
        .op_lower_half (op_lower_half),
        .tw_valid      (tw_valid),
        .tw_index      (tw_index),
        .tw_data       (tw_data),
        .dg_valid      (dg_valid),
        .dg_ready      (dg_ready),
        .dg_type       (dg_type),
        .dg_tag        (dg_tag),
        .dg_end        (dg_end),
        .dg_null       (dg_null),
        .dg_error      (dg_error),
        .dg_fallback   (dg_fallback),
        .dg_class      (dg_class),
        .dg_sign       (dg_sign),
        .dg_value      (dg_value),
        .dg_exp10      (dg_exp10)
    );

    // ========================================================================
    // Digit emitter
    // ========================================================================

    wire        out_valid;
    wire        out_first;
    wire        out_last;
    wire [63:0] out_data;
    wire [4:0]  out_count;
    wire [7:0]  out_tag;
    wire        out_end;
    wire        out_null;
    wire        out_error;
    wire        out_fallback;
    wire        out_ready;

    lane_emitter u_emitter (
        .core_clk      (core_clk),
        .core_rst_n    (lane_rst_n),
        .scan_en       (scan_en),
        .dg_valid      (dg_valid),
        .dg_ready      (dg_ready),
        .dg_type       (dg_type),
        .dg_tag        (dg_tag),
        .dg_end        (dg_end),
        .dg_null       (dg_null),
        .dg_error      (dg_error),
        .dg_fallback   (dg_fallback),
        .dg_class      (dg_class),
        .dg_sign       (dg_sign),
        .dg_value      (dg_value),
        .dg_exp10      (dg_exp10),
        .beat_valid    (out_valid),
        .beat_first    (out_first),
        .beat_last     (out_last),
        .beat_data     (out_data),
        .beat_count    (out_count),
        .beat_tag      (out_tag),
        .beat_end      (out_end),
        .beat_null     (out_null),
        .beat_error    (out_error),
        .beat_fallback (out_fallback),
        .beat_ready    (out_ready)
    );

    // ========================================================================
    // Result output
    // ========================================================================

    lane_output u_output (
        .core_clk      (core_clk),
        .core_rst_n    (lane_rst_n),
        .beat_valid    (out_valid),
        .beat_first    (out_first),
        .beat_last     (out_last),
        .beat_data     (out_data),
        .beat_count    (out_count),
        .beat_tag      (out_tag),
        .beat_end      (out_end),
        .beat_null     (out_null),
        .beat_error    (out_error),
        .beat_fallback (out_fallback),
        .beat_ready    (out_ready),
        .res_hold      (res_hold),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_last      (res_last),
        .res_count     (res_count),
        .res_tag       (res_tag),
        .res_end       (res_end),
        .res_null      (res_null),
        .res_error     (res_error),
        .res_fallback  (res_fallback)
    );

endmodule
