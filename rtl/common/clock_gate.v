// ============================================================================
// clock_gate.v : latch-based clock gate with test enable
// ============================================================================

// Synthesis replaces this module by the kit's integrated clock gate.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latch;

    always @(*) begin
        if (!clk) begin
            enable_latch = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latch;

endmodule
