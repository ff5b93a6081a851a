// ============================================================================
// lane_core.v : lane arithmetic, table to shortest digits and results
// ============================================================================

module lane_core #(
    parameter SLICE_WIDTH = 32
) (
    input  wire               core_clk,
    input  wire               core_rst_n,
    input  wire               scan_en,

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

    // Table entry write
    input  wire               tw_valid,
    input  wire [9:0]         tw_index,
    input  wire [127:0]       tw_data,

    // Digit record
    output reg                dg_valid,
    input  wire               dg_ready,
    output reg  [2:0]         dg_type,
    output reg  [7:0]         dg_tag,
    output reg                dg_end,
    output reg                dg_null,
    output reg                dg_error,
    output reg                dg_fallback,
    output reg  [1:0]         dg_class,
    output reg                dg_sign,
    output reg  [63:0]        dg_value,
    output reg signed [15:0]  dg_exp10
);

    localparam W      = SLICE_WIDTH;
    localparam PASSES = (128 + W - 1) / W;
    localparam NARROW = (96 + W - 1) / W;
    localparam STORE  = 2 * W + 64;
    localparam INFO   = 48;

    // Narrow passes need a low slice of 32 bits and must save a pass
    localparam NARROW_USED = W >= 32 && NARROW < PASSES;

    localparam [1:0] KIND_PRINT   = 2'd0;
    localparam [1:0] KIND_PARSE   = 2'd1;
    localparam [1:0] KIND_RESCALE = 2'd2;

    // ========================================================================
    // Parameters and bypass
    // ========================================================================

    wire         bypass_valid;
    wire         bypass_ready;
    wire [12:0]  bypass_side;
    wire         bypass_null;
    wire         bypass_error;
    wire [1:0]   bypass_class;
    wire [63:0]  bypass_value;

    wire         job_valid;
    wire         job_start;
    wire         job_leave;
    wire [1:0]   job_kind;
    wire [9:0]   job_index;
    wire [63:0]  job_operand;
    wire [12:0]  job_side;
    wire         job_negative;
    wire         job_positive;
    wire [2:0]   job_window;
    wire [11:0]  job_exponent;
    wire         job_accept;
    wire         job_check;
    wire [1:0]   job_check_select;
    wire [7:0]   job_check_base;
    wire         job_vr_zeros;
    wire         job_vm_zeros;
    wire         job_vp_decrement;
    wire         job_upper_entry_enable;
    wire [2:0]   job_upper_entry_shift;
    wire         job_lower_entry_enable;
    wire         job_lower_entry_shift;
    wire         job_upper_operand_enable;
    wire         job_upper_operand_increment;
    wire [2:0]   job_upper_operand_shift;
    wire         job_lower_operand_enable;

    lane_params u_params (
        .core_clk                    (core_clk),
        .core_rst_n                  (core_rst_n),
        .op_valid                    (op_valid),
        .op_ready                    (op_ready),
        .op_type                     (op_type),
        .op_tag                      (op_tag),
        .op_end                      (op_end),
        .op_null                     (op_null),
        .op_error                    (op_error),
        .op_class                    (op_class),
        .op_sign                     (op_sign),
        .op_mant                     (op_mant),
        .op_exp                      (op_exp),
        .op_sticky                   (op_sticky),
        .op_lower_half               (op_lower_half),
        .bypass_valid                (bypass_valid),
        .bypass_ready                (bypass_ready),
        .bypass_side                 (bypass_side),
        .bypass_null                 (bypass_null),
        .bypass_error                (bypass_error),
        .bypass_class                (bypass_class),
        .bypass_value                (bypass_value),
        .job_valid                   (job_valid),
        .job_start                   (job_start),
        .job_leave                   (job_leave),
        .job_kind                    (job_kind),
        .job_index                   (job_index),
        .job_operand                 (job_operand),
        .job_side                    (job_side),
        .job_negative                (job_negative),
        .job_positive                (job_positive),
        .job_window                  (job_window),
        .job_exponent                (job_exponent),
        .job_accept                  (job_accept),
        .job_check                   (job_check),
        .job_check_select            (job_check_select),
        .job_check_base              (job_check_base),
        .job_vr_zeros                (job_vr_zeros),
        .job_vm_zeros                (job_vm_zeros),
        .job_vp_decrement            (job_vp_decrement),
        .job_upper_entry_enable      (job_upper_entry_enable),
        .job_upper_entry_shift       (job_upper_entry_shift),
        .job_lower_entry_enable      (job_lower_entry_enable),
        .job_lower_entry_shift       (job_lower_entry_shift),
        .job_upper_operand_enable    (job_upper_operand_enable),
        .job_upper_operand_increment (job_upper_operand_increment),
        .job_upper_operand_shift     (job_upper_operand_shift),
        .job_lower_operand_enable    (job_lower_operand_enable)
    );

    // ========================================================================
    // Start of a conversion and its schedule
    // ========================================================================

    // schedule[n] is high in cycle n + 1 after the table read of a wide
    // conversion, and narrow_schedule[n] after that of a narrow one, with
    // PASSES or NARROW passes:
    //   0               entry captured, operand to the array
    //   0 to PASSES-1   slice decoded
    //   1 to PASSES     array passes
    //   2 to PASSES+1   accumulation
    //   3 to PASSES+2   bound steps
    //   PASSES+3        finish
    reg  [PASSES+3:0] schedule;
    reg  [NARROW+3:0] narrow_schedule;
    reg  [2:0]        read_wait;
    reg               slow_busy;
    wire              removal_space;
    wire              slow_taken;
    wire              read_grant;

    wire print_job    = job_kind == KIND_PRINT;
    wire narrow_job   = NARROW_USED && print_job && job_side[12:10] == 3'd1;
    wire read_request = job_valid && read_wait == 3'd0 && (print_job ? removal_space : !slow_busy);

    assign job_start = read_grant;
    assign job_leave = schedule[0] || narrow_schedule[0];

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            schedule        <= {(PASSES + 4){1'b0}};
            narrow_schedule <= {(NARROW + 4){1'b0}};
            read_wait       <= 3'd0;
            slow_busy       <= 1'b0;
        end else begin
            schedule        <= {schedule[PASSES+2:0], job_start && !narrow_job};
            narrow_schedule <= {narrow_schedule[NARROW+2:0], job_start && narrow_job};
            if (job_start) begin
                read_wait <= narrow_job ? NARROW[2:0] - 3'd1 : PASSES[2:0] - 3'd1;
            end else if (read_wait != 3'd0) begin
                read_wait <= read_wait - 3'd1;
            end
            if (job_start && !print_job) begin
                slow_busy <= 1'b1;
            end else if (slow_taken) begin
                slow_busy <= 1'b0;
            end
        end
    end

    // Events of either kind of conversion
    wire [3:0] early       = schedule[3:0] | narrow_schedule[3:0];
    wire       array_last  = schedule[PASSES] || narrow_schedule[NARROW];
    wire       accumulate  = schedule[PASSES+1:2] != {PASSES{1'b0}} || narrow_schedule[NARROW+1:2] != {NARROW{1'b0}};
    wire       step        = schedule[PASSES+2:3] != {PASSES{1'b0}} || narrow_schedule[NARROW+2:3] != {NARROW{1'b0}};
    wire       step_last   = schedule[PASSES+2] || narrow_schedule[NARROW+2];
    wire       step_drop   = schedule[PASSES+2:5] != {(PASSES - 2){1'b0}}
                             || (narrow_schedule[NARROW+2:3] >> 2) != {NARROW{1'b0}};
    wire       finish      = schedule[PASSES+3] || narrow_schedule[NARROW+3];

    // ========================================================================
    // Table
    // ========================================================================

    wire [127:0] read_word;
    wire [127:0] entry;

    lane_table u_table (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .read_request (read_request),
        .read_index   (job_index),
        .read_grant   (read_grant),
        .write_valid  (tw_valid),
        .write_index  (tw_index),
        .write_data   (tw_data),
        .read_word    (read_word),
        .entry        (entry)
    );

    // ========================================================================
    // Array stage context
    // ========================================================================

    // The upper parse bound for q > 53 adds (w + s) << lz, taken as w << lz
    // in the operand term and s << lz in the first carry.
    wire [INFO-1:0] job_info = {narrow_job, job_kind, job_side, job_negative, job_positive, job_window,
                                job_exponent, job_accept, job_check, job_check_select,
                                job_check_base, job_vr_zeros, job_vm_zeros, job_vp_decrement};

    reg  [63:0]      array_operand;
    reg              array_upper_entry_enable;
    reg  [2:0]       array_upper_entry_shift;
    reg              array_lower_entry_enable;
    reg              array_lower_entry_shift;
    reg              array_upper_operand_enable;
    reg  [4:0]       array_upper_carry;
    reg              array_lower_operand_enable;
    reg  [INFO-1:0]  array_info;
    reg  [INFO-1:0]  step_info;
    reg  [INFO-1:0]  finish_info;

    always @(posedge core_clk) begin
        if (early[0]) begin
            array_operand                 <= narrow_job ? {job_operand[31:0], job_operand[31:0]} : job_operand;
            array_upper_entry_enable      <= job_upper_entry_enable;
            array_upper_entry_shift       <= job_upper_entry_shift;
            array_lower_entry_enable      <= job_lower_entry_enable;
            array_lower_entry_shift       <= job_lower_entry_shift;
            array_upper_operand_enable    <= job_upper_operand_enable;
            array_upper_carry             <= {4'd0, job_upper_operand_enable && job_upper_operand_increment}
                                             << job_upper_operand_shift;
            array_lower_operand_enable    <= job_lower_operand_enable;
            array_info                    <= job_info;
        end
        if (early[2]) begin
            step_info <= array_info;
        end
        if (step_last) begin
            finish_info <= step_info;
        end
    end

    // ========================================================================
    // Multiplier, accumulator and bounds
    // ========================================================================

    // Slice p is decoded in cycle p + 1 after the read, slice 0 straight
    // from the SRAM and the others from the entry register. A narrow pass 0
    // takes entry bits 0 to 31 on the low operand half and the W bits above
    // them on the high half, and each later pass one slice on the high half.
    wire [PASSES-1:0]   array_pass     = schedule[PASSES:1];
    wire [NARROW-1:0]   narrow_pass    = narrow_schedule[NARROW:1];
    wire [PASSES-1:0]   decode_pass    = schedule[PASSES-1:0];
    wire [NARROW-1:0]   narrow_decode  = narrow_schedule[NARROW-1:0];
    wire [PASSES*W-1:0] entry_extended = {{(PASSES * W - 128){1'b0}}, entry};
    wire [NARROW*W+31:0] entry_high    = {{(NARROW * W - 96){1'b0}}, entry};
    wire [W+31:0]       read_high      = read_word[W+31:0];
    wire [W-1:0]        read_low       = read_high[W-1:0] & ~({W{1'b1}} << 32);
    reg  [W-1:0]        slice;
    reg  [W-1:0]        low_slice;
    reg  [W-1:0]        high_slice;
    reg  [PASSES-1:0]   bound_pass;
    integer             pass;

    always @(*) begin
        slice = read_word[W-1:0] & {W{decode_pass[0]}};
        for (pass = 1; pass < PASSES; pass = pass + 1) begin
            slice = slice | (entry_extended[pass * W +: W] & {W{decode_pass[pass]}});
        end
        low_slice  = slice | (read_low & {W{narrow_decode[0]}});
        high_slice = slice | (read_high[W+31:32] & {W{narrow_decode[0]}});
        for (pass = 1; pass < NARROW; pass = pass + 1) begin
            high_slice = high_slice | (entry_high[pass * W + 32 +: W] & {W{narrow_decode[pass]}});
        end
        bound_pass = array_pass;
        for (pass = 0; pass < NARROW && pass < PASSES; pass = pass + 1) begin
            bound_pass[pass] = bound_pass[pass] | narrow_pass[pass];
        end
    end

    wire [W+63:0] product_sum;
    wire [W+63:0] product_carry;
    wire [W+63:0] accumulator;

    lane_multiplier #(.SLICE_WIDTH(W)) u_multiplier (
        .core_clk      (core_clk),
        .load          (decode_pass != {PASSES{1'b0}} || narrow_decode != {NARROW{1'b0}}),
        .load_narrow   (narrow_decode != {NARROW{1'b0}}),
        .low_slice     (low_slice),
        .high_slice    (high_slice),
        .enable        (bound_pass != {PASSES{1'b0}}),
        .operand       (array_operand),
        .product_sum   (product_sum),
        .product_carry (product_carry)
    );

    lane_accumulator #(.SLICE_WIDTH(W)) u_accumulator (
        .core_clk      (core_clk),
        .enable        (accumulate),
        .first_next    (early[1]),
        .product_sum   (product_sum),
        .product_carry (product_carry),
        .accumulator   (accumulator)
    );

    wire [STORE-1:0] product_store;
    wire [STORE-1:0] upper_store;
    wire [STORE-1:0] lower_store;
    wire             upper_sticky;
    wire             lower_sticky;

    lane_bounds #(.SLICE_WIDTH(W)) u_bounds (
        .core_clk                (core_clk),
        .array_pass              (bound_pass),
        .array_last              (array_last),
        .array_narrow            (narrow_schedule[NARROW]),
        .entry                   (entry),
        .upper_entry_enable      (array_upper_entry_enable),
        .upper_entry_shift       (array_upper_entry_shift),
        .lower_entry_enable      (array_lower_entry_enable),
        .lower_entry_shift       (array_lower_entry_shift),
        .load                    (early[2]),
        .operand                 (array_operand),
        .upper_operand_enable    (array_upper_operand_enable),
        .upper_carry_first       (array_upper_carry),
        .lower_operand_enable    (array_lower_operand_enable),
        .step                    (step),
        .step_first              (early[3]),
        .step_last               (step_last),
        .step_drop               (step_drop),
        .accumulator             (accumulator),
        .product_store           (product_store),
        .upper_store             (upper_store),
        .lower_store             (lower_store),
        .upper_sticky            (upper_sticky),
        .lower_sticky            (lower_sticky)
    );

    // ========================================================================
    // Finish
    // ========================================================================

    wire        finish_narrow       = finish_info[47];
    wire [1:0]  finish_kind         = finish_info[46:45];
    wire [12:0] finish_side         = finish_info[44:32];
    wire        finish_negative     = finish_info[31];
    wire        finish_positive     = finish_info[30];
    wire [2:0]  finish_window       = finish_info[29:27];
    wire [11:0] finish_exponent     = finish_info[26:15];
    wire        finish_accept       = finish_info[14];
    wire        finish_check        = finish_info[13];
    wire [1:0]  finish_check_select = finish_info[12:11];
    wire [7:0]  finish_check_base   = finish_info[10:3];
    wire        finish_vr_zeros     = finish_info[2];
    wire        finish_vm_zeros     = finish_info[1];
    wire        finish_vp_decrement = finish_info[0];

    wire [63:0] vr;
    wire [8:0]  above;
    wire [8:0]  below;
    wire        vr_zeros;
    wire        vm_zeros;

    lane_finish #(.SLICE_WIDTH(W)) u_finish (
        .product_store      (product_store),
        .upper_store        (upper_store),
        .lower_store        (lower_store),
        .narrow             (finish_narrow),
        .window             (finish_window),
        .check              (finish_check),
        .check_select       (finish_check_select),
        .check_base         (finish_check_base),
        .vr_zeros_given     (finish_vr_zeros),
        .vm_zeros_given     (finish_vm_zeros),
        .vp_decrement_given (finish_vp_decrement),
        .vr                 (vr),
        .above              (above),
        .below              (below),
        .vr_zeros           (vr_zeros),
        .vm_zeros           (vm_zeros)
    );

    // ========================================================================
    // Digit removal, parse rounding and rescale
    // ========================================================================

    wire         removal_valid;
    wire         removal_ready;
    wire [63:0]  removal_value;
    wire [15:0]  removal_exponent;
    wire [12:0]  removal_side;

    lane_removal u_removal (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .space           (removal_space),
        .reserve         (job_start && print_job),
        .push            (finish && finish_kind == KIND_PRINT),
        .push_vr         (vr),
        .push_above      (above),
        .push_below      (below),
        .push_vr_zeros   (vr_zeros),
        .push_vm_zeros   (vm_zeros),
        .push_accept     (finish_accept),
        .push_exponent   (finish_exponent),
        .push_side       (finish_side),
        .result_valid    (removal_valid),
        .result_ready    (removal_ready),
        .result_value    (removal_value),
        .result_exponent (removal_exponent),
        .result_side     (removal_side)
    );

    wire         parse_valid;
    wire         parse_ready;
    wire [63:0]  parse_value;
    wire         parse_fallback;
    wire [12:0]  parse_side;

    lane_parse_round #(.SLICE_WIDTH(W)) u_parse_round (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .start           (finish && finish_kind == KIND_PARSE),
        .upper_store     (upper_store),
        .upper_sticky    (upper_sticky),
        .lower_store     (lower_store),
        .lower_sticky    (lower_sticky),
        .lead_exponent   (finish_exponent),
        .side            (finish_side),
        .result_valid    (parse_valid),
        .result_ready    (parse_ready),
        .result_value    (parse_value),
        .result_fallback (parse_fallback),
        .result_side     (parse_side)
    );

    wire         rescale_valid;
    wire         rescale_ready;
    wire [63:0]  rescale_value;
    wire         rescale_error;
    wire [12:0]  rescale_side;

    lane_rescale #(.SLICE_WIDTH(W)) u_rescale (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .start         (finish && finish_kind == KIND_RESCALE),
        .product_store (product_store),
        .lower_store   (lower_store),
        .positive      (finish_positive),
        .negative      (finish_negative),
        .side          (finish_side),
        .result_valid  (rescale_valid),
        .result_ready  (rescale_ready),
        .result_value  (rescale_value),
        .result_error  (rescale_error),
        .result_side   (rescale_side)
    );

    // ========================================================================
    // Digit record
    // ========================================================================

    // Arithmetic results go first, so the bypass cannot hold them back. A
    // record is loaded only into an empty register, so that no ready signal
    // reaches back from the emitter into the lane pipeline in one cycle.
    wire load_digit = !dg_valid;

    assign removal_ready = load_digit;
    assign parse_ready   = load_digit && !removal_valid;
    assign rescale_ready = load_digit && !removal_valid && !parse_valid;
    assign bypass_ready  = load_digit && !removal_valid && !parse_valid && !rescale_valid;
    assign slow_taken    = (parse_valid && parse_ready) || (rescale_valid && rescale_ready);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            dg_valid <= 1'b0;
        end else if (load_digit) begin
            dg_valid <= removal_valid || parse_valid || rescale_valid || bypass_valid;
        end else if (dg_ready) begin
            dg_valid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (load_digit) begin
            if (removal_valid) begin
                {dg_type, dg_tag, dg_end, dg_sign} <= removal_side;
                dg_null     <= 1'b0;
                dg_error    <= 1'b0;
                dg_fallback <= 1'b0;
                dg_class    <= 2'd0;
                dg_value    <= removal_value;
                dg_exp10    <= removal_exponent;
            end else if (parse_valid) begin
                {dg_type, dg_tag, dg_end, dg_sign} <= parse_side;
                dg_null     <= 1'b0;
                dg_error    <= 1'b0;
                dg_fallback <= parse_fallback;
                dg_class    <= 2'd0;
                dg_value    <= parse_value;
                dg_exp10    <= 16'sd0;
            end else if (rescale_valid) begin
                {dg_type, dg_tag, dg_end, dg_sign} <= rescale_side;
                dg_null     <= 1'b0;
                dg_error    <= rescale_error;
                dg_fallback <= 1'b0;
                dg_class    <= 2'd0;
                dg_value    <= rescale_value;
                dg_exp10    <= 16'sd0;
            end else begin
                {dg_type, dg_tag, dg_end, dg_sign} <= bypass_side;
                dg_null     <= bypass_null;
                dg_error    <= bypass_error;
                dg_fallback <= 1'b0;
                dg_class    <= bypass_class;
                dg_value    <= bypass_value;
                dg_exp10    <= 16'sd0;
            end
        end
    end

endmodule
