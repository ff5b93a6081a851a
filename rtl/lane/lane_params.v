// ============================================================================
// lane_params.v : operand intake, bypass and conversion parameters
// ============================================================================

module lane_params (
    input  wire               core_clk,
    input  wire               core_rst_n,

    // Operand record
    input  wire               op_valid,
    output wire               op_ready,
    input  wire [2:0]         op_type,
    input  wire [7:0]         op_tag,
    input  wire               op_end,
    input  wire               op_null,
    input  wire               op_error,
    input  wire [1:0]         op_class,
    input  wire               op_sign,
    input  wire [63:0]        op_mant,
    input  wire signed [17:0] op_exp,
    input  wire               op_sticky,
    input  wire               op_lower_half,

    // Results that skip the arithmetic
    output reg                bypass_valid,
    input  wire               bypass_ready,
    output reg  [12:0]        bypass_side,
    output reg                bypass_null,
    output reg                bypass_error,
    output reg  [1:0]         bypass_class,
    output reg  [63:0]        bypass_value,

    // Conversion ready to start
    output reg                job_valid,
    input  wire               job_start,
    input  wire               job_leave,
    output reg  [1:0]         job_kind,
    output reg  [9:0]         job_index,
    output reg  [63:0]        job_operand,
    output reg  [12:0]        job_side,
    output reg                job_negative,
    output reg                job_positive,
    output reg  [2:0]         job_window,
    output reg  [11:0]        job_exponent,
    output reg                job_accept,
    output reg                job_check,
    output reg  [1:0]         job_check_select,
    output reg  [7:0]         job_check_base,
    output reg                job_vr_zeros,
    output reg                job_vm_zeros,
    output reg                job_vp_decrement,
    output reg                job_upper_entry_enable,
    output reg  [2:0]         job_upper_entry_shift,
    output reg                job_lower_entry_enable,
    output reg                job_lower_entry_shift,
    output reg                job_upper_operand_enable,
    output reg                job_upper_operand_increment,
    output reg  [2:0]         job_upper_operand_shift,
    output reg                job_lower_operand_enable
);

    localparam [1:0] KIND_PRINT   = 2'd0;
    localparam [1:0] KIND_PARSE   = 2'd1;
    localparam [1:0] KIND_RESCALE = 2'd2;

    // ========================================================================
    // Intake register
    // ========================================================================

    reg               in_valid;
    reg  [2:0]        in_type;
    reg  [7:0]        in_tag;
    reg               in_end;
    reg               in_null;
    reg               in_error;
    reg  [1:0]        in_class;
    reg               in_sign;
    reg  [63:0]       in_mant;
    reg               in_exp_negative;
    reg  [10:0]       in_exp_magnitude;
    reg               in_exp_large;
    reg               in_sticky;
    reg               in_lower_half;

    wire              in_advance;
    wire              p1_advance;

    // Print exponents are taken as Ryu's e2, two below the value's
    wire              op_print    = op_type == 3'd0 || op_type == 3'd1;
    wire signed [17:0] exponent   = op_print ? op_exp - 18'sd2 : op_exp;
    wire [17:0]       magnitude   = exponent[17] ? -exponent : exponent;

    assign op_ready = core_rst_n && (!in_valid || in_advance);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            in_valid <= 1'b0;
        end else if (op_ready) begin
            in_valid <= op_valid;
        end
    end

    always @(posedge core_clk) begin
        if (op_ready && op_valid) begin
            in_type          <= op_type;
            in_tag           <= op_tag;
            in_end           <= op_end;
            in_null          <= op_null;
            in_error         <= op_error;
            in_class         <= op_class;
            in_sign          <= op_sign;
            in_mant          <= op_mant;
            in_exp_negative  <= exponent[17];
            in_exp_magnitude <= magnitude[10:0];
            in_exp_large     <= magnitude[17:11] != 7'd0;
            in_sticky        <= op_sticky;
            in_lower_half    <= op_lower_half;
        end
    end

    // ========================================================================
    // Bypass decision
    // ========================================================================

    wire in_print    = in_type == 3'd0 || in_type == 3'd1;
    wire in_integer  = in_type == 3'd2;
    wire in_parse    = in_type == 3'd3;
    wire in_rescale  = in_type == 3'd4;
    wire in_reserved = in_type[2] && in_type[1:0] != 2'd0;
    wire in_special  = (in_print || in_parse) && in_class != 2'd0;

    // Parse exponents beyond 308 and below -342
    wire parse_infinite = in_parse && !in_exp_negative && (in_exp_large || in_exp_magnitude > 11'd308);
    wire parse_zero     = in_parse && in_exp_negative && (in_exp_large || in_exp_magnitude > 11'd342);
    wire scale_range    = in_rescale && (in_exp_large || in_exp_magnitude > 11'd18);

    wire in_bypass = in_null || in_error || in_reserved || in_integer || in_special
                     || parse_infinite || parse_zero || scale_range;

    wire parse_nan   = in_class == 2'd3;
    wire parse_inf   = in_class == 2'd2 || (in_class == 2'd0 && parse_infinite);
    wire [63:0] parse_value = {in_sign, {11{parse_inf || parse_nan}}, parse_nan, 51'd0};

    // The intake waits for both of its successors, so that the ready of the
    // operand record does not depend on the bypass decision.
    assign in_advance = in_valid && (!bypass_valid || bypass_ready) && p1_advance;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            bypass_valid <= 1'b0;
        end else if (!bypass_valid || bypass_ready) begin
            bypass_valid <= in_advance && in_bypass;
        end
    end

    always @(posedge core_clk) begin
        if (in_advance && in_bypass) begin
            bypass_side  <= {in_type, in_tag, in_end, in_sign};
            bypass_null  <= in_null;
            bypass_error <= !in_null && (in_error || in_reserved || scale_range);
            bypass_class <= in_class;
            bypass_value <= in_parse ? parse_value : (in_integer ? in_mant : 64'd0);
        end
    end

    // ========================================================================
    // Stage 1: decimal exponent of print, normalized parse digits
    // ========================================================================

    reg        p1_valid;
    reg  [1:0] p1_kind;
    reg  [12:0] p1_side;
    reg        p1_negative;
    reg        p1_positive;
    reg  [10:0] p1_magnitude;
    reg  [9:0] p1_decimal;
    reg  [63:0] p1_operand;
    reg        p1_accept;
    reg        p1_shift_lower;
    reg        p1_sticky;
    reg  [5:3] p1_zeros;
    wire       p2_advance;

    // q = floor(e2 log10 2) - (e2 > 3) and q = floor(-e2 log10 5) - (-e2 > 1),
    // each as one sum of shifted terms with the decrement as -2^18. The
    // factors 78913 / 2^18 and 183231 / 2^18 give the exact floor for every
    // exponent of binary64.
    wire [27:0] log2_magnitude = {17'd0, in_exp_magnitude};
    wire [27:0] log2_decrement = in_exp_magnitude > 11'd3 ? 28'hFFC0000 : 28'd0;
    wire [27:0] log5_decrement = in_exp_magnitude > 11'd1 ? 28'hFFC0000 : 28'd0;
    wire [27:0] log2_product   = (log2_magnitude << 16) + (log2_magnitude << 13) + (log2_magnitude << 12)
                               + (log2_magnitude << 10) + (log2_magnitude << 6) + log2_magnitude
                               + log2_decrement;
    wire [27:0] log5_product   = (log2_magnitude << 18) - (log2_magnitude << 16) - (log2_magnitude << 14)
                               + (log2_magnitude << 12) - (log2_magnitude << 10) - (log2_magnitude << 6)
                               - log2_magnitude + log5_decrement;
    wire [9:0]  decimal_positive = log2_product[27:18];
    wire [9:0]  decimal_negative = log5_product[27:18];

    // Parse digits normalized in two stages, three shift steps each
    wire        shift32     = in_mant[63:32] == 32'd0;
    wire [63:0] after32     = shift32 ? {in_mant[31:0], 32'd0} : in_mant;
    wire        shift16     = after32[63:48] == 16'd0;
    wire [63:0] after16     = shift16 ? {after32[47:0], 16'd0} : after32;
    wire        shift8      = after16[63:56] == 8'd0;
    wire [63:0] after8      = shift8 ? {after16[55:0], 8'd0} : after16;

    wire [63:0] rescale_magnitude = in_mant[63] ? -in_mant : in_mant;

    assign p1_advance = !p1_valid || p2_advance;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            p1_valid <= 1'b0;
        end else if (p1_advance) begin
            p1_valid <= in_advance && !in_bypass;
        end
    end

    always @(posedge core_clk) begin
        if (p1_advance) begin
            p1_kind        <= in_print ? KIND_PRINT : (in_parse ? KIND_PARSE : KIND_RESCALE);
            p1_side        <= {in_type, in_tag, in_end, in_sign};
            p1_negative    <= in_mant[63];
            p1_positive    <= !in_exp_negative;
            p1_magnitude   <= in_exp_magnitude;
            p1_decimal     <= !in_print ? in_exp_magnitude[9:0]
                              : (in_exp_negative ? decimal_negative : decimal_positive);
            p1_operand     <= in_print ? {in_mant[61:0], 2'b00}
                              : (in_parse ? after8 : rescale_magnitude);
            p1_accept      <= !in_mant[0];
            p1_shift_lower <= !in_lower_half;
            p1_sticky      <= in_sticky;
            p1_zeros       <= {shift32, shift16, shift8};
        end
    end

    // ========================================================================
    // Stage 2: table power, trailing zero bits of the mantissa
    // ========================================================================

    reg        p2_valid;
    reg  [1:0] p2_kind;
    reg  [12:0] p2_side;
    reg        p2_negative;
    reg        p2_positive;
    reg  [10:0] p2_magnitude;
    reg  [9:0] p2_decimal;
    reg  [9:0] p2_power;
    reg  [63:0] p2_operand;
    reg        p2_accept;
    reg        p2_shift_lower;
    reg        p2_sticky;
    reg  [5:0] p2_zeros;
    reg        p2_two_power;
    wire       p3_advance;

    // Second half of the parse normalization
    wire        shift4  = p1_operand[63:60] == 4'd0;
    wire [63:0] after4  = shift4 ? {p1_operand[59:0], 4'd0} : p1_operand;
    wire        shift2  = after4[63:62] == 2'd0;
    wire [63:0] after2  = shift2 ? {after4[61:0], 2'd0} : after4;
    wire        shift1  = !after2[63];
    wire [63:0] after1  = shift1 ? {after2[62:0], 1'b0} : after2;

    // mv has at least q trailing zero bits
    wire [63:0] low_mask = ~({64{1'b1}} << p1_decimal[5:0]);
    wire        two_power = (p1_operand & low_mask) == 64'd0;

    assign p2_advance = !p2_valid || p3_advance;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            p2_valid <= 1'b0;
        end else if (p2_advance) begin
            p2_valid <= p1_valid;
        end
    end

    always @(posedge core_clk) begin
        if (p2_advance) begin
            p2_kind        <= p1_kind;
            p2_side        <= p1_side;
            p2_negative    <= p1_negative;
            p2_positive    <= p1_positive;
            p2_magnitude   <= p1_magnitude;
            p2_decimal     <= p1_decimal;
            p2_power       <= (p1_kind == KIND_PRINT && !p1_positive)
                              ? p1_magnitude[9:0] - p1_decimal : p1_decimal;
            p2_operand     <= p1_kind == KIND_PARSE ? after1 : p1_operand;
            p2_accept      <= p1_accept;
            p2_shift_lower <= p1_shift_lower;
            p2_sticky      <= p1_sticky;
            p2_zeros       <= {p1_zeros, shift4, shift2, shift1};
            p2_two_power   <= two_power && p1_decimal < 10'd63;
        end
    end

    // ========================================================================
    // Stage 3: bit length of the power of five
    // ========================================================================

    reg        p3_valid;
    reg  [1:0] p3_kind;
    reg  [12:0] p3_side;
    reg        p3_negative;
    reg        p3_positive;
    reg  [10:0] p3_magnitude;
    reg  [9:0] p3_decimal;
    reg  [9:0] p3_power;
    reg  [9:0] p3_power_bits;
    reg  [63:0] p3_operand;
    reg        p3_accept;
    reg        p3_shift_lower;
    reg        p3_sticky;
    reg  [5:0] p3_zeros;
    reg        p3_two_power;
    wire       p4_advance;

    // pow5bits(i) = floor(i log2 5) + 1 with the factor 76085 / 2^15, exact
    // for i up to 342, and the increment as 2^15
    wire [24:0] bits_power   = {15'd0, p2_power};
    wire [24:0] bits_product = (bits_power << 16) + (bits_power << 13) + (bits_power << 11)
                             + (bits_power << 8) + (bits_power << 6) - (bits_power << 4)
                             + (bits_power << 2) + bits_power + 25'h8000;

    // mv = 4 m2 is a multiple of 5 exactly when m2 is. The digit unit
    // registers half of its work with this stage and gives the digit in
    // stage 4.
    wire [3:0] mantissa_digit;

    lane_mod10 u_mantissa_mod10 (
        .core_clk  (core_clk),
        .enable    (p3_advance),
        .value     (p2_operand),
        .remainder (mantissa_digit)
    );

    assign p3_advance = !p3_valid || p4_advance;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            p3_valid <= 1'b0;
        end else if (p3_advance) begin
            p3_valid <= p2_valid;
        end
    end

    always @(posedge core_clk) begin
        if (p3_advance) begin
            p3_kind        <= p2_kind;
            p3_side        <= p2_side;
            p3_negative    <= p2_negative;
            p3_positive    <= p2_positive;
            p3_magnitude   <= p2_magnitude;
            p3_decimal     <= p2_decimal;
            p3_power       <= p2_power;
            p3_power_bits  <= bits_product[24:15];
            p3_operand     <= p2_operand;
            p3_accept      <= p2_accept;
            p3_shift_lower <= p2_shift_lower;
            p3_sticky      <= p2_sticky;
            p3_zeros       <= p2_zeros;
            p3_two_power   <= p2_two_power;
        end
    end

    // ========================================================================
    // Stage 4: table index, window and checks
    // ========================================================================

    wire print_kind   = p3_kind == KIND_PRINT;
    wire parse_kind   = p3_kind == KIND_PARSE;
    wire rescale_kind = p3_kind == KIND_RESCALE;

    // Table index
    wire [9:0] print_index   = p3_positive ? 10'd326 + p3_decimal : p3_power;
    wire [9:0] parse_index   = p3_positive ? p3_decimal : 10'd326 + p3_decimal;
    wire [9:0] rescale_index = p3_positive ? 10'd669 + p3_decimal : 10'd687 + p3_decimal;

    // Window j - 118, with j = q + 124 + pow5bits(q) - e2 or q - pow5bits(i) + 125
    wire [2:0] window_positive = p3_decimal[2:0] + p3_power_bits[2:0] - p3_magnitude[2:0] + 3'd6;
    wire [2:0] window_negative = p3_decimal[2:0] - p3_power_bits[2:0] + 3'd7;

    // Decimal exponent e10 = q or q + e2
    wire [11:0] print_exponent = p3_positive ? {2'b00, p3_decimal}
                                 : {2'b00, p3_decimal} - {1'b0, p3_magnitude};

    // Binary exponent of bit 187 of the parse bounds
    wire [11:0] parse_exponent = p3_positive
        ? {2'b00, p3_decimal} + {2'b00, p3_power_bits} + 12'd62 - {6'd0, p3_zeros}
        : 12'd63 - {2'b00, p3_decimal} - {2'b00, p3_power_bits} - {6'd0, p3_zeros};

    // Divisibility by 5^q, for q of 21 or less: the product's bits from k - 49
    // to k - 1 are zero, with k = 124 + pow5bits(q)
    wire small_decimal = p3_decimal <= 10'd21;
    wire mantissa_five = mantissa_digit == 4'd0 || mantissa_digit == 4'd5;
    wire below_two     = p3_decimal <= 10'd1;

    reg  p4_valid;
    reg  p4_started;

    assign p4_advance = !p4_valid || job_leave;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            p4_valid   <= 1'b0;
            p4_started <= 1'b0;
        end else begin
            if (p4_advance) begin
                p4_valid <= p3_valid;
            end
            if (p4_advance) begin
                p4_started <= 1'b0;
            end else if (job_start) begin
                p4_started <= 1'b1;
            end
        end
    end

    always @(*) begin
        job_valid = p4_valid && !p4_started;
    end

    always @(posedge core_clk) begin
        if (p4_advance) begin
            job_kind                    <= p3_kind;
            job_index                   <= print_kind ? print_index : (parse_kind ? parse_index : rescale_index);
            job_operand                 <= p3_operand;
            job_side                    <= p3_side;
            job_negative                <= p3_negative;
            job_positive                <= p3_positive;
            job_window                  <= p3_positive ? window_positive : window_negative;
            job_exponent                <= print_kind ? print_exponent : parse_exponent;
            job_accept                  <= p3_accept;
            job_check                   <= p3_positive && small_decimal;
            job_check_select            <= mantissa_five ? 2'd0 : (p3_accept ? 2'd2 : 2'd1);
            job_check_base              <= p3_power_bits[7:0] + 8'd75;
            job_vr_zeros                <= !p3_positive && (below_two || p3_two_power);
            job_vm_zeros                <= !p3_positive && below_two && p3_accept && p3_shift_lower;
            job_vp_decrement            <= !p3_positive && below_two && !p3_accept;
            job_upper_entry_enable      <= print_kind || (parse_kind && p3_sticky);
            job_upper_entry_shift       <= print_kind ? 3'd1 : p3_zeros[2:0];
            job_lower_entry_enable      <= print_kind || (rescale_kind && !p3_positive);
            job_lower_entry_shift       <= print_kind && p3_shift_lower;
            job_upper_operand_enable    <= parse_kind && p3_positive && p3_decimal > 10'd53;
            job_upper_operand_increment <= p3_sticky;
            job_upper_operand_shift     <= p3_zeros[2:0];
            job_lower_operand_enable    <= parse_kind && !p3_positive;
        end
    end

endmodule
