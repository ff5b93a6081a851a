// ============================================================================
// packer_rotator.v : places a record at a byte offset in the window
// ============================================================================

module packer_rotator (
    input  wire [199:0] record,
    input  wire [5:0]   offset,
    output wire [511:0] placed
);

    // Low offset bits are used first, as they settle first out of the adder
    wire [511:0] stage [0:6];

    assign stage[0] = {312'd0, record};

    genvar step;
    generate
        for (step = 0; step < 6; step = step + 1) begin : gen_stage
            localparam SHIFT = 8 << step;

            assign stage[step+1] = offset[step] ?
                                   {stage[step][511-SHIFT:0], stage[step][511:512-SHIFT]} :
                                   stage[step];
        end
    endgenerate

    assign placed = stage[6];

endmodule
