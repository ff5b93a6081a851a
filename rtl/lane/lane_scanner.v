// ============================================================================
// lane_scanner.v : value classifier and field scanner
// ============================================================================

module lane_scanner (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        beat_valid,
    input  wire [63:0] beat_data,
    input  wire [2:0]  beat_type,
    input  wire [5:0]  beat_scale,
    input  wire        beat_null,
    input  wire [7:0]  beat_tag,
    input  wire        beat_end,
    input  wire        beat_last,
    output wire        beat_take,

    output reg         op_valid,
    input  wire        op_ready,
    output reg  [2:0]  op_type,
    output reg  [7:0]  op_tag,
    output reg         op_end,
    output reg         op_null,
    output reg         op_error,
    output reg  [1:0]  op_class,
    output reg         op_sign,
    output reg  [63:0] op_mant,
    output reg  [17:0] op_exp,
    output reg         op_sticky,
    output reg         op_lower_half
);

    // Operation codes
    localparam TYPE_F64     = 3'd0;
    localparam TYPE_F32     = 3'd1;
    localparam TYPE_I64     = 3'd2;
    localparam TYPE_PARSE   = 3'd3;
    localparam TYPE_RESCALE = 3'd4;

    // Classes
    localparam CLASS_FINITE   = 2'd0;
    localparam CLASS_ZERO     = 2'd1;
    localparam CLASS_INFINITY = 2'd2;
    localparam CLASS_NAN      = 2'd3;

    localparam FLAG_WIDTH = 18;

    // Flow control
    // A text chunk is decoded in one cycle and its digits are collected in
    // the next, so the two halves of the text path have a cycle each.
    reg        text_half;
    reg [1:0]  text_beat;
    reg        decoded_valid;
    reg        decoded_first;
    reg        decoded_final;
    reg [7:0]  decoded_tag;
    reg        decoded_end;
    reg        decoded_null;
    wire       is_text;
    wire       op_free;
    wire       text_final;
    wire       text_step;
    wire       digits_take;
    wire       binary_step;
    wire       binary_load;
    wire       convert_free;
    wire       convert_done;
    wire       convert_take;

    assign is_text      = beat_type == TYPE_PARSE;
    assign op_free      = !op_valid || op_ready;
    assign convert_take = convert_done && op_free;
    assign text_final   = text_half && beat_last;
    assign digits_take  = decoded_valid && (!decoded_final || convert_free);
    assign text_step    = beat_valid && is_text && (!decoded_valid || digits_take);
    assign binary_step  = beat_valid && !is_text && (!beat_last || (op_free && !convert_done));
    assign binary_load  = binary_step && beat_last;
    assign beat_take    = binary_step || (text_step && text_half);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            text_half     <= 1'b0;
            text_beat     <= 2'd0;
            decoded_valid <= 1'b0;
        end else begin
            if (text_step) begin
                text_half <= !text_half;
                if (text_final) begin
                    text_beat <= 2'd0;
                end else if (text_half) begin
                    text_beat <= text_beat + 2'd1;
                end
            end
            if (text_step) begin
                decoded_valid <= 1'b1;
            end else if (digits_take) begin
                decoded_valid <= 1'b0;
            end
        end
    end

    wire decoded_clk;

    clock_gate u_decoded_gate (
        .clk         (core_clk),
        .enable      (text_step),
        .test_enable (scan_en),
        .gated_clk   (decoded_clk)
    );

    always @(posedge decoded_clk) begin
        decoded_first <= text_beat == 2'd0 && !text_half;
        decoded_final <= text_final;
        decoded_tag   <= beat_tag;
        decoded_end   <= beat_end;
        decoded_null  <= beat_null;
    end

    // Text decode
    wire [15:0] chunk_digits;
    wire [3:0]  chunk_keep;
    wire [3:0]  chunk_exponent_digit;
    wire [3:0]  chunk_adjust;
    wire        chunk_sticky;
    wire        scan_exponent_negative;
    wire        scan_negative;
    wire        scan_nonzero;
    wire        scan_number_valid;
    wire        scan_tail_error;
    wire        scan_word_inf;
    wire        scan_word_infinity;
    wire        scan_word_nan;

    lane_scan_text u_text (
        .core_clk             (core_clk),
        .scan_en              (scan_en),
        .step                 (text_step),
        .first                (text_beat == 2'd0 && !text_half),
        .position             ({text_beat, text_half}),
        .chunk                (text_half ? beat_data[63:32] : beat_data[31:0]),
        .chunk_digits         (chunk_digits),
        .chunk_keep           (chunk_keep),
        .chunk_exponent_digit (chunk_exponent_digit),
        .chunk_adjust         (chunk_adjust),
        .chunk_sticky         (chunk_sticky),
        .exponent_negative    (scan_exponent_negative),
        .negative             (scan_negative),
        .nonzero              (scan_nonzero),
        .number_valid         (scan_number_valid),
        .tail_error           (scan_tail_error),
        .word_inf             (scan_word_inf),
        .word_infinity        (scan_word_infinity),
        .word_nan             (scan_word_nan)
    );

    // Digit collection
    wire [75:0] scan_mantissa;
    wire [23:0] scan_exponent;
    wire        scan_exponent_big;
    wire [6:0]  scan_adjust;
    wire        scan_sticky;

    lane_scan_digits u_digits (
        .core_clk             (core_clk),
        .scan_en              (scan_en),
        .take                 (digits_take),
        .first                (decoded_first),
        .chunk_digits         (chunk_digits),
        .chunk_keep           (chunk_keep),
        .chunk_exponent_digit (chunk_exponent_digit),
        .chunk_adjust         (chunk_adjust),
        .chunk_sticky         (chunk_sticky),
        .next_mantissa        (scan_mantissa),
        .next_exponent        (scan_exponent),
        .next_exponent_big    (scan_exponent_big),
        .next_adjust          (scan_adjust),
        .next_sticky          (scan_sticky)
    );

    // Text digits to binary
    wire [63:0]           text_w;
    wire [17:0]           text_q;
    wire [FLAG_WIDTH-1:0] text_flags;

    lane_scan_convert #(
        .FLAG_WIDTH (FLAG_WIDTH)
    ) u_convert (
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_n),
        .scan_en                (scan_en),
        .load                   (digits_take && decoded_final),
        .load_mantissa          (scan_mantissa),
        .load_exponent          (scan_exponent),
        .load_exponent_big      (scan_exponent_big),
        .load_exponent_negative (scan_exponent_negative),
        .load_adjust            (scan_adjust),
        .load_flags             ({decoded_tag, decoded_end, decoded_null, scan_sticky, scan_negative, scan_nonzero,
                                  scan_number_valid, scan_tail_error, scan_word_inf, scan_word_infinity,
                                  scan_word_nan}),
        .free                   (convert_free),
        .done                   (convert_done),
        .take                   (convert_take),
        .w                      (text_w),
        .q                      (text_q),
        .flags                  (text_flags)
    );

    wire [7:0] text_tag;
    wire       text_end;
    wire       text_null;
    wire       text_sticky;
    wire       text_negative;
    wire       text_nonzero;
    wire       text_number_valid;
    wire       text_tail_error;
    wire       text_word_inf;
    wire       text_word_infinity;
    wire       text_word_nan;
    wire       text_word;
    wire       text_error;
    wire [1:0] text_class;

    assign {text_tag, text_end, text_null, text_sticky, text_negative, text_nonzero, text_number_valid,
            text_tail_error, text_word_inf, text_word_infinity, text_word_nan} = text_flags;

    assign text_word  = text_word_inf || text_word_infinity || text_word_nan;
    assign text_error = !text_null && (text_tail_error || !(text_word || text_number_valid));
    assign text_class = text_word_nan ? CLASS_NAN :
                        text_word     ? CLASS_INFINITY :
                        text_nonzero  ? CLASS_FINITE : CLASS_ZERO;

    // Binary fields
    wire        f64_sign;
    wire [10:0] f64_field;
    wire [51:0] f64_fraction;
    wire        f64_field_max;
    wire        f64_field_zero;
    wire        f64_fraction_zero;
    wire        f32_sign;
    wire [7:0]  f32_field;
    wire [22:0] f32_fraction;
    wire        f32_field_max;
    wire        f32_field_zero;
    wire        f32_fraction_zero;
    wire [63:0] i64_magnitude;
    wire        scale_out_of_range;

    assign f64_sign          = beat_data[63];
    assign f64_field         = beat_data[62:52];
    assign f64_fraction      = beat_data[51:0];
    assign f64_field_max     = &f64_field;
    assign f64_field_zero    = f64_field == 11'd0;
    assign f64_fraction_zero = f64_fraction == 52'd0;

    assign f32_sign          = beat_data[31];
    assign f32_field         = beat_data[30:23];
    assign f32_fraction      = beat_data[22:0];
    assign f32_field_max     = &f32_field;
    assign f32_field_zero    = f32_field == 8'd0;
    assign f32_fraction_zero = f32_fraction == 23'd0;

    // Negation as "keep up to the lowest one, invert above it", so that the
    // carry is a six-level prefix OR rather than an increment.
    reg [63:0] lower_ones;
    integer    span;

    always @(*) begin
        lower_ones = {beat_data[62:0], 1'b0};
        for (span = 1; span < 64; span = span * 2) begin
            lower_ones = lower_ones | (lower_ones << span);
        end
    end

    assign i64_magnitude      = beat_data ^ (lower_ones & {64{beat_data[63]}});
    assign scale_out_of_range = $signed(beat_scale) > 6'sd18 || $signed(beat_scale) < -6'sd18;

    reg        binary_error;
    reg [1:0]  binary_class;
    reg        binary_sign;
    reg [63:0] binary_mant;
    reg [17:0] binary_exp;
    reg        binary_lower_half;

    always @(*) begin
        binary_error      = 1'b0;
        binary_class      = CLASS_FINITE;
        binary_sign       = beat_data[63];
        binary_mant       = beat_data;
        binary_exp        = {{12{beat_scale[5]}}, beat_scale};
        binary_lower_half = 1'b0;
        case (beat_type)
            TYPE_F64: begin
                binary_sign       = f64_sign;
                binary_mant       = {11'd0, !f64_field_zero, f64_fraction};
                binary_exp        = f64_field_zero ? -18'sd1074 : {7'd0, f64_field} - 18'd1075;
                binary_lower_half = f64_fraction_zero && f64_field > 11'd1;
                if (f64_field_max) begin
                    binary_class = f64_fraction_zero ? CLASS_INFINITY : CLASS_NAN;
                end else if (f64_field_zero && f64_fraction_zero) begin
                    binary_class = CLASS_ZERO;
                end
            end
            TYPE_F32: begin
                binary_sign       = f32_sign;
                binary_mant       = {40'd0, !f32_field_zero, f32_fraction};
                binary_exp        = f32_field_zero ? -18'sd149 : {10'd0, f32_field} - 18'd150;
                binary_lower_half = f32_fraction_zero && f32_field > 8'd1;
                if (f32_field_max) begin
                    binary_class = f32_fraction_zero ? CLASS_INFINITY : CLASS_NAN;
                end else if (f32_field_zero && f32_fraction_zero) begin
                    binary_class = CLASS_ZERO;
                end
            end
            TYPE_I64: begin
                binary_mant = i64_magnitude;
                if (beat_data == 64'd0) begin
                    binary_class = CLASS_ZERO;
                end
            end
            TYPE_RESCALE: begin
                binary_error = scale_out_of_range;
                if (beat_data == 64'd0) begin
                    binary_class = CLASS_ZERO;
                end
            end
            default: begin
                binary_error = 1'b1;
            end
        endcase
    end

    // Operand register
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            op_valid <= 1'b0;
        end else if (op_free) begin
            op_valid <= convert_take || binary_load;
        end
    end

    wire operand_clk;

    clock_gate u_operand_gate (
        .clk         (core_clk),
        .enable      (convert_take || binary_load),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        if (convert_take) begin
            op_type       <= TYPE_PARSE;
            op_tag        <= text_tag;
            op_end        <= text_end;
            op_null       <= text_null;
            op_error      <= text_error;
            op_class      <= text_class;
            op_sign       <= text_negative;
            op_mant       <= text_w;
            op_exp        <= text_q;
            op_sticky     <= text_sticky;
            op_lower_half <= 1'b0;
        end else begin
            op_type       <= beat_type;
            op_tag        <= beat_tag;
            op_end        <= beat_end;
            op_null       <= beat_null;
            op_error      <= binary_error && !beat_null;
            op_class      <= binary_class;
            op_sign       <= binary_sign;
            op_mant       <= binary_mant;
            op_exp        <= binary_exp;
            op_sticky     <= 1'b0;
            op_lower_half <= binary_lower_half;
        end
    end

endmodule
