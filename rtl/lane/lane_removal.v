// ============================================================================
// lane_removal.v : digit removal and rounding unit
// ============================================================================

module lane_removal (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // Space for a value that has started in the multiplier
    output wire         space,
    input  wire         reserve,

    // Value from the bounds: vr, vp - vr, vr - vm and Ryu's flags
    input  wire         push,
    input  wire [63:0]  push_vr,
    input  wire [8:0]   push_above,
    input  wire [8:0]   push_below,
    input  wire         push_vr_zeros,
    input  wire         push_vm_zeros,
    input  wire         push_accept,
    input  wire [11:0]  push_exponent,
    input  wire [12:0]  push_side,

    // Shortest digits
    output reg          result_valid,
    input  wire         result_ready,
    output reg  [63:0]  result_value,
    output reg  [15:0]  result_exponent,
    output reg  [12:0]  result_side
);

    // Four entries, so that the two-bit pointers wrap by themselves
    localparam DEPTH       = 4;
    localparam ENTRY_WIDTH = 64 + 9 + 9 + 3 + 12 + 13;

    // ========================================================================
    // Input buffer
    // ========================================================================

    reg  [ENTRY_WIDTH-1:0] buffer [0:DEPTH-1];
    reg  [1:0]             write_pointer;
    reg  [1:0]             read_pointer;
    reg  [2:0]             stored;
    reg  [2:0]             committed;
    wire                   pop;

    assign space = committed < DEPTH;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            stored        <= 3'd0;
            committed     <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            stored    <= stored + {2'd0, push} - {2'd0, pop};
            committed <= committed + {2'd0, reserve} - {2'd0, pop};
        end
    end

    always @(posedge core_clk) begin
        if (push) begin
            buffer[write_pointer] <= {push_vr, push_above, push_below, push_vr_zeros,
                                      push_vm_zeros, push_accept, push_exponent, push_side};
        end
    end

    wire [ENTRY_WIDTH-1:0] head = buffer[read_pointer];

    // Tens and units of an offset up to 68, the tens as (x * 13) >> 7
    function [5:0] tenth;
        input [5:0] x;
        reg   [9:0] product;
        begin
            product = ({4'd0, x} << 3) + ({4'd0, x} << 2) + {4'd0, x};
            tenth   = {3'd0, product[9:7]};
        end
    endfunction

    function [3:0] unit;
        input [5:0] x;
        reg   [5:0] tens;
        begin
            tens = tenth(x);
            unit = x[3:0] - {tens[2:0], 1'b0} - {tens[0], 3'b000};
        end
    endfunction

    // ========================================================================
    // Four-stage loop, one step a cycle over up to four values
    // ========================================================================

    // vp - vr and vr - vm are kept as tens and units, so that a step needs
    // only small additions with the digit. A value fresh from the buffer
    // holds them whole in the same bits and stage A splits them.
    //
    // Each value returns to stage A once per step. Stages A and B find the
    // next digit, stage B starts the quotient and decides the step, stage C
    // finishes the quotient in carry-save form and stage D adds.

    reg         a_valid;
    reg  [63:0] a_vr;
    reg  [5:0]  a_above_high;
    reg  [3:0]  a_above_low;
    reg  [5:0]  a_below_high;
    reg  [3:0]  a_below_low;
    reg         a_fresh;
    reg         a_vr_zeros;
    reg         a_vm_zeros;
    reg         a_accept;
    reg  [3:0]  a_last;
    reg         a_trailing;
    reg  [15:0] a_exponent;
    reg  [12:0] a_side;

    reg         b_valid;
    reg  [63:0] b_vr;
    reg  [5:0]  b_above_high;
    reg  [3:0]  b_above_low;
    reg  [5:0]  b_below_high;
    reg  [3:0]  b_below_low;
    reg         b_vr_zeros;
    reg         b_vm_zeros;
    reg         b_accept;
    reg  [3:0]  b_last;
    reg         b_trailing;
    reg  [15:0] b_exponent;
    reg  [12:0] b_side;

    reg         c_valid;
    reg         c_done;
    reg         c_round_up;
    reg  [63:0] c_vr;
    reg  [63:0] c_sum;
    reg  [63:0] c_carry;
    reg  [3:0]  c_digit;
    reg  [5:0]  c_above_high;
    reg  [3:0]  c_above_low;
    reg  [5:0]  c_below_high;
    reg  [3:0]  c_below_low;
    reg         c_vr_zeros;
    reg         c_vm_zeros;
    reg         c_accept;
    reg         c_trailing;
    reg  [15:0] c_exponent;
    reg  [12:0] c_side;

    reg         d_valid;
    reg         d_done;
    reg  [63:0] d_sum;
    reg  [63:0] d_carry;
    reg  [5:0]  d_above_high;
    reg  [3:0]  d_above_low;
    reg  [5:0]  d_below_high;
    reg  [3:0]  d_below_low;
    reg         d_vr_zeros;
    reg         d_vm_zeros;
    reg         d_accept;
    reg  [3:0]  d_last;
    reg         d_trailing;
    reg  [15:0] d_exponent;
    reg  [12:0] d_side;

    wire        stall;

    function [127:0] compress;
        input [63:0] x;
        input [63:0] y;
        input [63:0] z;
        begin
            compress[127:64] = x ^ y ^ z;
            compress[63:0]   = {((x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0])), 1'b0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage A: first half of the digit, offsets of a fresh value
    // ------------------------------------------------------------------------

    // The digit unit holds half of its work in its own register, so the
    // digit of a value in stage B comes out of it in stage B.
    wire [3:0] b_digit;

    lane_mod10 u_digit (
        .core_clk  (core_clk),
        .enable    (!stall),
        .value     (a_vr),
        .remainder (b_digit)
    );

    // Tens and units of a fresh offset up to 511, the tens as (x * 205) >> 11
    wire [8:0]  fresh_above      = {a_above_high[4:0], a_above_low};
    wire [8:0]  fresh_below      = {a_below_high[4:0], a_below_low};
    wire [17:0] above_wide       = {9'd0, fresh_above};
    wire [17:0] below_wide       = {9'd0, fresh_below};
    wire [17:0] above_tenth      = (above_wide << 7) + (above_wide << 6) + (above_wide << 3) + (above_wide << 2) + above_wide;
    wire [17:0] below_tenth      = (below_wide << 7) + (below_wide << 6) + (below_wide << 3) + (below_wide << 2) + below_wide;
    wire [5:0]  fresh_above_high = above_tenth[16:11];
    wire [5:0]  fresh_below_high = below_tenth[16:11];
    wire [3:0]  fresh_above_low  = fresh_above[3:0] - {fresh_above_high[2:0], 1'b0} - {fresh_above_high[0], 3'b000};
    wire [3:0]  fresh_below_low  = fresh_below[3:0] - {fresh_below_high[2:0], 1'b0} - {fresh_below_high[0], 3'b000};

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            b_valid <= 1'b0;
        end else if (!stall) begin
            b_valid <= a_valid;
        end
    end

    always @(posedge core_clk) begin
        if (!stall) begin
            b_vr         <= a_vr;
            b_above_high <= a_fresh ? fresh_above_high : a_above_high;
            b_above_low  <= a_fresh ? fresh_above_low : a_above_low;
            b_below_high <= a_fresh ? fresh_below_high : a_below_high;
            b_below_low  <= a_fresh ? fresh_below_low : a_below_low;
            b_vr_zeros   <= a_vr_zeros;
            b_vm_zeros   <= a_vm_zeros;
            b_accept     <= a_accept;
            b_last       <= a_last;
            b_trailing   <= a_trailing;
            b_exponent   <= a_exponent;
            b_side       <= a_side;
        end
    end

    // ------------------------------------------------------------------------
    // Stage B: digit, first half of the quotient, step decision
    // ------------------------------------------------------------------------

    // The quotient (vr - digit) / 10 is ((vr >> 1) - digit / 2) times the
    // inverse of 5 modulo 2^64, 0xCCCCCCCCCCCCCCCD = 1 + 12 * 0x1111111111111111.
    // Pairs (sum, carry) below add up to half times 0x1111 and then
    // 0x1111111111111111, modulo 2^64.
    wire [63:0]  half         = {1'b0, b_vr[63:1]};
    wire [127:0] pair8_first  = compress(half, half << 4, half << 8);
    wire [127:0] pair8        = compress(pair8_first[127:64], pair8_first[63:0], half << 12);
    wire [127:0] pair16_first = compress(pair8[127:64], pair8[63:0], pair8[127:64] << 16);
    wire [127:0] pair16       = compress(pair16_first[127:64], pair16_first[63:0], pair8[63:0] << 16);

    // (vp - vr + digit) / 10 and (vr - vm - digit + 9) / 10, the offsets
    // after a step, split again into tens and units for either carry before
    // the digit is known
    wire [4:0] above_units   = {1'b0, b_above_low} + {1'b0, b_digit};
    wire       above_carry   = above_units >= 5'd10;
    wire       below_borrow  = b_below_low > b_digit;
    wire [5:0] above_plus    = b_above_high + 6'd1;
    wire [5:0] below_plus    = b_below_high + 6'd1;
    wire       vm_digit_zero = b_below_low == b_digit;

    // vp/10 > vm/10 exactly when one of the offsets after the step is nonzero
    wire above_nonzero = b_above_high != 6'd0 || above_carry;
    wire below_nonzero = b_below_high != 6'd0 || below_borrow;

    wire step_main     = !b_trailing && (above_nonzero || below_nonzero);
    wire step_trailing = !step_main && b_vm_zeros && vm_digit_zero;
    wire step          = step_main || step_trailing;

    // Final rounding: ties to even when every removed digit after the first
    // was zero
    wire tie_even = b_vr_zeros && b_last == 4'd5 && !b_digit[0];
    wire round_up = (b_below_high == 6'd0 && b_below_low == 4'd0 && (!b_accept || !b_vm_zeros))
                    || (!tie_even && b_last >= 4'd5);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            c_valid <= 1'b0;
        end else if (!stall) begin
            c_valid <= b_valid;
        end
    end

    always @(posedge core_clk) begin
        if (!stall) begin
            c_done       <= !step;
            c_round_up   <= round_up;
            c_vr         <= b_vr;
            c_sum        <= pair16[127:64];
            c_carry      <= pair16[63:0];
            c_digit      <= b_digit;
            c_above_high <= above_carry ? tenth(above_plus) : tenth(b_above_high);
            c_above_low  <= above_carry ? unit(above_plus) : unit(b_above_high);
            c_below_high <= below_borrow ? tenth(below_plus) : tenth(b_below_high);
            c_below_low  <= below_borrow ? unit(below_plus) : unit(b_below_high);
            c_vr_zeros   <= b_vr_zeros && b_last == 4'd0;
            c_vm_zeros   <= b_vm_zeros && (step_trailing || vm_digit_zero);
            c_accept     <= b_accept;
            c_trailing   <= step_trailing;
            c_exponent   <= b_exponent;
            c_side       <= b_side;
        end
    end

    // ------------------------------------------------------------------------
    // Stage C: rest of the quotient
    // ------------------------------------------------------------------------

    wire [127:0] pair32_first = compress(c_sum, c_carry, c_sum << 32);
    wire [127:0] pair32       = compress(pair32_first[127:64], pair32_first[63:0], c_carry << 32);

    // Minus digit / 2 times the inverse is digit / 2 times 0x3333333333333333
    wire [3:0]   half_digit   = {1'b0, c_digit[3:1]};
    wire [63:0]  correction   = {16{half_digit + {half_digit[2:0], 1'b0}}};
    wire [63:0]  c_half       = {1'b0, c_vr[63:1]};

    wire [127:0] times8       = compress(c_half, pair32[127:64] << 3, pair32[63:0] << 3);
    wire [127:0] times4       = compress(pair32[127:64] << 2, pair32[63:0] << 2, correction);
    wire [127:0] merged       = compress(times8[127:64], times8[63:0], times4[127:64]);
    wire [127:0] quotient     = compress(merged[127:64], merged[63:0], times4[63:0]);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            d_valid <= 1'b0;
        end else if (!stall) begin
            d_valid <= c_valid;
        end
    end

    // A finished value leaves vr and its increment for the adder of stage D
    always @(posedge core_clk) begin
        if (!stall) begin
            d_done       <= c_done;
            d_sum        <= c_done ? c_vr : quotient[127:64];
            d_carry      <= c_done ? {63'd0, c_round_up} : quotient[63:0];
            d_above_high <= c_above_high;
            d_above_low  <= c_above_low;
            d_below_high <= c_below_high;
            d_below_low  <= c_below_low;
            d_vr_zeros   <= c_vr_zeros;
            d_vm_zeros   <= c_vm_zeros;
            d_accept     <= c_accept;
            d_last       <= c_digit;
            d_trailing   <= c_trailing;
            d_exponent   <= c_exponent;
            d_side       <= c_side;
        end
    end

    // ------------------------------------------------------------------------
    // Stage D: quotient or rounded digits
    // ------------------------------------------------------------------------

    wire [63:0] total      = d_sum + d_carry;
    wire        continuing = d_valid && !d_done;
    wire        finishing  = d_valid && d_done;

    assign stall = finishing && result_valid && !result_ready;
    assign pop   = !stall && !continuing && stored != 3'd0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            a_valid <= 1'b0;
        end else if (!stall) begin
            a_valid <= continuing || stored != 3'd0;
        end
    end

    always @(posedge core_clk) begin
        if (!stall) begin
            if (continuing) begin
                a_vr         <= total;
                a_above_high <= d_above_high;
                a_above_low  <= d_above_low;
                a_below_high <= d_below_high;
                a_below_low  <= d_below_low;
                a_fresh      <= 1'b0;
                a_vr_zeros   <= d_vr_zeros;
                a_vm_zeros   <= d_vm_zeros;
                a_accept     <= d_accept;
                a_last       <= d_last;
                a_trailing   <= d_trailing;
                a_exponent   <= d_exponent + 16'd1;
                a_side       <= d_side;
            end else begin
                a_vr         <= head[ENTRY_WIDTH-1 -: 64];
                a_above_high <= {1'b0, head[ENTRY_WIDTH-65 -: 5]};
                a_above_low  <= head[ENTRY_WIDTH-70 -: 4];
                a_below_high <= {1'b0, head[ENTRY_WIDTH-74 -: 5]};
                a_below_low  <= head[ENTRY_WIDTH-79 -: 4];
                a_fresh      <= 1'b1;
                a_vr_zeros   <= head[ENTRY_WIDTH-83];
                a_vm_zeros   <= head[ENTRY_WIDTH-84];
                a_accept     <= head[ENTRY_WIDTH-85];
                a_last       <= 4'd0;
                a_trailing   <= 1'b0;
                a_exponent   <= {{4{head[24]}}, head[24:13]};
                a_side       <= head[12:0];
            end
        end
    end

    // ========================================================================
    // Result register
    // ========================================================================

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            result_valid <= 1'b0;
        end else if (!result_valid || result_ready) begin
            result_valid <= finishing;
        end
    end

    always @(posedge core_clk) begin
        if (finishing && !stall) begin
            result_value    <= total;
            result_exponent <= d_exponent;
            result_side     <= d_side;
        end
    end

endmodule
