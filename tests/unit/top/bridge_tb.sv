// ============================================================================
// bridge_tb.sv : bridge reset flags, guard and idle at several clock ratios
// ============================================================================
`timescale 1ns/1ps
module bridge_tb;

    localparam TYPE_I64    = 3'd2;
    localparam ADDR_CTRL   = 16'h0004;
    localparam ADDR_INDEX  = 16'h0008;
    localparam ADDR_WORD0  = 16'h0010;
    localparam ADDR_WORD1  = 16'h0014;
    localparam ADDR_WORD2  = 16'h0018;
    localparam ADDR_WORD3  = 16'h001C;
    localparam ADDR_STATUS = 16'h0100;
    localparam ADDR_VALUES = 16'h0104;
    localparam TIMEOUT     = 4000;

    integer tc_ps, th_ps, seed;
    real    tc_half, th_half;
    reg     core_clk = 1'b0;
    reg     hclk     = 1'b0;
    reg [8*8-1:0] case_name;

    initial begin
        if (!$value$plusargs("tc_ps=%d", tc_ps)) tc_ps = 943;
        if (!$value$plusargs("th_ps=%d", th_ps)) th_ps = 2000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("case=%s", case_name)) case_name = "c2";
        tc_half = tc_ps / 2000.0;
        th_half = th_ps / 2000.0;
        fork
            forever #(tc_half) core_clk = ~core_clk;
            forever #(th_half) hclk = ~hclk;
        join
    end

    reg          core_rst_n = 1'b0;
    reg          hresetn    = 1'b0;
    reg          ahb_sel    = 1'b0;
    reg  [15:0]  ahb_addr   = 16'd0;
    reg  [1:0]   ahb_trans  = 2'd0;
    reg          ahb_write  = 1'b0;
    reg  [31:0]  ahb_wdata  = 32'd0;
    wire         ahb_readyout;
    wire         ahb_resp;
    wire [31:0]  ahb_rdata;
    reg          col_valid  = 1'b0;
    reg  [255:0] col_data   = 256'd0;
    reg  [3:0]   col_null   = 4'd0;
    reg  [1:0]   col_count  = 2'd0;
    reg          str_ready  = 1'b1;
    wire         col_ready;
    wire         str_valid;
    wire         str_last;
    wire [511:0] str_data;
    wire [6:0]   str_count;
    wire [21:0]  scan_out;

    marshal_top dut (
        .core_clk (core_clk), .core_rst_n (core_rst_n), .hclk (hclk), .hresetn (hresetn),
        .col_valid (col_valid), .col_ready (col_ready), .col_data (col_data), .col_null (col_null),
        .col_type (TYPE_I64), .col_count (col_count), .col_scale (6'd0), .col_end (1'b1),
        .str_valid (str_valid), .str_ready (str_ready), .str_data (str_data), .str_count (str_count),
        .str_last (str_last), .ahb_sel (ahb_sel), .ahb_addr (ahb_addr), .ahb_trans (ahb_trans),
        .ahb_write (ahb_write), .ahb_size (3'b010), .ahb_wdata (ahb_wdata), .ahb_ready (ahb_readyout),
        .ahb_readyout (ahb_readyout), .ahb_resp (ahb_resp), .ahb_rdata (ahb_rdata),
        .scan_en (1'b0), .scan_in (22'd0), .scan_out (scan_out));

    integer failures = 0;
    integer checks   = 0;

    task fail(input [8*80-1:0] msg);
        begin
            failures = failures + 1;
            if (failures <= 20) $display("%0.3f FAIL: %0s", $realtime, msg);
        end
    endtask

    // ------------------------------------------------------------------------
    // Table commits of every lane
    // ------------------------------------------------------------------------

    integer     commit_count [0:4095];
    reg [127:0] commit_data  [0:4095];
    real        commit_time  [0:4095];
    integer     k;

    task clear_commits;
        begin
            for (k = 0; k < 4096; k = k + 1) begin
                commit_count[k] = 0;
                commit_data[k]  = 128'd0;
                commit_time[k]  = 0.0;
            end
        end
    endtask

    task note_commit(input integer lane, input [9:0] index, input [127:0] data);
        begin
            commit_count[1024*lane + index] = commit_count[1024*lane + index] + 1;
            commit_data[1024*lane + index]  = data;
            commit_time[1024*lane + index]  = $realtime;
        end
    endtask

    always @(posedge core_clk) begin
        if (dut.u_lane0.u_table_write.tw_valid) note_commit(0, dut.u_lane0.u_table_write.tw_index, dut.u_lane0.u_table_write.tw_data);
        if (dut.u_lane1.u_table_write.tw_valid) note_commit(1, dut.u_lane1.u_table_write.tw_index, dut.u_lane1.u_table_write.tw_data);
        if (dut.u_lane2.u_table_write.tw_valid) note_commit(2, dut.u_lane2.u_table_write.tw_index, dut.u_lane2.u_table_write.tw_data);
        if (dut.u_lane3.u_table_write.tw_valid) note_commit(3, dut.u_lane3.u_table_write.tw_index, dut.u_lane3.u_table_write.tw_data);
    end

    // Every lane has the same count and data at an index
    task check_lanes_agree(input [9:0] index);
        integer lane;
        begin
            for (lane = 1; lane < 4; lane = lane + 1) begin
                if (commit_count[1024*lane + index] != commit_count[index] ||
                    commit_data[1024*lane + index] !== commit_data[index]) begin
                    $display("index %0d lane %0d count %0d data %h, lane 0 count %0d data %h", index, lane,
                             commit_count[1024*lane + index], commit_data[1024*lane + index],
                             commit_count[index], commit_data[index]);
                    fail("lanes differ on an entry");
                end
            end
        end
    endtask

    // Optional trace of the bridge
    reg trace = 1'b0;
    initial trace = $test$plusargs("trace");
    always @(dut.u_ahb_slave.request) if (trace) $display("%0.3f request %b", $realtime, dut.u_ahb_slave.request);
    always @(dut.u_bridge_core.acknowledge) if (trace) $display("%0.3f acknowledge %b", $realtime, dut.u_bridge_core.acknowledge);
    always @(hresetn) if (trace) $display("%0.3f hresetn %b", $realtime, hresetn);
    always @(core_rst_n) if (trace) $display("%0.3f core_rst_n %b", $realtime, core_rst_n);
    always @(posedge core_clk) if (trace && dut.u_bridge_core.accept)
        $display("%0.3f core accept table %b index %0d", $realtime, dut.u_bridge_core.request_table, dut.u_bridge_core.table_index);
    always @(posedge core_clk) if (trace && dut.u_lane0.u_table_write.tw_valid)
        $display("%0.3f commit index %0d data %h", $realtime, dut.u_lane0.u_table_write.tw_index, dut.u_lane0.u_table_write.tw_data);
    always @(posedge hclk) if (trace && ahb_sel && ahb_trans[1] && ahb_readyout)
        $display("%0.3f address %h write %b", $realtime, ahb_addr, ahb_write);
    reg readyout_last = 1'b1;
    always @(posedge hclk) begin
        if (trace && ahb_readyout && !readyout_last)
            $display("%0.3f data phase ends resp %b", $realtime, ahb_resp);
        readyout_last <= ahb_readyout;
    end

    // ------------------------------------------------------------------------
    // AHB-Lite transfers
    // ------------------------------------------------------------------------

    reg        x_error;
    reg [31:0] x_data;
    reg        x_hung;

    // Address phase at the next hclk edge unless now is set
    task xfer(input now, input wr, input [15:0] addr, input [31:0] data);
        integer c;
        begin
            x_hung = 1'b0;
            if (!now) begin
                @(posedge hclk);
                #0.1;
            end
            c = 0;
            while (!ahb_readyout && c < TIMEOUT) begin
                @(posedge hclk);
                #0.1;
                c = c + 1;
            end
            ahb_sel   = 1'b1;
            ahb_trans = 2'b10;
            ahb_write = wr;
            ahb_addr  = addr;
            @(posedge hclk);
            #0.1;
            ahb_sel   = 1'b0;
            ahb_trans = 2'b00;
            ahb_wdata = data;
            c = 0;
            while (!ahb_readyout && c < TIMEOUT) begin
                @(posedge hclk);
                #0.1;
                c = c + 1;
            end
            if (c >= TIMEOUT) x_hung = 1'b1;
            x_error = ahb_resp;
            x_data  = ahb_rdata;
        end
    endtask

    // Retry a core-domain read until it is answered OKAY
    task read_until_okay(input [15:0] addr);
        integer tries;
        begin
            tries = 0;
            xfer(0, 0, addr, 0);
            while (!x_hung && x_error && tries < 200) begin
                xfer(0, 0, addr, 0);
                tries = tries + 1;
            end
            if (x_hung) fail("read hung");
            else if (x_error) fail("read never answered OKAY");
        end
    endtask

    task load_words(input [9:0] index, input [127:0] entry);
        begin
            xfer(0, 1, ADDR_INDEX, {22'd0, index});
            xfer(0, 1, ADDR_WORD0, entry[31:0]);
            xfer(0, 1, ADDR_WORD1, entry[63:32]);
            xfer(0, 1, ADDR_WORD2, entry[95:64]);
        end
    endtask

    // A clean table write: OKAY, committed once by every lane, index advanced
    task clean_table_write(input [9:0] index, input [127:0] entry);
        integer tries;
        begin
            tries = 0;
            x_error = 1'b1;
            while (x_error && tries < 200) begin
                load_words(index, entry);
                xfer(0, 1, ADDR_WORD3, entry[127:96]);
                if (x_hung) begin
                    fail("table write hung");
                    tries = 200;
                end
                tries = tries + 1;
            end
            repeat (20) @(posedge core_clk);
            checks = checks + 1;
            if (x_error) fail("table write never answered OKAY");
            if (commit_count[index] < 1 || commit_data[index] !== entry) begin
                $display("index %0d count %0d data %h expected %h", index, commit_count[index], commit_data[index], entry);
                fail("clean table write not committed");
            end
            check_lanes_agree(index);
            xfer(0, 0, ADDR_INDEX, 0);
            if (x_data !== {22'd0, index + 10'd1}) begin
                $display("TBL_INDEX %h after a write at %0d", x_data, index);
                fail("TBL_INDEX not advanced");
            end
        end
    endtask

    task core_reset_pulse(input integer cycles);
        begin
            @(posedge core_clk);
            #0.1 core_rst_n = 1'b0;
            repeat (cycles) @(posedge core_clk);
            #0.1 core_rst_n = 1'b1;
        end
    endtask

    task wait_request(input integer limit);
        integer c;
        begin
            c = 0;
            while (dut.u_ahb_slave.request !== 1'b1 && c < limit) begin
                @(posedge core_clk);
                c = c + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // C2: short core reset during a pending core-domain access
    // ------------------------------------------------------------------------

    task wait_launch(input integer limit);
        integer c;
        begin
            c = 0;
            while (dut.u_ahb_slave.state !== 3'd2 && c < limit) begin
                @(posedge core_clk);
                c = c + 1;
            end
        end
    endtask

    // The reset starts at an offset of step half core cycles from the cycle
    // in which the request is launched, one hclk edge before it rises.
    task run_c2;
        integer step, step_max, kind, okay_count, error_count;
        reg [9:0]   index;
        reg [127:0] entry;
        begin
            step_max    = 24 + (6 * th_ps) / tc_ps;
            okay_count  = 0;
            error_count = 0;
            for (step = 0; step <= step_max && failures == 0; step = step + 1) begin
                for (kind = 0; kind < 2; kind = kind + 1) begin
                    clear_commits;
                    index = 10'd2 * step[8:0] + kind[0];
                    entry = {16'hC2C2, 6'd0, index, step[15:0], 16'hA5A5, 32'h1234_5678, 32'h9ABC_DEF0};
                    if (kind == 1) load_words(index, entry);
                    fork
                        begin
                            if (kind == 0) xfer(0, 0, ADDR_STATUS, 0);
                            else           xfer(0, 1, ADDR_WORD3, entry[127:96]);
                        end
                        begin
                            wait_launch(TIMEOUT);
                            #(step * tc_half);
                            core_rst_n = 1'b0;
                            repeat (2) @(posedge core_clk);
                            #0.1 core_rst_n = 1'b1;
                        end
                    join
                    checks = checks + 1;
                    if (x_hung) begin
                        $display("step %0d kind %0d: HREADYOUT low for %0d hclk cycles", step, kind, TIMEOUT);
                        fail("access hung after a short core reset");
                    end else begin
                        if (x_error) error_count = error_count + 1;
                        else         okay_count  = okay_count + 1;
                        repeat (20) @(posedge core_clk);
                        if (kind == 1) begin
                            check_lanes_agree(index);
                            if (commit_count[index] > 1) fail("entry committed twice");
                            if (commit_count[index] == 1 && commit_data[index] !== entry) fail("entry committed with wrong data");
                            if (!x_error && commit_count[index] != 1) begin
                                $display("step %0d: OKAY, %0d commits", step, commit_count[index]);
                                fail("table write OKAY but not committed");
                            end
                            // Service resumes and nothing stale is left behind
                            clean_table_write(10'd512 + index, ~entry);
                        end else begin
                            if (!x_error && x_data[31:3] != 29'd0) fail("STATUS read gave a stray value");
                            read_until_okay(ADDR_STATUS);
                        end
                    end
                end
            end
            $display("C2 reset offsets 0 to %0d half core cycles: %0d OKAY, %0d ERROR", step_max, okay_count, error_count);
        end
    endtask

    // ------------------------------------------------------------------------
    // C3: hresetn of one edge during a table write, then an access at once
    // ------------------------------------------------------------------------

    task run_c3;
        integer delay, delay_max, first;
        reg [9:0]   index;
        reg [127:0] entry;
        reg [31:0]  new_word;
        reg [9:0]   target;
        real        release_time;
        begin
            delay_max = 4 + (12 * tc_ps) / th_ps;
            for (delay = 0; delay <= delay_max && failures == 0; delay = delay + 1) begin
                for (first = 0; first < 3; first = first + 1) begin
                    clear_commits;
                    index    = 10'd3 * delay[8:0] + first[9:0];
                    entry    = {16'hA3A3, 6'd0, index, 32'hA2A2_A2A2, 32'hA1A1_A1A1, 32'hA0A0_A0A0};
                    new_word = {16'hB3B3, 6'd0, index};
                    load_words(index, entry);
                    // Leave a value other than STATUS in the core read-data register
                    read_until_okay(ADDR_VALUES);
                    fork
                        xfer(0, 1, ADDR_WORD3, entry[127:96]);
                        begin
                            wait_request(TIMEOUT);
                            @(posedge hclk);
                            repeat (delay) @(posedge hclk);
                            #0.1 hresetn = 1'b0;
                            @(posedge hclk);
                            #0.1 hresetn = 1'b1;
                        end
                    join
                    release_time = $realtime;
                    ahb_sel   = 1'b0;
                    ahb_trans = 2'b00;
                    // First access in the first cycle after hresetn rises
                    if (first == 0)      xfer(1, 1, ADDR_INDEX, 32'd1000);
                    else if (first == 1) xfer(1, 0, ADDR_STATUS, 0);
                    else                 xfer(1, 1, ADDR_WORD3, new_word);
                    checks = checks + 1;
                    repeat (30) @(posedge core_clk);
                    if (x_hung) fail("first access after hresetn hung");
                    else if (x_error) fail("first access after hresetn answered ERROR");
                    else if (first == 0) begin
                        if (commit_count[1000] != 0) fail("old burst committed at the new TBL_INDEX");
                        xfer(0, 0, ADDR_INDEX, 0);
                        if (x_data !== 32'd1000) fail("TBL_INDEX write lost");
                    end else if (first == 1) begin
                        if (x_data !== 32'h1) begin
                            $display("delay %0d: STATUS read gave %h", delay, x_data);
                            fail("first STATUS read after hresetn took a stale acknowledge");
                        end
                    end else begin
                        // The old write may have ended at the hresetn edge and
                        // advanced TBL_INDEX, so the new entry goes to the next one.
                        xfer(0, 0, ADDR_INDEX, 0);
                        target = x_data[9:0] - 10'd1;
                        if ((target != index && target != index + 10'd1) ||
                            (target != index && commit_data[index] !== entry) ||
                            commit_count[target] == 0 || commit_data[target] !== {new_word, entry[95:0]} ||
                            commit_time[target] < release_time) begin
                            $display("delay %0d: index %0d count %0d data %h, TBL_INDEX %0d", delay, index,
                                     commit_count[index], commit_data[index], x_data);
                            fail("first TBL_WORD3 write after hresetn answered OKAY but not written");
                        end
                    end
                    if (commit_count[index] != 0 && commit_data[index][95:0] !== entry[95:0]) fail("entry corrupted");
                    if (commit_count[index] > 1 && first != 2) fail("entry committed twice");
                    check_lanes_agree(index);
                    clean_table_write(10'd600 + index, ~entry);
                end
            end
            $display("C3 delays 0 to %0d hclk cycles, three first accesses each", delay_max);
        end
    endtask

    // ------------------------------------------------------------------------
    // C4: idle while a beat waits at str_valid
    // ------------------------------------------------------------------------

    integer rows_in  = 0;
    integer rows_out = 0;
    integer rows_in_late [0:3];
    integer idle_errors = 0;
    integer low_run     = 0;
    integer low_run_max = 0;
    integer merge_run     = 0;
    integer merge_run_max = 0;
    integer random_errors = 0;
    reg     monitor_on  = 1'b0;

    always @(posedge core_clk) begin
        rows_in_late[3] <= rows_in_late[2];
        rows_in_late[2] <= rows_in_late[1];
        rows_in_late[1] <= rows_in;
        if (col_valid && col_ready) rows_in = rows_in + 1;
        if (str_valid && str_ready && str_last) rows_out = rows_out + 1;
        // idle may lag a beat taken in the last two cycles
        if (monitor_on && dut.u_distributor.idle && rows_out != rows_in_late[2]) begin
            idle_errors = idle_errors + 1;
            if (idle_errors <= 5)
                $display("%0.3f idle with %0d rows in, %0d out, str_valid %b", $realtime, rows_in_late[2], rows_out, str_valid);
        end
        // str_valid low while a record is past the reorder store
        if ((dut.u_packer.u_compactor.merge_valid || dut.u_packer.u_compactor.pending ||
             dut.u_packer.u_reader.capture_valid) && !str_valid) begin
            low_run = low_run + 1;
            if (low_run > low_run_max) low_run_max = low_run;
        end else begin
            low_run = 0;
        end
        // the same after head_tag has passed the record
        if ((dut.u_packer.u_compactor.merge_valid || dut.u_packer.u_compactor.pending) && !str_valid &&
            dut.u_packer.head_tag == dut.u_distributor.reserve_tag) begin
            merge_run = merge_run + 1;
            if (merge_run > merge_run_max) merge_run_max = merge_run;
        end else begin
            merge_run = 0;
        end
    end

    task send_row(input [1:0] count, input [3:0] nulls);
        begin
            @(negedge core_clk);
            col_valid = 1'b1;
            col_count = count;
            col_null  = nulls;
            col_data  = {$random(seed), $random(seed), $random(seed), $random(seed),
                         $random(seed), $random(seed), $random(seed), $random(seed)};
            @(posedge core_clk);
            while (!col_ready) @(posedge core_clk);
            #0.1 col_valid = 1'b0;
        end
    endtask

    task run_c4;
        integer row, gap;
        begin
            rows_in_late[1] = 0;
            rows_in_late[2] = 0;
            rows_in_late[3] = 0;
            xfer(0, 1, ADDR_CTRL, 32'd1);
            repeat (20) @(posedge core_clk);

            // One null row with str_ready low
            str_ready  = 1'b0;
            monitor_on = 1'b1;
            send_row(2'd0, 4'hF);
            repeat (200) @(posedge core_clk);
            read_until_okay(ADDR_STATUS);
            checks = checks + 1;
            $display("one null row, str_ready low: str_valid %b, STATUS %h", str_valid, x_data);
            if (!str_valid) fail("the null row did not reach str_valid");
            if (x_data[0]) fail("STATUS.idle set while a beat waits at str_valid");
            @(negedge core_clk) str_ready = 1'b1;
            repeat (50) @(posedge core_clk);
            read_until_okay(ADDR_STATUS);
            checks = checks + 1;
            if (!x_data[0]) fail("STATUS.idle not set after the beat left");

            // Random rows, gaps and stalls, idle checked every cycle
            random_errors = idle_errors;
            for (row = 0; row < 600; row = row + 1) begin
                send_row($random(seed), $random(seed));
                gap = $random(seed) & 15;
                repeat (gap) begin
                    @(negedge core_clk) str_ready = (($random(seed) & 3) == 0);
                end
                if ((row % 50) == 49) begin
                    repeat (($random(seed) & 63) + 10) @(negedge core_clk) str_ready = (($random(seed) & 1) == 0);
                end
            end
            @(negedge core_clk) str_ready = 1'b1;
            repeat (500) @(posedge core_clk);
            checks = checks + 1;
            if (rows_out != rows_in) fail("rows lost");
            if (!dut.u_distributor.idle) fail("not idle at the end");
            if (idle_errors != 0) fail("idle set while a row was in flight");
            random_errors = idle_errors - random_errors;
            $display("C4 rows %0d in, %0d out, idle errors %0d (%0d in the random rows)", rows_in, rows_out, idle_errors, random_errors);
            $display("C4 longest str_valid low with a record from capture on %0d, after head_tag passed the last %0d",
                     low_run_max, merge_run_max);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        #20;
        @(posedge hclk);
        #0.1 hresetn = 1'b1;
        @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
        #400;
        clear_commits;
        $display("case %0s core_clk %0d ps hclk %0d ps", case_name, tc_ps, th_ps);
        if (case_name == "c2")      run_c2;
        else if (case_name == "c3") run_c3;
        else                        run_c4;
        if (failures == 0 && checks > 0) $display("TEST PASS %0s tc %0d th %0d: %0d checks", case_name, tc_ps, th_ps, checks);
        else                             $display("TEST FAIL %0s tc %0d th %0d: %0d failures", case_name, tc_ps, th_ps, failures);
        $finish;
    end

    initial begin
        #20000000;
        $display("TEST FAIL time limit");
        $finish;
    end

endmodule
