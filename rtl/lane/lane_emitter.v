// ============================================================================
// lane_emitter.v : digit record to result string beats
// ============================================================================

module lane_emitter (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        dg_valid,
    output wire        dg_ready,
    input  wire [2:0]  dg_type,
    input  wire [7:0]  dg_tag,
    input  wire        dg_end,
    input  wire        dg_null,
    input  wire        dg_error,
    input  wire        dg_fallback,
    input  wire [1:0]  dg_class,
    input  wire        dg_sign,
    input  wire [63:0] dg_value,
    // Bits 15 to 11 of dg_exp10 only repeat the sign for every exponent that
    // binary64 or binary32 can produce.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] dg_exp10,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire        beat_valid,
    output wire        beat_first,
    output wire        beat_last,
    output reg  [63:0] beat_data,
    output wire [4:0]  beat_count,
    output wire [7:0]  beat_tag,
    output wire        beat_end,
    output wire        beat_null,
    output wire        beat_error,
    output wire        beat_fallback,
    input  wire        beat_ready
);

    // Operation codes and classes
    localparam TYPE_F64       = 3'd0;
    localparam TYPE_F32       = 3'd1;
    localparam TYPE_I64       = 3'd2;
    localparam TYPE_PARSE     = 3'd3;
    localparam TYPE_RESCALE   = 3'd4;
    localparam CLASS_ZERO     = 2'd1;
    localparam CLASS_INFINITY = 2'd2;
    localparam CLASS_NAN      = 2'd3;

    // Layouts
    localparam KIND_TOKEN    = 3'd0;
    localparam KIND_RAW      = 3'd1;
    localparam KIND_INTEGER  = 3'd2;
    localparam KIND_DECIMAL  = 3'd3;
    localparam KIND_NAN      = 3'd4;
    localparam KIND_INFINITY = 3'd5;

    // Sideband carried with a value: tag, end, null, error, fallback, sign, kind
    localparam SIDE_WIDTH = 16;

    // ========================================================================
    // Record decode
    // ========================================================================

    reg  [2:0] input_kind;
    wire       input_null;
    wire       input_error;
    wire       input_fallback;
    wire       input_convert;
    wire       input_zero;

    assign input_null     = dg_null;
    assign input_error    = !dg_null && (dg_error || dg_type > TYPE_RESCALE);
    assign input_fallback = !dg_null && !input_error && dg_fallback;

    always @(*) begin
        case (dg_type)
            TYPE_F64,
            TYPE_F32: begin
                if (dg_class == CLASS_NAN) begin
                    input_kind = KIND_NAN;
                end else if (dg_class == CLASS_INFINITY) begin
                    input_kind = KIND_INFINITY;
                end else begin
                    input_kind = KIND_DECIMAL;
                end
            end
            TYPE_I64: begin
                input_kind = KIND_INTEGER;
            end
            TYPE_PARSE,
            TYPE_RESCALE: begin
                input_kind = KIND_RAW;
            end
            default: begin
                input_kind = KIND_TOKEN;
            end
        endcase
        if (dg_null || dg_error || dg_fallback) begin
            input_kind = KIND_TOKEN;
        end
    end

    assign input_convert = input_kind == KIND_INTEGER || input_kind == KIND_DECIMAL;
    assign input_zero    = input_kind == KIND_DECIMAL && dg_class == CLASS_ZERO;

    // ========================================================================
    // Upper half: bits 63 to 32 into ten digits, eight bits a cycle
    // ========================================================================

    reg                  upper_valid;
    reg [1:0]            upper_left;
    reg [31:0]           upper_bits;
    reg [31:0]           upper_low;
    reg [39:0]           upper_bcd;
    reg                  upper_zero;
    reg [10:0]           upper_exp10;
    reg [SIDE_WIDTH-1:0] upper_side;
    wire                 upper_done;
    wire                 upper_load;
    wire                 upper_step;
    wire [39:0]          upper_dabble;
    wire                 lower_free;

    assign upper_done = upper_valid && upper_left == 2'd0;
    assign dg_ready   = !upper_valid || (upper_done && lower_free);
    assign upper_load = dg_valid && dg_ready;
    assign upper_step = upper_valid && upper_left != 2'd0;

    // The loading cycle already performs the first eight steps. The input
    // select uses the step state, not the late load decision, to keep the
    // ready chain out of the conversion path.
    lane_emit_dabble #(
        .DIGITS (10)
    ) u_upper_dabble (
        .bcd_in  (upper_step ? upper_bcd : 40'd0),
        .bits    (upper_step ? (upper_bits[31:24] & {8{!upper_zero}}) : dg_value[63:56]),
        .bcd_out (upper_dabble)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            upper_valid <= 1'b0;
        end else if (upper_load) begin
            upper_valid <= 1'b1;
        end else if (upper_done && lower_free) begin
            upper_valid <= 1'b0;
        end
    end

    // Register groups are clock gated by their own load and step
    // conditions, so no bit needs a hold multiplexer.
    wire upper_value_clk;
    wire upper_digit_clk;

    clock_gate u_upper_value_gate (
        .clk         (core_clk),
        .enable      (upper_load),
        .test_enable (scan_en),
        .gated_clk   (upper_value_clk)
    );

    clock_gate u_upper_digit_gate (
        .clk         (core_clk),
        .enable      (upper_load || upper_step),
        .test_enable (scan_en),
        .gated_clk   (upper_digit_clk)
    );

    always @(posedge upper_value_clk) begin
        upper_low   <= dg_value[31:0];
        upper_zero  <= input_zero;
        upper_exp10 <= input_zero ? 11'd0 : dg_exp10[10:0];
        upper_side  <= {dg_tag, dg_end, input_null, input_error, input_fallback, dg_sign, input_kind};
    end

    // A zero is cleared after the first steps, which keeps the class decode
    // out of the conversion path.
    always @(posedge upper_digit_clk) begin
        upper_bcd <= (upper_step || !input_zero) ? upper_dabble : 40'd0;
        if (upper_step) begin
            upper_left <= upper_left - 2'd1;
            upper_bits <= {upper_bits[23:0], 8'd0};
        end else begin
            upper_left <= input_convert ? 2'd3 : 2'd0;
            upper_bits <= input_convert ? {dg_value[55:32], 8'd0} : dg_value[63:32];
        end
    end

    // ========================================================================
    // Lower half: bits 31 to 0 into twenty digits, eight bits a cycle
    // ========================================================================

    reg                  lower_valid;
    reg [1:0]            lower_left;
    reg [31:0]           lower_bits;
    reg [79:0]           lower_bcd;
    reg                  lower_zero;
    reg [10:0]           lower_exp10;
    reg [SIDE_WIDTH-1:0] lower_side;
    wire                 lower_done;
    wire                 lower_load;
    wire                 lower_step;
    wire [79:0]          lower_dabble;
    wire                 upper_convert;
    wire                 lower_convert;
    wire                 layout_free;

    assign upper_convert = upper_side[2:0] == KIND_INTEGER || upper_side[2:0] == KIND_DECIMAL;
    assign lower_convert = lower_side[2:0] == KIND_INTEGER || lower_side[2:0] == KIND_DECIMAL;
    assign lower_done    = lower_valid && lower_left == 2'd0;
    assign lower_free    = !lower_valid || (lower_done && layout_free);
    assign lower_load    = upper_done && lower_free;
    assign lower_step    = lower_valid && lower_left != 2'd0;

    lane_emit_dabble #(
        .DIGITS (20)
    ) u_lower_dabble (
        .bcd_in  (lower_step ? lower_bcd : {40'd0, upper_bcd}),
        .bits    (lower_step ? (lower_bits[31:24] & {8{!lower_zero}}) : (upper_low[31:24] & {8{!upper_zero}})),
        .bcd_out (lower_dabble)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            lower_valid <= 1'b0;
        end else if (lower_load) begin
            lower_valid <= 1'b1;
        end else if (lower_done && layout_free) begin
            lower_valid <= 1'b0;
        end
    end

    wire lower_value_clk;
    wire lower_digit_clk;

    clock_gate u_lower_value_gate (
        .clk         (core_clk),
        .enable      (lower_load),
        .test_enable (scan_en),
        .gated_clk   (lower_value_clk)
    );

    clock_gate u_lower_digit_gate (
        .clk         (core_clk),
        .enable      (lower_load || lower_step),
        .test_enable (scan_en),
        .gated_clk   (lower_digit_clk)
    );

    always @(posedge lower_value_clk) begin
        lower_zero  <= upper_zero;
        lower_exp10 <= upper_exp10;
        lower_side  <= upper_side;
    end

    // A raw result rides in the digit register, value byte k at bits [8k+23:8k+16].
    always @(posedge lower_digit_clk) begin
        if (lower_step) begin
            lower_left <= lower_left - 2'd1;
            lower_bits <= {lower_bits[23:0], 8'd0};
            lower_bcd  <= lower_dabble;
        end else begin
            lower_left <= upper_convert ? 2'd3 : 2'd0;
            lower_bits <= {upper_low[23:0], 8'd0};
            lower_bcd  <= upper_convert ? lower_dabble : {upper_bits, upper_low, 16'd0};
        end
    end

    // ========================================================================
    // Normalization: first significant digit to the top
    // ========================================================================

    integer     k;
    reg  [4:0]  leading_zeros;
    reg         found;
    wire [79:0] normalized;
    wire [4:0]  digit_count;
    wire [10:0] first_exponent;
    wire [9:0]  first_exponent_negated;
    wire        first_exponent_negative;

    always @(*) begin
        leading_zeros = 5'd19;
        found         = 1'b0;
        for (k = 0; k < 19; k = k + 1) begin
            if (!found && lower_bcd[79-4*k -: 4] != 4'd0) begin
                leading_zeros = k[4:0];
                found         = 1'b1;
            end
        end
        if (!lower_convert) begin
            leading_zeros = 5'd0;
        end
    end

    assign normalized              = lower_bcd << {leading_zeros, 2'b00};
    assign digit_count             = 5'd20 - leading_zeros;
    assign first_exponent          = lower_exp10 + 11'd19 - {6'd0, leading_zeros};
    assign first_exponent_negated  = {5'd0, leading_zeros} - 10'd19 - lower_exp10[9:0];
    assign first_exponent_negative = first_exponent[10];

    // ========================================================================
    // Layout: one preparation cycle, then one beat a cycle
    // ========================================================================

    reg                  layout_valid;
    reg                  layout_prepare;
    reg                  layout_first;
    reg [87:0]           layout_window;
    reg [4:0]            layout_digits;
    reg [9:0]            layout_magnitude;
    reg                  layout_exponent_negative;
    reg [SIDE_WIDTH-1:0] layout_side;
    reg [4:0]            layout_length;
    reg [5:0]            layout_remaining;
    reg [11:0]           exponent_bcd;
    reg [1:0]            exponent_count;
    reg                  exponent_negative;
    wire                 layout_load;
    wire                 beat_send;
    wire                 layout_sign;
    wire [2:0]           layout_kind;

    assign layout_sign = layout_side[3];
    assign layout_kind = layout_side[2:0];
    assign beat_valid  = layout_valid && !layout_prepare;
    assign beat_send   = beat_valid && beat_ready;
    assign layout_free = !layout_valid || (beat_send && beat_last);
    assign layout_load = lower_done && layout_free;

    // Exponent digits and string length
    // The digit count of the exponent comes from compares rather than from
    // its BCD form, so that the length does not wait for the conversion.
    reg [11:0] prepare_bcd;
    reg [1:0]  prepare_count;
    reg [4:0]  prepare_last;
    reg [4:0]  prepare_length;
    integer    s;
    integer    d;

    always @(*) begin
        prepare_bcd = 12'd0;
        for (s = 9; s >= 0; s = s - 1) begin
            for (d = 0; d < 3; d = d + 1) begin
                if (prepare_bcd[4*d +: 4] >= 4'd5) begin
                    prepare_bcd[4*d +: 4] = prepare_bcd[4*d +: 4] + 4'd3;
                end
            end
            prepare_bcd = {prepare_bcd[10:0], layout_magnitude[s]};
        end
        if (layout_magnitude >= 10'd100) begin
            prepare_count = 2'd3;
        end else if (layout_magnitude >= 10'd10) begin
            prepare_count = 2'd2;
        end else begin
            prepare_count = 2'd1;
        end
        case (layout_kind)
            KIND_RAW: begin
                prepare_last = 5'd7;
            end
            KIND_NAN: begin
                prepare_last = 5'd2;
            end
            KIND_INFINITY: begin
                prepare_last = 5'd7 + {4'd0, layout_sign};
            end
            KIND_INTEGER: begin
                prepare_last = layout_digits - 5'd1 + {4'd0, layout_sign};
            end
            KIND_DECIMAL: begin
                prepare_last = {4'd0, layout_sign} + 5'd1 + (layout_digits == 5'd1 ? 5'd0 : layout_digits)
                             + {4'd0, layout_exponent_negative} + {3'd0, prepare_count};
            end
            default: begin
                prepare_last = 5'd31;
            end
        endcase
        prepare_length = prepare_last + 5'd1;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            layout_valid   <= 1'b0;
            layout_prepare <= 1'b0;
        end else if (layout_load) begin
            layout_valid   <= 1'b1;
            layout_prepare <= 1'b1;
        end else if (layout_prepare) begin
            layout_prepare <= 1'b0;
        end else if (beat_send && beat_last) begin
            layout_valid   <= 1'b0;
        end
    end

    wire layout_value_clk;
    wire layout_window_clk;
    wire layout_prepare_clk;

    clock_gate u_layout_value_gate (
        .clk         (core_clk),
        .enable      (layout_load),
        .test_enable (scan_en),
        .gated_clk   (layout_value_clk)
    );

    clock_gate u_layout_window_gate (
        .clk         (core_clk),
        .enable      (layout_load || beat_send),
        .test_enable (scan_en),
        .gated_clk   (layout_window_clk)
    );

    clock_gate u_layout_prepare_gate (
        .clk         (core_clk),
        .enable      (layout_prepare),
        .test_enable (scan_en),
        .gated_clk   (layout_prepare_clk)
    );

    always @(posedge layout_value_clk) begin
        layout_digits            <= digit_count;
        layout_magnitude         <= first_exponent_negative ? first_exponent_negated : first_exponent[9:0];
        layout_exponent_negative <= first_exponent_negative;
        layout_side              <= lower_side;
    end

    always @(posedge layout_window_clk) begin
        layout_first  <= layout_load;
        layout_window <= layout_load ? {8'd0, normalized} : {layout_window[55:0], 32'd0};
    end

    always @(posedge layout_prepare_clk) begin
        exponent_bcd      <= prepare_bcd;
        exponent_count    <= prepare_count;
        exponent_negative <= layout_exponent_negative;
        layout_length     <= prepare_length;
    end

    always @(posedge core_clk) begin
        if (layout_prepare) begin
            layout_remaining <= {prepare_last == 5'd31, prepare_last};
        end else if (beat_send) begin
            layout_remaining <= layout_remaining - 6'd8;
        end
    end

    // ========================================================================
    // Beat bytes
    // ========================================================================

    localparam [127:0] TEXT_INFINITY       = {"Infinity", 64'd0};
    localparam [127:0] TEXT_MINUS_INFINITY = {"-Infinity", 56'd0};

    integer    i;
    reg [5:0]  from_end;
    reg [4:0]  position;
    reg [3:0]  digit;
    reg [7:0]  character;
    reg [4:0]  window_index;
    reg [2:0]  offset;
    reg [127:0] infinity_text;

    always @(*) begin
        infinity_text = layout_sign ? TEXT_MINUS_INFINITY : TEXT_INFINITY;
        beat_data     = 64'd0;
        for (i = 0; i < 8; i = i + 1) begin
            from_end = layout_remaining - i[5:0];
            position = {(layout_first ? 2'd0 : 2'd1), 3'd0} + i[4:0];
            offset   = {2'd0, layout_sign};
            if (layout_kind == KIND_DECIMAL && !(layout_first && i == {31'd0, layout_sign})) begin
                offset = offset + 3'd1;
            end
            window_index = i[4:0] + 5'd2 - {2'd0, offset};
            digit        = layout_window[87 - 4*window_index -: 4];
            character    = {4'h3, digit};
            case (layout_kind)
                KIND_RAW: begin
                    character = layout_window[16 + 8*i +: 8];
                end
                KIND_NAN: begin
                    character = (i == 1) ? "a" : "N";
                end
                KIND_INFINITY: begin
                    character = infinity_text[127 - 8*position -: 8];
                end
                KIND_INTEGER: begin
                    if (layout_first && i < {31'd0, layout_sign}) begin
                        character = "-";
                    end
                end
                KIND_DECIMAL: begin
                    if (from_end < {4'd0, exponent_count}) begin
                        character = {4'h3, exponent_bcd[4*from_end[1:0] +: 4]};
                    end else if (exponent_negative && from_end == {4'd0, exponent_count}) begin
                        character = "-";
                    end else if (from_end == {4'd0, exponent_count} + {5'd0, exponent_negative}) begin
                        character = "E";
                    end else if (layout_first && i < {31'd0, layout_sign}) begin
                        character = "-";
                    end else if (layout_first && i == {31'd0, layout_sign} + 1 && layout_digits != 5'd1) begin
                        character = ".";
                    end
                end
                default: begin
                    character = 8'd0;
                end
            endcase
            if (from_end[5]) begin
                character = 8'd0;
            end
            beat_data[8*i +: 8] = character;
        end
    end

    assign beat_first    = layout_first;
    assign beat_last     = layout_remaining[5] || layout_remaining < 6'd8;
    assign beat_count    = layout_length;
    assign beat_tag      = layout_side[15:8];
    assign beat_end      = layout_side[7];
    assign beat_null     = layout_side[6];
    assign beat_error    = layout_side[5];
    assign beat_fallback = layout_side[4];

endmodule
