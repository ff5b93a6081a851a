// ============================================================================
// lane_adder_tree.v : sum of several terms, 3:2 tree and one adder
// ============================================================================

// The sum is taken modulo 2^WIDTH.
module lane_adder_tree #(
    parameter WIDTH = 32,
    parameter TERMS = 3
) (
    input  wire [TERMS*WIDTH-1:0] terms,
    output wire [WIDTH-1:0]       sum
);

    localparam LEVELS = level_count(TERMS);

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
    wire [(level_base(TERMS, LEVELS) + 2) * WIDTH - 1:0] tree;

    genvar level;
    genvar row;

    assign tree[TERMS*WIDTH-1:0] = terms;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN_ROWS  = rows_after(TERMS, level);
            localparam GROUPS   = IN_ROWS / 3;
            localparam LEFTOVER = IN_ROWS % 3;
            localparam IN_BASE  = level_base(TERMS, level);
            localparam OUT_BASE = level_base(TERMS, level + 1);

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

    // Final adder
    localparam LAST_BASE = level_base(TERMS, LEVELS);

    assign sum = tree[LAST_BASE * WIDTH +: WIDTH]
                 + tree[(LAST_BASE + 1) * WIDTH +: WIDTH];

endmodule
