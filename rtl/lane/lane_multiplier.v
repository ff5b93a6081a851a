// ============================================================================
// lane_multiplier.v : 64 x SLICE_WIDTH Booth array, carry-save output
// ============================================================================

module lane_multiplier #(
    parameter SLICE_WIDTH = 32
) (
    input  wire                      core_clk,
    input  wire                      load,
    input  wire [SLICE_WIDTH-1:0]    slice,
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

    // Radix-4 Booth digits of the slice, with zeros below and above it,
    // decoded a cycle ahead of the array
    wire [2*DIGITS:0] extended = {{(2 * DIGITS - SLICE_WIDTH){1'b0}}, slice, 1'b0};

    reg  [DIGITS-1:0] one;
    reg  [DIGITS-1:0] two;
    reg  [DIGITS-1:0] negative;
    integer           index;

    always @(posedge core_clk) begin
        if (load) begin
            for (index = 0; index < DIGITS; index = index + 1) begin
                one[index]      <= extended[2 * index + 1] ^ extended[2 * index];
                two[index]      <= (extended[2 * index + 2] & !extended[2 * index + 1] & !extended[2 * index])
                                   | (!extended[2 * index + 2] & extended[2 * index + 1] & extended[2 * index]);
                negative[index] <= extended[2 * index + 2] & !(extended[2 * index + 1] & extended[2 * index]);
            end
        end
    end

    // Rows of 67 bits: the selected multiple, inverted for a negative digit,
    // and the inverted sign on top. The one that completes the negation
    // goes into the next row, two bits below its start. The last digit is
    // never negative.
    genvar digit;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire [65:0] multiple = ({66{one[digit]}} & {2'b00, operand}) | ({66{two[digit]}} & {1'b0, operand, 1'b0});
            wire [65:0] selected = multiple ^ {66{negative[digit]}};
            wire [WIDTH-1:0] placed = {{(WIDTH - 67){1'b0}}, !negative[digit], selected} << (2 * digit);

            if (digit == 0) begin : g_first
                assign tree[0 +: WIDTH] = placed;
            end else begin : g_next
                assign tree[digit * WIDTH +: WIDTH] = placed
                                                      | ({{(WIDTH - 1){1'b0}}, negative[digit - 1]} << (2 * digit - 2));
            end
        end
    endgenerate

    // Each row counts 2^66 too many, which one constant row takes back
    function [WIDTH-1:0] sign_constant;
        input integer digits;
        integer step;
        reg [WIDTH+2*DIGITS+66:0] total;
        begin
            total = {(WIDTH + 2 * DIGITS + 67){1'b0}};
            for (step = 0; step < digits; step = step + 1) begin
                total = total + ({{(WIDTH + 2 * DIGITS){1'b0}}, 67'd1} << (66 + 2 * step));
            end
            sign_constant = -total[WIDTH-1:0];
        end
    endfunction

    assign tree[DIGITS * WIDTH +: WIDTH] = sign_constant(DIGITS);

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
