// ============================================================================
// fourstate_tb.v : unknown-value check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

// Run counters are updated with blocking assignments so that the run's
// sequence sees them in the same time step.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module fourstate_tb;

    localparam CORE_HALF   = 0.4715;
    localparam HCLK_HALF   = 1.0;
    localparam LIMIT_NS    = 20000;
    localparam ROWS        = 4;

    localparam TYPE_F64    = 3'd0;
    localparam TYPE_I64    = 3'd2;
    localparam TYPE_PARSE  = 3'd3;
    localparam TYPE_BAD    = 3'd5;

    localparam ADDR_ID     = 16'h0000;
    localparam ADDR_CTRL   = 16'h0004;
    localparam ADDR_INDEX  = 16'h0008;
    localparam ADDR_WORD0  = 16'h0010;
    localparam ADDR_STATUS = 16'h0100;
    localparam ADDR_VALUES = 16'h0104;
    localparam ID_VALUE    = 32'h4D43_5654;

    // ========================================================================
    // Design
    // ========================================================================

    reg          core_clk   = 1'b0;
    reg          hclk       = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          hresetn    = 1'b0;

    reg          col_valid  = 1'b0;
    reg  [255:0] col_data   = {256{1'bx}};
    reg  [3:0]   col_null   = 4'bx;
    reg  [2:0]   col_type   = 3'bx;
    reg  [1:0]   col_count  = 2'bx;
    reg  [5:0]   col_scale  = 6'bx;
    reg          col_end    = 1'bx;
    wire         col_ready;

    reg          str_ready  = 1'b1;
    wire         str_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [511:0] str_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]   str_count;
    wire         str_last;

    reg          ahb_sel    = 1'b0;
    reg  [15:0]  ahb_addr   = 16'bx;
    reg  [1:0]   ahb_trans  = 2'b00;
    reg          ahb_write  = 1'bx;
    reg  [2:0]   ahb_size   = 3'bx;
    reg  [31:0]  ahb_wdata  = 32'bx;
    wire         ahb_readyout;
    wire         ahb_resp;
    wire [31:0]  ahb_rdata;

    // One slave on the bus, so the bus's ready is its own
    wire         ahb_ready  = ahb_readyout;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0]  scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    marshal_top dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .col_valid    (col_valid),
        .col_ready    (col_ready),
        .col_data     (col_data),
        .col_null     (col_null),
        .col_type     (col_type),
        .col_count    (col_count),
        .col_scale    (col_scale),
        .col_end      (col_end),
        .str_valid    (str_valid),
        .str_ready    (str_ready),
        .str_data     (str_data),
        .str_count    (str_count),
        .str_last     (str_last),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_wdata    (ahb_wdata),
        .ahb_ready    (ahb_ready),
        .ahb_readyout (ahb_readyout),
        .ahb_resp     (ahb_resp),
        .ahb_rdata    (ahb_rdata),
        .scan_en      (1'b0),
        .scan_in      (22'd0),
        .scan_out     (scan_out)
    );

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(HCLK_HALF) hclk     = ~hclk;

    // ========================================================================
    // Checks
    // ========================================================================

    integer failures = 0;
    integer rows_out = 0;
    reg     checking = 1'b0;

    // Each output is reported at its first unknown sample and counted after
    reg [18:0] reported = 19'd0;

    `define EXPECT_KNOWN(index, label, value) \
        if (^(value) === 1'bx) begin \
            failures = failures + 1; \
            if (!reported[index]) begin \
                reported[index] = 1'b1; \
                $display("FOURSTATE unknown from %0.3f ns: %0s = %b", $realtime, label, value); \
            end \
        end

    // Sideband fields are judged only on beats that carry them
    `define LANE_CHECK(index, lane, label) \
        `EXPECT_KNOWN(index, {label, " control"}, {lane.in_credit, lane.res_valid, lane.res_last, \
                      lane.res_end, lane.res_null, lane.res_error, lane.res_fallback}) \
        if (lane.res_valid === 1'b1) begin \
            `EXPECT_KNOWN(index + 1, {label, " res_count res_tag"}, {lane.res_count, lane.res_tag}) \
        end

    always @(negedge core_clk) begin
        if (checking) begin
            `EXPECT_KNOWN(0,  "col_ready",           col_ready)
            `EXPECT_KNOWN(1,  "str_valid",           str_valid)
            `EXPECT_KNOWN(2,  "str_last",            str_last)
            `EXPECT_KNOWN(3,  "str_count",           str_count)
            `LANE_CHECK(4,  dut.u_lane0, "u_lane0")
            `LANE_CHECK(6,  dut.u_lane1, "u_lane1")
            `LANE_CHECK(8,  dut.u_lane2, "u_lane2")
            `LANE_CHECK(10, dut.u_lane3, "u_lane3")
            `EXPECT_KNOWN(12, "u_packer.res_hold",   dut.u_packer.res_hold)
            `EXPECT_KNOWN(13, "u_packer.str_valid",  dut.u_packer.str_valid)
            `EXPECT_KNOWN(14, "u_packer.str_last",   dut.u_packer.str_last)
            `EXPECT_KNOWN(15, "u_packer.str_count",  dut.u_packer.str_count)
            `EXPECT_KNOWN(16, "u_packer.head_tag",   dut.u_packer.head_tag)
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            `EXPECT_KNOWN(17, "ahb_readyout",        ahb_readyout)
            `EXPECT_KNOWN(18, "ahb_resp",            ahb_resp)
        end
    end

    always @(posedge core_clk) begin
        if (checking && str_valid === 1'b1 && str_ready && str_last === 1'b1) begin
            rows_out = rows_out + 1;
        end
    end

    // String output stalls in a fixed pattern
    reg [7:0] stall_pattern = 8'b1011_0111;

    always @(posedge core_clk) begin
        if (checking) begin
            stall_pattern <= {stall_pattern[6:0], stall_pattern[7]};
            str_ready     <= #0.1 stall_pattern[7];
        end
    end

    // ========================================================================
    // AHB-Lite transfers
    // ========================================================================

    reg [31:0] read_data;
    reg        read_error;

    task ahb_transfer(input write, input [15:0] addr, input [31:0] wdata);
        begin
            @(posedge hclk);
            #0.1;
            ahb_sel   = 1'b1;
            ahb_trans = 2'b10;
            ahb_addr  = addr;
            ahb_write = write;
            ahb_size  = 3'b010;
            @(posedge hclk);
            while (ahb_ready !== 1'b1) begin
                @(posedge hclk);
            end
            #0.1;
            ahb_sel   = 1'b0;
            ahb_trans = 2'b00;
            ahb_addr  = 16'bx;
            ahb_write = 1'bx;
            ahb_size  = 3'bx;
            ahb_wdata = write ? wdata : 32'bx;
            @(posedge hclk);
            while (ahb_readyout !== 1'b1) begin
                @(posedge hclk);
            end
            read_data  = ahb_rdata;
            read_error = ahb_resp;
            #0.1;
            ahb_wdata  = 32'bx;
            if (read_error !== 1'b0) begin
                failures = failures + 1;
                $display("FOURSTATE AHB-Lite %0s of 0x%h answered ERROR", write ? "write" : "read", addr);
            end
        end
    endtask

    // ========================================================================
    // Column beats
    // ========================================================================

    task send_beat(input [2:0] kind, input [1:0] count, input [3:0] nulls, input last,
                   input [255:0] data);
        begin
            @(posedge core_clk);
            #0.1;
            col_valid = 1'b1;
            col_data  = data;
            col_null  = nulls;
            col_type  = kind;
            col_count = count;
            col_scale = 6'd0;
            col_end   = last;
            @(posedge core_clk);
            while (col_ready !== 1'b1) begin
                @(posedge core_clk);
            end
            #0.1;
            col_valid = 1'b0;
            col_data  = {256{1'bx}};
            col_null  = 4'bx;
            col_type  = 3'bx;
            col_count = 2'bx;
            col_scale = 6'bx;
            col_end   = 1'bx;
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        #(LIMIT_NS);
        $display("FOURSTATE FAIL: time limit of %0d ns, %0d of %0d rows out", LIMIT_NS, rows_out, ROWS);
        $finish(0);
    end

    initial begin
        // Both resets from time zero, released on their own clocks
        repeat (4) @(posedge hclk);
        #0.1 hresetn = 1'b1;
        repeat (10) @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
        checking = 1'b1;

        // The hclk side sees the core reset for several cycles longer
        repeat (16) @(posedge hclk);

        // Registers, then table entry 0 (5 to the power 0, scaled to 125 bits)
        ahb_transfer(1'b0, ADDR_ID,             32'd0);
        if (read_data !== ID_VALUE) begin
            failures = failures + 1;
            $display("FOURSTATE ID reads 0x%h", read_data);
        end
        ahb_transfer(1'b1, ADDR_CTRL,           32'd1);
        ahb_transfer(1'b0, ADDR_STATUS,         32'd0);
        ahb_transfer(1'b1, ADDR_INDEX,          32'd0);
        ahb_transfer(1'b1, ADDR_WORD0,          32'h0000_0000);
        ahb_transfer(1'b1, ADDR_WORD0 + 16'd4,  32'h0000_0000);
        ahb_transfer(1'b1, ADDR_WORD0 + 16'd8,  32'h0000_0000);
        ahb_transfer(1'b1, ADDR_WORD0 + 16'd12, 32'h1000_0000);

        // Integers, nulls and bad types, specials, one parse
        send_beat(TYPE_I64, 2'd3, 4'b0000, 1'b1,
                  {64'h8000_0000_0000_0000, 64'd1234567890123, 64'hFFFF_FFFF_FFFF_FFFF, 64'd0});
        send_beat(TYPE_I64, 2'd3, 4'b1010, 1'b0, {4{64'd7}});
        send_beat(TYPE_BAD, 2'd1, 4'b0000, 1'b1, {4{64'd0}});
        send_beat(TYPE_F64, 2'd3, 4'b0000, 1'b1,
                  {64'h7FF8_0000_0000_0000, 64'h7FF0_0000_0000_0000, 64'h8000_0000_0000_0000, 64'd0});
        // Text starts at bit 0, so the literal is written backwards ("12")
        send_beat(TYPE_PARSE, 2'd0, 4'b0000, 1'b1, {240'd0, "21"});

        wait (rows_out == ROWS);
        repeat (20) @(posedge core_clk);
        ahb_transfer(1'b0, ADDR_VALUES, 32'd0);

        if (failures == 0) begin
            $display("FOURSTATE PASS: %0d rows out, no unknown control output", rows_out);
        end else begin
            $display("FOURSTATE FAIL: %0d unknown samples or errors", failures);
        end
        $finish(0);
    end

endmodule
