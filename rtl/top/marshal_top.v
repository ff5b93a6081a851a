// ============================================================================
// marshal_top.v : Marshal-CVT top level
// ============================================================================

module marshal_top (
    // Clocks and resets
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    // Column input
    input  wire         col_valid,
    output wire         col_ready,
    input  wire [255:0] col_data,
    input  wire [3:0]   col_null,
    input  wire [2:0]   col_type,
    input  wire [1:0]   col_count,
    input  wire [5:0]   col_scale,
    input  wire         col_end,

    // String output
    output wire         str_valid,
    input  wire         str_ready,
    output wire [511:0] str_data,
    output wire [6:0]   str_count,
    output wire         str_last,

    // AHB-Lite slave
    input  wire         ahb_sel,
    input  wire [15:0]  ahb_addr,
    input  wire [1:0]   ahb_trans,
    input  wire         ahb_write,
    input  wire [2:0]   ahb_size,
    input  wire [31:0]  ahb_wdata,
    input  wire         ahb_ready,
    output wire         ahb_readyout,
    output wire         ahb_resp,
    output wire [31:0]  ahb_rdata,

    // Scan
    input  wire         scan_en,
    input  wire [21:0]  scan_in,
    output wire [21:0]  scan_out
);

    // Resets
    wire         core_reset_n;
    wire         core_reset_hclk;
    wire         hclk_reset_flag;
    wire         hclk_reset_core;

    // Lane inputs
    wire [3:0]   in_valid;
    wire [255:0] in_data;
    wire [11:0]  in_type;
    wire [23:0]  in_scale;
    wire [3:0]   in_null;
    wire [31:0]  in_tag;
    wire [3:0]   in_end;
    wire [3:0]   in_last;
    wire [3:0]   in_credit;

    // Table words
    wire         tbl_valid;
    wire [9:0]   tbl_index;
    wire [1:0]   tbl_word;
    wire [31:0]  tbl_data;

    // Lane results to the packer
    wire [3:0]   res_valid;
    wire [255:0] res_data;
    wire [3:0]   res_last;
    wire [19:0]  res_count;
    wire [31:0]  res_tag;
    wire [3:0]   res_end;
    wire [3:0]   res_null;
    wire [3:0]   res_error;
    wire [3:0]   res_fallback;
    wire [3:0]   res_hold;
    wire [7:0]   head_tag;

    // Control and status
    wire         input_enable;
    wire         input_enabled;
    wire         idle;

    // Bridge
    wire         request;
    wire         request_table;
    wire         request_write;
    wire [1:0]   request_register;
    wire         clear_error_seen;
    wire [9:0]   table_index;
    wire [127:0] table_entry;
    wire         acknowledge;
    wire         blocked;
    wire         bridge_idle;
    wire         register_read;
    wire         status_write;
    wire [1:0]   register_select;
    wire [31:0]  core_read_data;

    top_reset u_reset (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .core_blocked    (blocked),
        .hclk_reset_flag (hclk_reset_flag),
        .core_reset_n    (core_reset_n),
        .core_reset_hclk (core_reset_hclk),
        .hclk_reset_core (hclk_reset_core)
    );

    // Input enable into the core domain
    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_input_enable_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (input_enable),
        .q     (input_enabled)
    );

    top_distributor u_distributor (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .input_enabled (input_enabled),
        .col_valid     (col_valid),
        .col_ready     (col_ready),
        .col_data      (col_data),
        .col_null      (col_null),
        .col_type      (col_type),
        .col_count     (col_count),
        .col_scale     (col_scale),
        .col_end       (col_end),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_type       (in_type),
        .in_scale      (in_scale),
        .in_null       (in_null),
        .in_tag        (in_tag),
        .in_end        (in_end),
        .in_last       (in_last),
        .in_credit     (in_credit),
        .head_tag      (head_tag),
        .str_valid     (str_valid),
        .idle          (idle)
    );

    top_registers u_registers (
        .core_clk         (core_clk),
        .core_reset_n     (core_reset_n),
        .scan_en          (scan_en),
        .res_valid        (res_valid),
        .res_last         (res_last),
        .res_error        (res_error),
        .res_fallback     (res_fallback),
        .idle             (idle),
        .input_enabled    (input_enabled),
        .register_read    (register_read),
        .status_write     (status_write),
        .register_select  (register_select),
        .clear_error_seen (clear_error_seen),
        .read_data        (core_read_data)
    );

    top_bridge_core u_bridge_core (
        .core_clk         (core_clk),
        .core_reset_n     (core_reset_n),
        .scan_en          (scan_en),
        .hclk_reset_core  (hclk_reset_core),
        .request          (request),
        .request_table    (request_table),
        .request_write    (request_write),
        .request_register (request_register),
        .table_index      (table_index),
        .table_entry      (table_entry),
        .acknowledge      (acknowledge),
        .blocked          (blocked),
        .bridge_idle      (bridge_idle),
        .register_read    (register_read),
        .status_write     (status_write),
        .register_select  (register_select),
        .tbl_valid        (tbl_valid),
        .tbl_index        (tbl_index),
        .tbl_word         (tbl_word),
        .tbl_data         (tbl_data)
    );

    top_ahb_slave u_ahb_slave (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .scan_en          (scan_en),
        .ahb_sel          (ahb_sel),
        .ahb_addr         (ahb_addr),
        .ahb_trans        (ahb_trans),
        .ahb_write        (ahb_write),
        .ahb_size         (ahb_size),
        .ahb_wdata        (ahb_wdata),
        .ahb_ready        (ahb_ready),
        .ahb_readyout     (ahb_readyout),
        .ahb_resp         (ahb_resp),
        .ahb_rdata        (ahb_rdata),
        .input_enable     (input_enable),
        .core_reset_hclk  (core_reset_hclk),
        .bridge_idle      (bridge_idle),
        .hclk_reset_flag  (hclk_reset_flag),
        .acknowledge      (acknowledge),
        .core_read_data   (core_read_data),
        .request          (request),
        .request_table    (request_table),
        .request_write    (request_write),
        .request_register (request_register),
        .clear_error_seen (clear_error_seen),
        .table_index      (table_index),
        .table_entry      (table_entry)
    );

    // Lanes
    marshal_lane u_lane0 (
        .core_clk     (core_clk),
        .core_rst_n   (core_reset_n),
        .in_valid     (in_valid[0]),
        .in_data      (in_data[63:0]),
        .in_type      (in_type[2:0]),
        .in_scale     (in_scale[5:0]),
        .in_null      (in_null[0]),
        .in_tag       (in_tag[7:0]),
        .in_end       (in_end[0]),
        .in_last      (in_last[0]),
        .in_credit    (in_credit[0]),
        .tbl_valid    (tbl_valid),
        .tbl_index    (tbl_index),
        .tbl_word     (tbl_word),
        .tbl_data     (tbl_data),
        .res_valid    (res_valid[0]),
        .res_data     (res_data[63:0]),
        .res_last     (res_last[0]),
        .res_count    (res_count[4:0]),
        .res_tag      (res_tag[7:0]),
        .res_end      (res_end[0]),
        .res_null     (res_null[0]),
        .res_error    (res_error[0]),
        .res_fallback (res_fallback[0]),
        .res_hold     (res_hold[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0])
    );

    marshal_lane u_lane1 (
        .core_clk     (core_clk),
        .core_rst_n   (core_reset_n),
        .in_valid     (in_valid[1]),
        .in_data      (in_data[127:64]),
        .in_type      (in_type[5:3]),
        .in_scale     (in_scale[11:6]),
        .in_null      (in_null[1]),
        .in_tag       (in_tag[15:8]),
        .in_end       (in_end[1]),
        .in_last      (in_last[1]),
        .in_credit    (in_credit[1]),
        .tbl_valid    (tbl_valid),
        .tbl_index    (tbl_index),
        .tbl_word     (tbl_word),
        .tbl_data     (tbl_data),
        .res_valid    (res_valid[1]),
        .res_data     (res_data[127:64]),
        .res_last     (res_last[1]),
        .res_count    (res_count[9:5]),
        .res_tag      (res_tag[15:8]),
        .res_end      (res_end[1]),
        .res_null     (res_null[1]),
        .res_error    (res_error[1]),
        .res_fallback (res_fallback[1]),
        .res_hold     (res_hold[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4])
    );

    marshal_lane u_lane2 (
        .core_clk     (core_clk),
        .core_rst_n   (core_reset_n),
        .in_valid     (in_valid[2]),
        .in_data      (in_data[191:128]),
        .in_type      (in_type[8:6]),
        .in_scale     (in_scale[17:12]),
        .in_null      (in_null[2]),
        .in_tag       (in_tag[23:16]),
        .in_end       (in_end[2]),
        .in_last      (in_last[2]),
        .in_credit    (in_credit[2]),
        .tbl_valid    (tbl_valid),
        .tbl_index    (tbl_index),
        .tbl_word     (tbl_word),
        .tbl_data     (tbl_data),
        .res_valid    (res_valid[2]),
        .res_data     (res_data[191:128]),
        .res_last     (res_last[2]),
        .res_count    (res_count[14:10]),
        .res_tag      (res_tag[23:16]),
        .res_end      (res_end[2]),
        .res_null     (res_null[2]),
        .res_error    (res_error[2]),
        .res_fallback (res_fallback[2]),
        .res_hold     (res_hold[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8])
    );

    marshal_lane u_lane3 (
        .core_clk     (core_clk),
        .core_rst_n   (core_reset_n),
        .in_valid     (in_valid[3]),
        .in_data      (in_data[255:192]),
        .in_type      (in_type[11:9]),
        .in_scale     (in_scale[23:18]),
        .in_null      (in_null[3]),
        .in_tag       (in_tag[31:24]),
        .in_end       (in_end[3]),
        .in_last      (in_last[3]),
        .in_credit    (in_credit[3]),
        .tbl_valid    (tbl_valid),
        .tbl_index    (tbl_index),
        .tbl_word     (tbl_word),
        .tbl_data     (tbl_data),
        .res_valid    (res_valid[3]),
        .res_data     (res_data[255:192]),
        .res_last     (res_last[3]),
        .res_count    (res_count[19:15]),
        .res_tag      (res_tag[31:24]),
        .res_end      (res_end[3]),
        .res_null     (res_null[3]),
        .res_error    (res_error[3]),
        .res_fallback (res_fallback[3]),
        .res_hold     (res_hold[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12])
    );

    // Packer
    marshal_packer u_packer (
        .core_clk     (core_clk),
        .core_rst_n   (core_reset_n),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_last     (res_last),
        .res_count    (res_count),
        .res_tag      (res_tag),
        .res_end      (res_end),
        .res_null     (res_null),
        .res_error    (res_error),
        .res_fallback (res_fallback),
        .res_hold     (res_hold),
        .str_valid    (str_valid),
        .str_ready    (str_ready),
        .str_data     (str_data),
        .str_count    (str_count),
        .str_last     (str_last),
        .head_tag     (head_tag),
        .scan_en      (scan_en),
        .scan_in      (scan_in[19:16]),
        .scan_out     (scan_out[19:16])
    );

    // The top's own chains are stitched in the layout database.
    assign scan_out[21:20] = 2'b00;

endmodule
