// ============================================================================
// lane_multiplier.v : 64 x SLICE_WIDTH Booth array, wide or split
// ============================================================================

module lane_multiplier #(
    parameter SLICE_WIDTH = 32
) (
    input  wire                      core_clk,
    input  wire                      load,
    input  wire                      load_narrow,
    input  wire [SLICE_WIDTH-1:0]    low_slice,
    input  wire [SLICE_WIDTH-1:0]    high_slice,
    input  wire                      enable,
    input  wire [63:0]               operand,
    output reg  [SLICE_WIDTH+63:0]   product_sum,
    output reg  [SLICE_WIDTH+63:0]   product_carry
);

    localparam WIDTH  = SLICE_WIDTH + 64;
    localparam DIGITS = SLICE_WIDTH / 2 + 1;
    localparam ROWS   = DIGITS + 1;
    localparam LEVELS = level_count(ROWS);

    // Rows left after a number of 3:2 levels
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer step;
        begin
            rows_after = rows;
            for (step = 0; step < levels; step = step + 1) begin
                rows_after = (rows_after / 3) * 2 + rows_after % 3;
            end
        end
    endfunction

    // First row of a level in the flat tree
    function integer level_base;
        input integer rows;
        input integer level;
        integer step;
        begin
            level_base = 0;
            for (step = 0; step < level; step = step + 1) begin
                level_base = level_base + rows_after(rows, step);
            end
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer count;
        begin
            count = 0;
            while (rows_after(rows, count) > 2) begin
                count = count + 1;
            end
            level_count = count;
        end
    endfunction

    // Row r of level l is tree[(level_base(l) + r) * WIDTH +: WIDTH]
    wire [(level_base(ROWS, LEVELS) + 2) * WIDTH - 1:0] tree;

    genvar level;
    genvar row;

    // Radix-4 Booth digits of both slices, with zeros below and above them,
    // decoded a cycle ahead of the array. The low digits drive operand bits
    // 0 to 31 and the high digits bits 32 to 63, so a wide pass gives both
    // the same slice.
    wire [2*DIGITS:0] low_extended  = {{(2 * DIGITS - SLICE_WIDTH){1'b0}}, low_slice, 1'b0};
    wire [2*DIGITS:0] high_extended = {{(2 * DIGITS - SLICE_WIDTH){1'b0}}, high_slice, 1'b0};

    reg  [DIGITS-1:0] low_one;
    reg  [DIGITS-1:0] low_two;
    reg  [DIGITS-1:0] low_negative;
    reg  [DIGITS-1:0] high_one;
    reg  [DIGITS-1:0] high_two;
    reg  [DIGITS-1:0] high_negative;
    reg               narrow;
    integer           index;

    always @(posedge core_clk) begin
        if (load) begin
            narrow <= load_narrow;
            for (index = 0; index < DIGITS; index = index + 1) begin
                low_one[index]       <= low_extended[2 * index + 1] ^ low_extended[2 * index];
                low_two[index]       <= (low_extended[2 * index + 2] & !low_extended[2 * index + 1] & !low_extended[2 * index])
                                        | (!low_extended[2 * index + 2] & low_extended[2 * index + 1] & low_extended[2 * index]);
                low_negative[index]  <= low_extended[2 * index + 2] & !(low_extended[2 * index + 1] & low_extended[2 * index]);
                high_one[index]      <= high_extended[2 * index + 1] ^ high_extended[2 * index];
                high_two[index]      <= (high_extended[2 * index + 2] & !high_extended[2 * index + 1] & !high_extended[2 * index])
                                        | (!high_extended[2 * index + 2] & high_extended[2 * index + 1] & high_extended[2 * index]);
                high_negative[index] <= high_extended[2 * index + 2] & !(high_extended[2 * index + 1] & high_extended[2 * index]);
            end
        end
    end

    // Rows of 67 bits: the selected multiple, inverted for a negative digit,
    // and the inverted sign on top. The one that completes the negation
    // goes into the next row, two bits below its start. The last digit is
    // never negative.
    //
    // A narrow row holds two products of operand halves below 2^28. The low
    // product keeps bits 0 to 28 and its inverted sign at bit 29. Bit 30
    // completes the negation of the high product in the row before, and bit
    // 31 is zero. The high product fills bits 32 to 66 as in a wide row.
    genvar digit;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire [31:0] low_multiple  = ({32{low_one[digit]}} & operand[31:0])
                                        | ({32{low_two[digit]}} & {operand[30:0], 1'b0});
            wire [33:0] high_multiple = ({34{high_one[digit]}} & {2'b00, operand[63:32]})
                                        | ({34{high_two[digit]}} & {1'b0, operand[63:31]});
            wire [31:0] low_selected  = low_multiple ^ {32{low_negative[digit]}};
            wire [33:0] high_selected = high_multiple ^ {34{high_negative[digit]}};
            wire        high_carry    = digit == 0 ? 1'b0 : high_negative[digit - 1];
            wire [2:0]  low_top       = narrow ? {1'b0, high_carry, !low_negative[digit]} : low_selected[31:29];
            wire [66:0] partial       = {!high_negative[digit], high_selected, low_top, low_selected[28:0]};
            wire [WIDTH-1:0] placed   = {{(WIDTH - 67){1'b0}}, partial} << (2 * digit);

            if (digit == 0) begin : g_first
                assign tree[0 +: WIDTH] = placed;
            end else begin : g_next
                assign tree[digit * WIDTH +: WIDTH] = placed
                                                      | ({{(WIDTH - 1){1'b0}}, low_negative[digit - 1]} << (2 * digit - 2));
            end
        end
    endgenerate

    // Each row counts 2^66 too many, and a narrow row 2^29 more, which one
    // constant row takes back
    function [WIDTH-1:0] sign_constant;
        input integer digits;
        input integer position;
        integer step;
        reg [WIDTH+2*DIGITS+66:0] total;
        begin
            total = {(WIDTH + 2 * DIGITS + 67){1'b0}};
            for (step = 0; step < digits; step = step + 1) begin
                total = total + ({{(WIDTH + 2 * DIGITS){1'b0}}, 67'd1} << (position + 2 * step));
            end
            sign_constant = -total[WIDTH-1:0];
        end
    endfunction

    localparam [WIDTH-1:0] WIDE_CONSTANT   = sign_constant(DIGITS, 66);
    localparam [WIDTH-1:0] NARROW_CONSTANT = sign_constant(DIGITS, 66) + sign_constant(DIGITS, 29);

    assign tree[DIGITS * WIDTH +: WIDTH] = narrow ? NARROW_CONSTANT : WIDE_CONSTANT;

    // 3:2 reduction levels
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN_ROWS  = rows_after(ROWS, level);
            localparam GROUPS   = IN_ROWS / 3;
            localparam LEFTOVER = IN_ROWS % 3;
            localparam IN_BASE  = level_base(ROWS, level);
            localparam OUT_BASE = level_base(ROWS, level + 1);

            for (row = 0; row < GROUPS; row = row + 1) begin : g_group
                wire [WIDTH-1:0] a = tree[(IN_BASE + 3 * row) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = tree[(IN_BASE + 3 * row + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = tree[(IN_BASE + 3 * row + 2) * WIDTH +: WIDTH];
                wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                                            | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                            | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                assign tree[(OUT_BASE + 2 * row) * WIDTH +: WIDTH]     = a ^ b ^ c;
                assign tree[(OUT_BASE + 2 * row + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
            end

            for (row = 0; row < LEFTOVER; row = row + 1) begin : g_pass
                assign tree[(OUT_BASE + 2 * GROUPS + row) * WIDTH +: WIDTH] =
                    tree[(IN_BASE + 3 * GROUPS + row) * WIDTH +: WIDTH];
            end
        end
    endgenerate

    // Carry-save output register. The row index is a localparam, because
    // with the function call inside the always block Verilator computes it
    // at run time and reads it once before the first computation.
    localparam LAST_BASE = level_base(ROWS, LEVELS);

    always @(posedge core_clk) begin
        if (enable) begin
            product_sum   <= tree[LAST_BASE * WIDTH +: WIDTH];
            product_carry <= tree[(LAST_BASE + 1) * WIDTH +: WIDTH];
        end
    end

endmodule
