// ============================================================================
// lane_table.v : three table SRAMs and the entry register
// ============================================================================

module lane_table (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         read_request,
    input  wire [9:0]   read_index,
    output wire         read_grant,

    input  wire         write_valid,
    input  wire [9:0]   write_index,
    input  wire [127:0] write_data,

    output wire [127:0] read_word,
    output reg  [127:0] entry
);

    wire [2:0]   read_select;
    wire [2:0]   write_select;
    wire [2:0]   enable;
    wire [2:0]   write;
    wire [127:0] read_data0;
    wire [127:0] read_data1;
    wire [127:0] read_data2;
    reg  [2:0]   read_select_q;

    // SRAM selects
    assign read_select[0]  = read_index[9:8] == 2'd0;
    assign read_select[1]  = read_index[9:8] == 2'd1;
    assign read_select[2]  = read_index[9:8] == 2'd2;
    assign write_select[0] = write_valid && write_index[9:8] == 2'd0;
    assign write_select[1] = write_valid && write_index[9:8] == 2'd1;
    assign write_select[2] = write_valid && write_index[9:8] == 2'd2;

    // A write takes its SRAM for the cycle, so a read of it waits
    assign read_grant = read_request && core_rst_n && !scan_en
                        && (read_select & write_select) == 3'b000;

    // Both enables stay low during reset and scan shift, so the table keeps
    // its contents
    assign enable = (write_select | (read_select & {3{read_grant}}))
                    & {3{core_rst_n && !scan_en}};
    assign write  = write_select & {3{core_rst_n && !scan_en}};

    table_ram u_table0 (
        .clk        (core_clk),
        .enable     (enable[0]),
        .write      (write[0]),
        .address    (write_select[0] ? write_index[7:0] : read_index[7:0]),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    table_ram u_table1 (
        .clk        (core_clk),
        .enable     (enable[1]),
        .write      (write[1]),
        .address    (write_select[1] ? write_index[7:0] : read_index[7:0]),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    table_ram u_table2 (
        .clk        (core_clk),
        .enable     (enable[2]),
        .write      (write[2]),
        .address    (write_select[2] ? write_index[7:0] : read_index[7:0]),
        .write_data (write_data),
        .read_data  (read_data2)
    );

    // Entry capture
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_select_q <= 3'b000;
        end else begin
            read_select_q <= read_select & {3{read_grant}};
        end
    end

    // The macro output is not held once its enable drops, so the entry is
    // captured in the cycle after the read. The word is also given to the
    // multiplier in that cycle.
    assign read_word = read_select_q[0] ? read_data0 : (read_select_q[1] ? read_data1 : read_data2);

    always @(posedge core_clk) begin
        if (read_select_q != 3'b000) begin
            entry <= read_word;
        end
    end

endmodule
