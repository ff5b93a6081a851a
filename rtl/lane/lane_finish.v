// ============================================================================
// lane_finish.v : Ryu's vr, bound offsets and trailing-zero flags
// ============================================================================

module lane_finish #(
    parameter SLICE_WIDTH = 32
) (
    input  wire [2*SLICE_WIDTH+63:0] product_store,
    input  wire [2*SLICE_WIDTH+63:0] upper_store,
    input  wire [2*SLICE_WIDTH+63:0] lower_store,
    input  wire                      narrow,
    input  wire [2:0]                window,
    input  wire                      check,
    input  wire [1:0]                check_select,
    input  wire [7:0]                check_base,
    input  wire                      vr_zeros_given,
    input  wire                      vm_zeros_given,
    input  wire                      vp_decrement_given,
    output reg  [63:0]               vr,
    output wire [8:0]                above,
    output wire [8:0]                below,
    output wire                      vr_zeros,
    output wire                      vm_zeros
);

    localparam W      = SLICE_WIDTH;
    localparam PASSES = (128 + W - 1) / W;
    localparam NARROW = (96 + W - 1) / W;
    localparam BASE   = (PASSES - 2) * W;
    localparam STORE  = 2 * W + 64;
    localparam OFFSET = PASSES > NARROW ? (PASSES - NARROW) * W : 0;

    // A narrow product ends its steps OFFSET bits lower, and every bit that
    // finish reads above its store is zero, since a binary32 product is
    // below 2^152.
    wire [STORE-1:0] product_aligned = narrow ? product_store >> OFFSET : product_store;
    wire [STORE-1:0] upper_aligned   = narrow ? upper_store >> OFFSET : upper_store;
    wire [STORE-1:0] lower_aligned   = narrow ? lower_store >> OFFSET : lower_store;

    // Window at bit j = 118 + window of each store
    reg [8:0] vp_low;
    reg [8:0] vm_low;

    always @(*) begin
        case (window)
            3'd0:    begin vr = product_aligned[118 - BASE +: 64]; vp_low = upper_aligned[118 - BASE +: 9]; vm_low = lower_aligned[118 - BASE +: 9]; end
            3'd1:    begin vr = product_aligned[119 - BASE +: 64]; vp_low = upper_aligned[119 - BASE +: 9]; vm_low = lower_aligned[119 - BASE +: 9]; end
            3'd2:    begin vr = product_aligned[120 - BASE +: 64]; vp_low = upper_aligned[120 - BASE +: 9]; vm_low = lower_aligned[120 - BASE +: 9]; end
            3'd3:    begin vr = product_aligned[121 - BASE +: 64]; vp_low = upper_aligned[121 - BASE +: 9]; vm_low = lower_aligned[121 - BASE +: 9]; end
            3'd4:    begin vr = product_aligned[122 - BASE +: 64]; vp_low = upper_aligned[122 - BASE +: 9]; vm_low = lower_aligned[122 - BASE +: 9]; end
            3'd5:    begin vr = product_aligned[123 - BASE +: 64]; vp_low = upper_aligned[123 - BASE +: 9]; vm_low = lower_aligned[123 - BASE +: 9]; end
            3'd6:    begin vr = product_aligned[124 - BASE +: 64]; vp_low = upper_aligned[124 - BASE +: 9]; vm_low = lower_aligned[124 - BASE +: 9]; end
            default: begin vr = product_aligned[125 - BASE +: 64]; vp_low = upper_aligned[125 - BASE +: 9]; vm_low = lower_aligned[125 - BASE +: 9]; end
        endcase
    end

    // Divisibility by 5^q: bits k - 49 to k - 1 of the chosen product are
    // zero. The window lies within bits 76 to 172 for every q up to 21.
    localparam LOW  = 76;
    localparam HIGH = 172;

    wire [HIGH-LOW:0] chosen = check_select == 2'd0 ? product_aligned[HIGH - BASE:LOW - BASE]
                             : (check_select == 2'd1 ? upper_aligned[HIGH - BASE:LOW - BASE]
                                                     : lower_aligned[HIGH - BASE:LOW - BASE]);

    wire [8:0]       window_low  = {1'b0, check_base};
    wire [8:0]       window_high = window_low + 9'd48;
    wire [HIGH-LOW:0] window_mask;

    genvar position;

    generate
        for (position = LOW; position <= HIGH; position = position + 1) begin : g_mask
            localparam [8:0] BIT = position;
            assign window_mask[position - LOW] = BIT >= window_low && BIT <= window_high;
        end
    endgenerate

    wire divisible = (chosen & window_mask) == {(HIGH - LOW + 1){1'b0}};

    wire vp_decrement = vp_decrement_given || (check && check_select == 2'd1 && divisible);

    assign vr_zeros = vr_zeros_given || (check && check_select == 2'd0 && divisible);
    assign vm_zeros = vm_zeros_given || (check && check_select == 2'd2 && divisible);

    // vp - vr and vr - vm are below 512, so nine bits of each suffice
    assign above = vp_low - vr[8:0] - {8'd0, vp_decrement};
    assign below = vr[8:0] - vm_low;

endmodule
