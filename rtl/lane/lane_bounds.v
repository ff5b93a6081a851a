// ============================================================================
// lane_bounds.v : serial forming of the product and its two bounds
// ============================================================================

module lane_bounds #(
    parameter SLICE_WIDTH = 32
) (
    input  wire                        core_clk,

    // Array cycle of each pass
    input  wire [(127 + SLICE_WIDTH) / SLICE_WIDTH - 1:0] array_pass,
    input  wire                        array_last,
    input  wire                        array_narrow,
    input  wire [127:0]                entry,
    input  wire                        upper_entry_enable,
    input  wire [2:0]                  upper_entry_shift,
    input  wire                        lower_entry_enable,
    input  wire                        lower_entry_shift,

    // Operand terms, loaded the cycle before the first step
    input  wire                        load,
    input  wire [63:0]                 operand,
    input  wire                        upper_operand_enable,
    input  wire [4:0]                  upper_carry_first,
    input  wire                        lower_operand_enable,

    // One step per pass, in the cycle after its accumulation
    input  wire                        step,
    input  wire                        step_first,
    input  wire                        step_last,
    input  wire                        step_drop,
    input  wire [SLICE_WIDTH+63:0]     accumulator,

    output wire [2*SLICE_WIDTH+63:0]   product_store,
    output wire [2*SLICE_WIDTH+63:0]   upper_store,
    output wire [2*SLICE_WIDTH+63:0]   lower_store,
    output reg                         upper_sticky,
    output reg                         lower_sticky
);

    localparam W      = SLICE_WIDTH;
    localparam PASSES = (128 + W - 1) / W;
    localparam NARROW = (96 + W - 1) / W;
    localparam EXTENT = PASSES * W + 1;
    localparam TOP    = 64;

    // Entry terms. An entry is below 2^126 and a shifted one below 2^129, so
    // at most one bit spills above the last slice.
    wire [EXTENT-1:0] upper_extended = {{(EXTENT - 128){1'b0}}, entry} << upper_entry_shift;
    wire [EXTENT-1:0] lower_extended = {{(EXTENT - 128){1'b0}}, entry} << lower_entry_shift;

    reg  [W-1:0] upper_slice;
    reg  [W-1:0] lower_slice;
    integer      pass;

    always @(*) begin
        upper_slice = {W{1'b0}};
        lower_slice = {W{1'b0}};
        for (pass = 0; pass < PASSES; pass = pass + 1) begin
            upper_slice = upper_slice | (upper_extended[pass * W +: W] & {W{array_pass[pass]}});
            lower_slice = lower_slice | (lower_extended[pass * W +: W] & {W{array_pass[pass]}});
        end
    end

    // Entry terms wait a cycle, and are then added to the operand terms a
    // cycle ahead of their step. The entry bits above the last slice go to
    // the last step on their own, one bit after a wide pass and up to 33
    // after a narrow one, which covers fewer slices.
    reg [W-1:0]   upper_term;
    reg [W-1:0]   lower_term;
    reg [TOP-1:0] upper_rest;
    reg [TOP-1:0] lower_rest;

    wire [TOP-1:0] upper_wide_rest   = {{(TOP - 1){1'b0}}, upper_extended[PASSES * W]};
    wire [TOP-1:0] upper_narrow_rest = {{(TOP - EXTENT + NARROW * W){1'b0}}, upper_extended[EXTENT-1:NARROW*W]};
    wire [TOP-1:0] lower_wide_rest   = {{(TOP - 1){1'b0}}, lower_extended[PASSES * W]};
    wire [TOP-1:0] lower_narrow_rest = {{(TOP - EXTENT + NARROW * W){1'b0}}, lower_extended[EXTENT-1:NARROW*W]};

    always @(posedge core_clk) begin
        upper_term <= upper_slice & {W{upper_entry_enable}};
        lower_term <= lower_slice & {W{lower_entry_enable}};
        upper_rest <= (array_narrow ? upper_narrow_rest : upper_wide_rest) & {TOP{array_last && upper_entry_enable}};
        lower_rest <= (array_narrow ? lower_narrow_rest : lower_wide_rest) & {TOP{array_last && lower_entry_enable}};
    end

    // Operand terms, 64 bits and so at most two chunks. The chunk for the
    // next step is the low chunk of the load, then the high chunk kept
    // from it, then zero.
    reg  [63-W:0] upper_operand_high;
    reg  [63-W:0] lower_operand_high;
    wire [63:0]   upper_load = operand & {64{upper_operand_enable}};
    wire [63:0]   lower_load = operand & {64{lower_operand_enable}};

    always @(posedge core_clk) begin
        if (load) begin
            upper_operand_high <= upper_load[63:W];
            lower_operand_high <= lower_load[63:W];
        end else if (step) begin
            upper_operand_high <= {(64 - W){1'b0}};
            lower_operand_high <= {(64 - W){1'b0}};
        end
    end

    wire [W-1:0] upper_operand_next = load ? upper_load[W-1:0] : {{(2 * W - 64){1'b0}}, upper_operand_high};
    wire [W-1:0] lower_operand_next = load ? lower_load[W-1:0] : {{(2 * W - 64){1'b0}}, lower_operand_high};

    // Terms of the next step, the lower ones complemented. The rest above
    // the last slice enters the last step above its carry, the lower one
    // negated.
    reg  [W+1:0]   upper_terms;
    reg  [W:0]     lower_terms;
    reg  [TOP-1:0] upper_rest_term;
    reg  [TOP-1:0] lower_rest_term;

    always @(posedge core_clk) begin
        upper_terms     <= {2'b00, upper_term} + {2'b00, upper_operand_next};
        lower_terms     <= {1'b0, ~lower_term} + {1'b0, ~lower_operand_next};
        upper_rest_term <= upper_rest;
        lower_rest_term <= -lower_rest;
    end

    // Chunk sums
    reg  [4:0]   upper_carry;
    reg  [1:0]   lower_carry;
    wire [W-1:0] chunk = accumulator[W-1:0];
    wire [W+1:0] upper_sum;
    wire [W+1:0] lower_sum;

    lane_adder_tree #(.WIDTH(W + 2), .TERMS(3)) u_upper_sum (
        .terms ({{2'b00, chunk}, upper_terms, {{(W - 3){1'b0}}, upper_carry}}),
        .sum   (upper_sum)
    );

    // The lower bound subtracts both terms through their complements, so
    // its carry is kept with a bias of two: 0, 1 or 2 for -2, -1 or 0.
    lane_adder_tree #(.WIDTH(W + 2), .TERMS(3)) u_lower_sum (
        .terms ({{2'b00, chunk}, {1'b0, lower_terms}, {{W{1'b0}}, lower_carry}}),
        .sum   (lower_sum)
    );

    // The last step adds the same terms across the top in one carry chain
    // rather than after the chunk's carry. The complements of the lower
    // terms extend with ones, which is minus 2^(W+1) on top of their sum.
    localparam WIDE = W + 64;

    wire [WIDE-1:0] upper_wide;
    wire [WIDE-1:0] lower_wide;

    lane_adder_tree #(.WIDTH(WIDE), .TERMS(3)) u_upper_wide (
        .terms ({accumulator, {{(WIDE - W - 2){1'b0}}, upper_terms}, {upper_rest_term, {(W - 5){1'b0}}, upper_carry}}),
        .sum   (upper_wide)
    );

    lane_adder_tree #(.WIDTH(WIDE), .TERMS(3)) u_lower_wide (
        .terms ({accumulator, {{(WIDE - W - 1){1'b1}}, lower_terms}, {lower_rest_term, {(W - 2){1'b0}}, lower_carry}}),
        .sum   (lower_wide)
    );

    // The load comes no earlier than the last step of the value before,
    // whose carries are no longer needed then. The first upper carry may
    // hold a term of its own of up to 16, and a later one is at most 2.
    always @(posedge core_clk) begin
        if (load) begin
            upper_carry <= upper_carry_first;
            lower_carry <= 2'd2;
        end else if (step) begin
            upper_carry <= {3'b000, upper_sum[W+1:W]};
            lower_carry <= lower_sum[W+1:W];
        end
    end

    // Stores: two chunks and the top
    reg [W-1:0]  product_low;
    reg [W-1:0]  product_middle;
    reg [63:0]   product_top;
    reg [W-1:0]  upper_low;
    reg [W-1:0]  upper_middle;
    reg [63:0]   upper_top;
    reg [W-1:0]  lower_low;
    reg [W-1:0]  lower_middle;
    reg [63:0]   lower_top;

    always @(posedge core_clk) begin
        if (step) begin
            product_low    <= product_middle;
            product_middle <= chunk;
            upper_low      <= upper_middle;
            upper_middle   <= upper_sum[W-1:0];
            lower_low      <= lower_middle;
            lower_middle   <= lower_sum[W-1:0];
        end
        if (step_last) begin
            product_top <= accumulator[W+63:W];
            upper_top   <= upper_wide[WIDE-1:W];
            lower_top   <= lower_wide[WIDE-1:W];
        end
    end

    // Sticky bits of the chunks below the stores
    always @(posedge core_clk) begin
        if (step_first) begin
            upper_sticky <= 1'b0;
            lower_sticky <= 1'b0;
        end else if (step_drop) begin
            upper_sticky <= upper_sticky | (|upper_low);
            lower_sticky <= lower_sticky | (|lower_low);
        end
    end

    assign product_store = {product_top, product_middle, product_low};
    assign upper_store   = {upper_top, upper_middle, upper_low};
    assign lower_store   = {lower_top, lower_middle, lower_low};

endmodule
