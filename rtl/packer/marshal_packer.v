// ============================================================================
// marshal_packer.v : packer partition, reorder and string output
// ============================================================================

module marshal_packer (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // Lane results, lane l at index l
    input  wire [3:0]   res_valid,
    input  wire [255:0] res_data,
    input  wire [3:0]   res_last,
    input  wire [19:0]  res_count,
    input  wire [31:0]  res_tag,
    input  wire [3:0]   res_end,
    input  wire [3:0]   res_null,
    input  wire [3:0]   res_error,
    input  wire [3:0]   res_fallback,
    output wire [3:0]   res_hold,

    // String output
    output wire         str_valid,
    input  wire         str_ready,
    output wire [511:0] str_data,
    output wire [6:0]   str_count,
    output wire         str_last,

    // Reorder window head
    output wire [7:0]   head_tag,

    // Scan, chains stitched in the layout database
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Reset pin register
    // ------------------------------------------------------------------------

    // The reset reaches every flop and the SRAM enables, so it is registered
    // at the pin and its buffer tree gets a whole cycle.
    reg packer_rst_n;

    always @(posedge core_clk) begin
        packer_rst_n <= core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Lane assembly
    // ------------------------------------------------------------------------

    wire [3:0]   token_valid;
    wire [27:0]  token_tag;
    wire [7:0]   token_kind;
    wire [3:0]   token_end;
    wire [3:0]   record_complete;
    wire [27:0]  record_tag;
    wire [3:0]   record_end;
    wire [799:0] record_data;
    wire [3:0]   write_grant;
    wire [3:0]   take;
    wire [3:0]   release_capture;

    // Tag bit 7 is left unconnected. A tag and the tag 128 later are never
    // both in flight, so the low seven bits name a reorder slot.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            packer_assembly u_assembly (
                .core_clk        (core_clk),
                .core_rst_n      (packer_rst_n),
                .scan_en         (scan_en),
                .res_valid       (res_valid[lane]),
                .res_data        (res_data[64*lane +: 64]),
                .res_last        (res_last[lane]),
                .res_count       (res_count[5*lane +: 5]),
                .res_tag         (res_tag[8*lane +: 7]),
                .res_end         (res_end[lane]),
                .res_null        (res_null[lane]),
                .res_error       (res_error[lane]),
                .res_fallback    (res_fallback[lane]),
                .res_hold        (res_hold[lane]),
                .token_valid     (token_valid[lane]),
                .token_tag       (token_tag[7*lane +: 7]),
                .token_kind      (token_kind[2*lane +: 2]),
                .token_end       (token_end[lane]),
                .record_complete (record_complete[lane]),
                .record_tag      (record_tag[7*lane +: 7]),
                .record_end      (record_end[lane]),
                .record_data     (record_data[200*lane +: 200]),
                .write_grant     (write_grant[lane]),
                .take            (take[lane]),
                .release_capture (release_capture[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reorder window
    // ------------------------------------------------------------------------

    wire [7:0]  window_present;
    wire [15:0] window_kind;
    wire [7:0]  window_end;
    wire        take_valid;
    wire [3:0]  take_count;
    wire [6:0]  head;
    wire [3:0]  window_offset;
    wire [1:0]  string_valid;
    wire [11:0] string_address;
    wire [1:0]  string_end;
    wire [7:0]  string_grant;

    packer_scoreboard u_scoreboard (
        .core_clk       (core_clk),
        .core_rst_n     (packer_rst_n),
        .token_valid    (token_valid),
        .token_tag      (token_tag),
        .token_kind     (token_kind),
        .token_end      (token_end),
        .string_valid   (string_valid),
        .string_address (string_address),
        .string_end     (string_end),
        .record_tag     (record_tag),
        .record_end     (record_end),
        .string_grant   (string_grant),
        .take_valid     (take_valid),
        .take_count     (take_count),
        .head           (head),
        .window_offset  (window_offset),
        .window_present (window_present),
        .window_kind    (window_kind),
        .window_end     (window_end)
    );

    wire [1:0]  memory_read;
    wire [1:0]  memory_write;
    wire [11:0] memory_address;
    wire [7:0]  lane_select;
    wire [1:0]  bypass_load;
    wire        capture_valid;
    wire        capture_token_run;
    wire [3:0]  capture_count;
    wire        capture_end;
    wire        capture_first;
    wire [15:0] capture_kind;
    wire [3:0]  slot_mode;
    wire [3:0]  slot_kind;
    wire        accept_if_ready;
    wire        accept_if_stall;

    packer_reader u_reader (
        .core_clk          (core_clk),
        .core_rst_n        (packer_rst_n),
        .str_ready         (str_ready),
        .window_present    (window_present),
        .window_kind       (window_kind),
        .window_end        (window_end),
        .take_valid        (take_valid),
        .take_count        (take_count),
        .head              (head),
        .window_offset     (window_offset),
        .record_complete   (record_complete),
        .record_tag        (record_tag),
        .record_end        (record_end),
        .write_grant       (write_grant),
        .take              (take),
        .release_capture   (release_capture),
        .string_valid      (string_valid),
        .string_address    (string_address),
        .string_end        (string_end),
        .string_grant      (string_grant),
        .memory_read       (memory_read),
        .memory_write      (memory_write),
        .memory_address    (memory_address),
        .lane_select       (lane_select),
        .bypass_load       (bypass_load),
        .capture_valid     (capture_valid),
        .capture_token_run (capture_token_run),
        .capture_count     (capture_count),
        .capture_end       (capture_end),
        .capture_first     (capture_first),
        .capture_kind      (capture_kind),
        .slot_mode         (slot_mode),
        .slot_kind         (slot_kind),
        .accept_if_ready   (accept_if_ready),
        .accept_if_stall   (accept_if_stall),
        .head_tag          (head_tag)
    );

    wire [199:0] memory_data_even;
    wire [199:0] memory_data_odd;
    wire [199:0] bus_data_even;
    wire [199:0] bus_data_odd;

    packer_store u_store (
        .core_clk         (core_clk),
        .core_rst_n       (packer_rst_n),
        .scan_en          (scan_en),
        .record_data      (record_data),
        .memory_read      (memory_read),
        .memory_write     (memory_write),
        .memory_address   (memory_address),
        .lane_select      (lane_select),
        .memory_data_even (memory_data_even),
        .memory_data_odd  (memory_data_odd),
        .bus_data_even    (bus_data_even),
        .bus_data_odd     (bus_data_odd)
    );

    // ------------------------------------------------------------------------
    // Compaction and output
    // ------------------------------------------------------------------------

    wire         emit;
    wire [511:0] emit_data;
    wire [6:0]   emit_count;
    wire         emit_last;
    wire         skid_valid;

    packer_compactor u_compactor (
        .core_clk          (core_clk),
        .core_rst_n        (packer_rst_n),
        .scan_en           (scan_en),
        .capture_valid     (capture_valid),
        .capture_token_run (capture_token_run),
        .capture_count     (capture_count),
        .capture_end       (capture_end),
        .capture_first     (capture_first),
        .capture_kind      (capture_kind),
        .slot_mode         (slot_mode),
        .slot_kind         (slot_kind),
        .memory_data_even  (memory_data_even),
        .memory_data_odd   (memory_data_odd),
        .bypass_load       (bypass_load),
        .bus_data_even     (bus_data_even),
        .bus_data_odd      (bus_data_odd),
        .str_valid         (str_valid),
        .skid_valid        (skid_valid),
        .emit              (emit),
        .emit_data         (emit_data),
        .emit_count        (emit_count),
        .emit_last         (emit_last),
        .accept_if_ready   (accept_if_ready),
        .accept_if_stall   (accept_if_stall)
    );

    packer_output u_output (
        .core_clk   (core_clk),
        .core_rst_n (packer_rst_n),
        .scan_en    (scan_en),
        .emit       (emit),
        .emit_data  (emit_data),
        .emit_count (emit_count),
        .emit_last  (emit_last),
        .skid_valid (skid_valid),
        .str_valid  (str_valid),
        .str_ready  (str_ready),
        .str_data   (str_data),
        .str_count  (str_count),
        .str_last   (str_last)
    );

endmodule
