// ============================================================================
// lane_scan_text.v : decimal text decoder, four bytes a cycle
// ============================================================================

module lane_scan_text (
    input  wire        core_clk,
    input  wire        scan_en,

    input  wire        step,
    input  wire        first,
    input  wire [2:0]  position,
    input  wire [31:0] chunk,

    output reg  [15:0] chunk_digits,
    output reg  [3:0]  chunk_keep,
    output reg  [3:0]  chunk_exponent_digit,
    output reg  [3:0]  chunk_adjust,
    output reg         chunk_sticky,

    output reg         exponent_negative,
    output reg         negative,
    output reg         nonzero,
    output wire        number_valid,
    output reg         tail_error,
    output reg         word_inf,
    output reg         word_infinity,
    output reg         word_nan
);

    localparam MANTISSA_DIGITS = 5'd19;

    // Scan state
    reg [4:0]  room;
    reg        ended;
    reg        number_error;
    reg        dot_seen;
    reg        exponent_seen;
    reg        mantissa_digit;
    reg        exponent_digit;
    reg        previous_e;
    reg        sign_present;

    // Next state
    reg        next_exponent_negative;
    reg        next_negative;
    reg        next_nonzero;
    reg        next_tail_error;
    reg        next_word_inf;
    reg        next_word_infinity;
    reg        next_word_nan;
    reg [4:0]  next_room;
    reg        next_ended;
    reg        next_number_error;
    reg        next_dot_seen;
    reg        next_exponent_seen;
    reg        next_mantissa_digit;
    reg        next_exponent_digit;
    reg        next_previous_e;
    reg        next_sign_present;
    reg [3:0]  next_keep;
    reg [3:0]  next_exponent_place;
    reg        next_sticky;
    reg [2:0]  adjust_up;
    reg [2:0]  adjust_down;
    reg [4:0]  room_start;
    reg [3:0]  room_left;
    reg [2:0]  kept;

    // Byte decode
    integer    i;
    reg [7:0]  character;
    reg [7:0]  lower;
    reg        is_zero;
    reg        is_digit;
    reg        is_dot;
    reg        is_e;
    reg        is_plus;
    reg        is_minus;
    reg        at_start;
    reg        live;
    reg [5:0]  word_position;

    always @(*) begin

        // State at the start of this chunk
        next_exponent_negative = !first && exponent_negative;
        next_keep              = 4'd0;
        next_exponent_place    = 4'd0;
        next_sticky            = 1'b0;
        next_negative          = !first && negative;
        next_nonzero           = !first && nonzero;
        next_tail_error        = !first && tail_error;
        next_word_inf          = first || word_inf;
        next_word_infinity     = first || word_infinity;
        next_word_nan          = first || word_nan;
        room_start             = first ? MANTISSA_DIGITS : room;
        room_left              = {room_start > 5'd3, room_start > 5'd2, room_start > 5'd1, room_start > 5'd0};
        kept                   = 3'd0;
        next_ended             = !first && ended;
        next_number_error      = !first && number_error;
        next_dot_seen          = !first && dot_seen;
        next_exponent_seen     = !first && exponent_seen;
        next_mantissa_digit    = !first && mantissa_digit;
        next_exponent_digit    = !first && exponent_digit;
        next_previous_e        = !first && previous_e;
        next_sign_present      = first ? (chunk[7:0] == "+" || chunk[7:0] == "-") : sign_present;
        adjust_up              = 3'd0;
        adjust_down            = 3'd0;

        for (i = 0; i < 4; i = i + 1) begin

            // Character classes
            character = chunk[8*i +: 8];
            lower     = character | 8'h20;
            is_zero   = character == 8'h00;
            is_digit  = character >= "0" && character <= "9";
            is_dot    = character == ".";
            is_e      = lower == "e";
            is_plus   = character == "+";
            is_minus  = character == "-";
            at_start  = first && i == 0;
            live      = !next_ended && !is_zero;

            // Text end
            if (next_ended && !is_zero) begin
                next_tail_error = 1'b1;
            end
            if (is_zero) begin
                next_ended = 1'b1;
            end

            // Number grammar and digit selection
            if (live) begin
                if (is_plus || is_minus) begin
                    if (at_start) begin
                        next_negative = is_minus;
                    end else if (next_previous_e) begin
                        next_exponent_negative = is_minus;
                    end else begin
                        next_number_error = 1'b1;
                    end
                end else if (is_dot) begin
                    if (next_dot_seen || next_exponent_seen) begin
                        next_number_error = 1'b1;
                    end
                    next_dot_seen = 1'b1;
                end else if (is_e) begin
                    if (next_exponent_seen || !next_mantissa_digit) begin
                        next_number_error = 1'b1;
                    end
                    next_exponent_seen = 1'b1;
                end else if (is_digit && next_exponent_seen) begin
                    next_exponent_place[i] = 1'b1;
                    next_exponent_digit    = 1'b1;
                end else if (is_digit) begin
                    next_mantissa_digit = 1'b1;
                    if (next_nonzero || character[3:0] != 4'd0) begin
                        next_nonzero = 1'b1;
                        if (room_left[0]) begin
                            next_keep[i]  = 1'b1;
                            room_left     = room_left >> 1;
                            kept          = kept + 3'd1;
                            if (next_dot_seen) begin
                                adjust_down = adjust_down + 3'd1;
                            end
                        end else begin
                            if (character[3:0] != 4'd0) begin
                                next_sticky = 1'b1;
                            end
                            if (!next_dot_seen) begin
                                adjust_up = adjust_up + 3'd1;
                            end
                        end
                    end else if (next_dot_seen) begin
                        adjust_down = adjust_down + 3'd1;
                    end
                end else begin
                    next_number_error = 1'b1;
                end
            end
            next_previous_e = live && is_e;

            // Words after an optional sign
            word_position = {1'b0, position, i[1:0]} - {5'd0, next_sign_present};
            case (word_position)
                6'd0: begin
                    next_word_inf      = next_word_inf && lower == "i";
                    next_word_infinity = next_word_infinity && lower == "i";
                    next_word_nan      = next_word_nan && lower == "n";
                end
                6'd1: begin
                    next_word_inf      = next_word_inf && lower == "n";
                    next_word_infinity = next_word_infinity && lower == "n";
                    next_word_nan      = next_word_nan && lower == "a";
                end
                6'd2: begin
                    next_word_inf      = next_word_inf && lower == "f";
                    next_word_infinity = next_word_infinity && lower == "f";
                    next_word_nan      = next_word_nan && lower == "n";
                end
                6'd3: begin
                    next_word_inf      = next_word_inf && is_zero;
                    next_word_infinity = next_word_infinity && lower == "i";
                    next_word_nan      = next_word_nan && is_zero;
                end
                6'd4: begin
                    next_word_infinity = next_word_infinity && lower == "n";
                end
                6'd5: begin
                    next_word_infinity = next_word_infinity && lower == "i";
                end
                6'd6: begin
                    next_word_infinity = next_word_infinity && lower == "t";
                end
                6'd7: begin
                    next_word_infinity = next_word_infinity && lower == "y";
                end
                6'd8: begin
                    next_word_infinity = next_word_infinity && is_zero;
                end
                default: begin
                end
            endcase
        end

        next_room = room_start - {2'd0, kept};

    end

    assign number_valid = !number_error && mantissa_digit && (!exponent_seen || exponent_digit);

    // State update and decoded chunk
    wire step_clk;

    clock_gate u_step_gate (
        .clk         (core_clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        chunk_digits         <= {chunk[27:24], chunk[19:16], chunk[11:8], chunk[3:0]};
        chunk_keep           <= next_keep;
        chunk_exponent_digit <= next_exponent_place;
        chunk_adjust         <= {1'b0, adjust_up} - {1'b0, adjust_down};
        chunk_sticky         <= next_sticky;
        exponent_negative    <= next_exponent_negative;
        negative             <= next_negative;
        nonzero              <= next_nonzero;
        tail_error           <= next_tail_error;
        word_inf             <= next_word_inf;
        word_infinity        <= next_word_infinity;
        word_nan             <= next_word_nan;
        room                 <= next_room;
        ended                <= next_ended;
        number_error         <= next_number_error;
        dot_seen             <= next_dot_seen;
        exponent_seen        <= next_exponent_seen;
        mantissa_digit       <= next_mantissa_digit;
        exponent_digit       <= next_exponent_digit;
        previous_e           <= next_previous_e;
        sign_present         <= next_sign_present;
    end

endmodule
