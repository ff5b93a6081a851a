// ============================================================================
// lane_rate_tb.sv : rate of one lane on its own ports, never held
// ============================================================================

// The table is loaded, res_hold stays low, and a one-beat value is sent in
// every cycle in which the lane has a credit: first 3,000 random 64-bit
// patterns as F64, then 2,000 random 32-bit patterns as F32. For each type
// the bench prints the mean number of cycles between the last beats of
// results 200 to the last. Results are not checked here; the lane bench
// (Marshal-CVT verification, section 9) checks them.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */

module lane_rate_tb;

    localparam int          CREDITS       = 8;
    localparam int          TABLE_ENTRIES = 768;
    localparam int          SETTLE        = 200;
    localparam int          WAIT_LIMIT    = 20000;
    localparam logic [2:0]  TYPE_F64      = 3'd0;
    localparam logic [2:0]  TYPE_F32      = 3'd1;

    logic        core_clk     = 1'b0;
    logic        core_rst_n   = 1'b0;
    logic        in_valid     = 1'b0;
    logic [63:0] in_data      = '0;
    logic [2:0]  in_type      = '0;
    logic [5:0]  in_scale     = '0;
    logic        in_null      = 1'b0;
    logic [7:0]  in_tag       = '0;
    logic        in_end       = 1'b0;
    logic        in_last      = 1'b0;
    wire         in_credit;
    logic        tbl_valid    = 1'b0;
    logic [9:0]  tbl_index    = '0;
    logic [1:0]  tbl_word     = '0;
    logic [31:0] tbl_data     = '0;
    wire         res_valid;
    wire  [63:0] res_data;
    wire         res_last;
    wire  [4:0]  res_count;
    wire  [7:0]  res_tag;
    wire         res_end;
    wire         res_null;
    wire         res_error;
    wire         res_fallback;
    logic        res_hold     = 1'b0;
    logic        scan_en      = 1'b0;
    logic [3:0]  scan_in      = '0;
    wire  [3:0]  scan_out;

    marshal_lane dut (.*);

    logic [127:0] table_words [TABLE_ENTRIES];
    int           seed        = 1;
    int           credits     = CREDITS;
    int           cycle       = 0;
    int           results     = 0;
    int           first_cycle = 0;
    int           last_cycle  = 0;
    bit           failed      = 1'b0;

    always #0.5 core_clk = ~core_clk;

    // Inputs change a quarter period after the rising edge
    task automatic next_cycle();
        @(posedge core_clk);
        cycle = cycle + 1;
        if (in_credit) begin
            credits = credits + 1;
        end
        if (core_rst_n && res_valid && res_last) begin
            results = results + 1;
            if (results == SETTLE) begin
                first_cycle = cycle;
            end
            last_cycle = cycle;
        end
        #0.25;
    endtask

    task automatic measure(input logic [2:0] kind, input string name, input int count);
        int waited;
        results = 0;
        for (int k = 0; k < count; k++) begin
            while (credits == 0) begin
                in_valid = 1'b0;
                next_cycle();
            end
            in_valid = 1'b1;
            in_type  = kind;
            in_data  = kind == TYPE_F32 ? {32'h0, $urandom} : {$urandom, $urandom};
            in_tag   = in_tag + 8'd1;
            in_last  = 1'b1;
            credits  = credits - 1;
            next_cycle();
        end
        in_valid = 1'b0;
        waited   = 0;
        while (results < count && waited < WAIT_LIMIT) begin
            next_cycle();
            waited = waited + 1;
        end
        if (results != count) begin
            $display("ERROR %s: %0d of %0d results came out", name, results, count);
            failed = 1'b1;
        end else begin
            $display("FIGURE %s_cycles_per_value %0.3f", name,
                     real'(last_cycle - first_cycle) / real'(count - SETTLE));
        end
        repeat (50) next_cycle();
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $readmemh("tests/cases/table.hex", table_words);
        if (table_words[0] !== 128'h1000_0000_0000_0000_0000_0000_0000_0000) begin
            $display("ERROR tests/cases/table.hex is missing or not the table");
            $display("BENCH FAIL");
            $finish;
        end
        repeat (4) next_cycle();
        core_rst_n = 1'b1;
        next_cycle();
        for (int index = 0; index < TABLE_ENTRIES; index++) begin
            for (int word = 0; word < 4; word++) begin
                tbl_valid = 1'b1;
                tbl_index = 10'(index);
                tbl_word  = 2'(word);
                tbl_data  = table_words[index][32*word +: 32];
                next_cycle();
            end
        end
        tbl_valid = 1'b0;
        repeat (10) next_cycle();
        measure(TYPE_F64, "f64", 3000);
        measure(TYPE_F32, "f32", 2000);
        if (failed) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
