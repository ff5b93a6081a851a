// ============================================================================
// string_ram.v : reorder memory wrapper, 64 x 256 bits
// ============================================================================

module string_ram (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         read,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    // Enables stay low in reset and in shift so the contents survive both.
    wire active;
    wire chip_enable;
    wire write_enable;

    assign active       = rst_n & ~scan_en;
    assign chip_enable  = (read | write) & active;
    assign write_enable = write & ~read & active;

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
