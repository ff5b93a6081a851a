// ============================================================================
// reset_synchronizer.v : synchronous release of an active-low reset
// ============================================================================

// Every flop in the design has a synchronous reset, so the raw reset only
// feeds the D input of the first stage.
module reset_synchronizer (
    input  wire clk,
    input  wire raw_rst_n,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= raw_rst_n;
        stage2 <= stage1;
    end

    assign rst_n = stage2;

endmodule
