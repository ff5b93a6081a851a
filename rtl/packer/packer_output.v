// ============================================================================
// packer_output.v : string port register and skid register
// ============================================================================

module packer_output (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // Beats from the compactor
    input  wire         emit,
    input  wire [511:0] emit_data,
    input  wire [6:0]   emit_count,
    input  wire         emit_last,
    output reg          skid_valid,

    // String port
    output reg          str_valid,
    input  wire         str_ready,
    output reg  [511:0] str_data,
    output reg  [6:0]   str_count,
    output reg          str_last
);

    // Skid register, loaded whenever a beat is emitted
    wire        skid_clk;
    reg [511:0] skid_data;
    reg [6:0]   skid_count;
    reg         skid_last;

    clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data  <= emit_data;
        skid_count <= emit_count;
        skid_last  <= emit_last;
    end

    // str_ready is late and has a wide fanout, so it only enables the port
    // register and chooses the skid state. Every other input is registered.
    wire load;

    assign load = ~str_valid | str_ready;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            str_valid  <= 1'b0;
            str_count  <= 7'd0;
            str_last   <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (load) begin
                str_valid <= skid_valid | emit;
            end
            if (load & (skid_valid | emit)) begin
                str_count <= skid_valid ? skid_count : emit_count;
                str_last  <= skid_valid ? skid_last  : emit_last;
            end
            skid_valid <= ~load & (skid_valid | emit);
        end
    end

    always @(posedge core_clk) begin
        if (load) begin
            str_data <= skid_valid ? skid_data : emit_data;
        end
    end

endmodule
