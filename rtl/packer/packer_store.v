// ============================================================================
// packer_store.v : reorder memories and their write data buses
// ============================================================================

module packer_store (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // Lane records
    input  wire [799:0] record_data,

    // Memory control, one port per tag parity
    input  wire [1:0]   memory_read,
    input  wire [1:0]   memory_write,
    input  wire [11:0]  memory_address,
    input  wire [7:0]   lane_select,

    // Read data and write data buses
    output wire [199:0] memory_data_even,
    output wire [199:0] memory_data_odd,
    output wire [199:0] bus_data_even,
    output wire [199:0] bus_data_odd
);

    // A bus carries the record being written or the record copied for a
    // bypass, never both in one cycle.
    assign bus_data_even = (record_data[199:0]   & {200{lane_select[0]}}) |
                           (record_data[399:200] & {200{lane_select[1]}}) |
                           (record_data[599:400] & {200{lane_select[2]}}) |
                           (record_data[799:600] & {200{lane_select[3]}});
    assign bus_data_odd  = (record_data[199:0]   & {200{lane_select[4]}}) |
                           (record_data[399:200] & {200{lane_select[5]}}) |
                           (record_data[599:400] & {200{lane_select[6]}}) |
                           (record_data[799:600] & {200{lane_select[7]}});

    // Bits above the 25-byte record are written as zero and not read back
    wire [255:0] read_data_even;
    wire [255:0] read_data_odd;

    string_ram u_even (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .read       (memory_read[0]),
        .write      (memory_write[0]),
        .address    (memory_address[5:0]),
        .write_data ({56'd0, bus_data_even}),
        .read_data  (read_data_even)
    );

    string_ram u_odd (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .read       (memory_read[1]),
        .write      (memory_write[1]),
        .address    (memory_address[11:6]),
        .write_data ({56'd0, bus_data_odd}),
        .read_data  (read_data_odd)
    );

    assign memory_data_even = read_data_even[199:0];
    assign memory_data_odd  = read_data_odd[199:0];

endmodule
