// ============================================================================
// top_bridge_core.v : core side of the AHB-Lite clock-domain bridge
// ============================================================================

module top_bridge_core (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         scan_en,
    input  wire         hclk_reset_core,

    // Request from the hclk side, held until acknowledged
    input  wire         request,
    input  wire         request_table,
    input  wire         request_write,
    input  wire [1:0]   request_register,
    input  wire [9:0]   table_index,
    input  wire [127:0] table_entry,
    output reg          acknowledge,
    output reg          blocked,
    output reg          bridge_idle,

    // Register block
    output wire         register_read,
    output wire         status_write,
    output wire [1:0]   register_select,

    // Table words to every lane
    output reg          tbl_valid,
    output reg  [9:0]   tbl_index,
    output reg  [1:0]   tbl_word,
    output reg  [31:0]  tbl_data
);

    // Burst cycle of the acknowledge
    // A lane writes its SRAM up to two cycles after its pin register takes the
    // last word. Raising the acknowledge only at cycle 7 makes a core reset
    // that cuts the lanes' write always come before it, so the write of
    // TBL_WORD3 gets ERROR.
    localparam [2:0] COMMIT_LAST = 3'd7;

    reg        table_busy;
    reg [2:0]  table_count;
    reg [31:0] word_select;

    wire       request_sync;
    wire       accept;
    wire       table_start;
    wire       table_send;
    wire       table_last;
    wire       table_load;
    wire       table_clk;

    // A request seen during the core reset is taken as still high, so that
    // the core side waits for it to fall before serving anything.
    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (request),
        .q     (request_sync)
    );

    // Serve nothing after a core reset until the request is seen low
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            blocked <= 1'b1;
        end else if (!request_sync) begin
            blocked <= 1'b0;
        end
    end

    // Access decode
    // Nothing is served while the hclk reset flag is high, so a request that
    // was dropped by hresetn is never taken once the flag has been seen.
    assign accept          = request_sync & ~blocked & ~hclk_reset_core & ~acknowledge & ~table_busy;
    assign table_start     = accept & request_table;
    assign register_read   = accept & ~request_table & ~request_write;
    assign status_write    = accept & ~request_table & request_write & (request_register == 2'd0);
    assign register_select = request_register;

    // Table burst
    assign table_send = table_busy & ~table_count[2];
    assign table_last = table_busy & (table_count == COMMIT_LAST);
    assign table_load = table_start | table_send;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            table_busy  <= 1'b0;
            table_count <= 3'd0;
            tbl_valid   <= 1'b0;
            tbl_word    <= 2'd0;
        end else begin
            if (table_start) begin
                table_busy <= 1'b1;
            end else if (table_last) begin
                table_busy <= 1'b0;
            end

            if (table_start) begin
                table_count <= 3'd1;
            end else if (table_busy) begin
                table_count <= table_count + 3'd1;
            end

            tbl_valid <= table_load;

            if (table_start) begin
                tbl_word <= 2'd0;
            end else if (table_send) begin
                tbl_word <= table_count[1:0];
            end
        end
    end

    always @(*) begin
        case (table_send ? table_count[1:0] : 2'd0)
            2'd0:    word_select = table_entry[31:0];
            2'd1:    word_select = table_entry[63:32];
            2'd2:    word_select = table_entry[95:64];
            default: word_select = table_entry[127:96];
        endcase
    end

    clock_gate u_table_gate (
        .clk         (core_clk),
        .enable      (table_load),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        tbl_index <= table_index;
        tbl_data  <= word_select;
    end

    // Acknowledge after the table commit time or the register access
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            acknowledge <= 1'b0;
        end else if (table_last | (accept & ~request_table)) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Idle after an hclk reset
    // Reported only while the hclk reset flag is seen, so the level that
    // releases the hclk side was formed after the request fell.
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            bridge_idle <= 1'b0;
        end else begin
            bridge_idle <= hclk_reset_core & ~request_sync & ~table_busy & ~acknowledge;
        end
    end

endmodule
