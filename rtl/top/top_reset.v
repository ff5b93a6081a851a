// ============================================================================
// top_reset.v : reset synchronizers and domain reset flags
// ============================================================================

module top_reset (
    input  wire core_clk,
    input  wire core_rst_n,
    input  wire hclk,
    input  wire hresetn,
    input  wire core_blocked,
    input  wire hclk_reset_flag,
    output wire core_reset_n,
    output wire core_reset_hclk,
    output wire hclk_reset_core
);

    // Stretch length in core_clk cycles after the core reset is released.
    // Sixteen cycles outlast a table burst taken just after a short reset,
    // so its acknowledge is seen on the hclk side before the flag falls.
    localparam STRETCH_ONES = 4'b1111;

    reg [3:0] stretch_count;
    reg       core_reset_flag;

    // Core reset
    reset_synchronizer u_core_reset (
        .clk       (core_clk),
        .raw_rst_n (core_rst_n),
        .rst_n     (core_reset_n)
    );

    // Core reset flag for the hclk side
    // The flag also stays high while the core side is blocked, that is until
    // it has seen the request low, so a reset during a request is seen at any
    // hclk rate. A reset between requests is seen through the stretch alone,
    // which covers hclk periods up to 3.7 ns.
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            stretch_count   <= STRETCH_ONES;
            core_reset_flag <= 1'b1;
        end else begin
            if (stretch_count != 4'd0) begin
                stretch_count <= stretch_count - 4'd1;
            end
            core_reset_flag <= (stretch_count != 4'd0) | core_blocked;
        end
    end

    // The hclk side assumes the core is in reset until the flag has crossed.
    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_core_reset_hclk (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_reset_flag),
        .q     (core_reset_hclk)
    );

    // hclk reset flag seen by the core side of the bridge
    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_hclk_reset_core (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (hclk_reset_flag),
        .q     (hclk_reset_core)
    );

endmodule
