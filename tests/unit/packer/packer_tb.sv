// ============================================================================
// packer_tb.sv : self-checking unit testbench of the packer partition
// ============================================================================

`timescale 1ns/1ps

module packer_tb;

    localparam MAX_VALUES    = 40000;
    localparam LATENCY_LIMIT = 9;
    localparam STALL_TIMEOUT = 20000;

    // Contention phase: tokens ahead of the strings, cycles of writer stall,
    // and the largest spread of records started by the contending lanes
    localparam CONTEND_FIRST = 16;
    localparam CONTEND_STALL = 60;
    localparam CONTEND_SPREAD = 4;

    localparam KIND_STRING   = 0;
    localparam KIND_FALLBACK = 1;
    localparam KIND_ERROR    = 2;
    localparam KIND_NULL     = 3;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         core_clk;
    logic         core_rst_n;
    logic [3:0]   res_valid;
    logic [255:0] res_data;
    logic [3:0]   res_last;
    logic [19:0]  res_count;
    logic [31:0]  res_tag;
    logic [3:0]   res_end;
    logic [3:0]   res_null;
    logic [3:0]   res_error;
    logic [3:0]   res_fallback;
    wire  [3:0]   res_hold;
    wire          str_valid;
    logic         str_ready;
    wire  [511:0] str_data;
    wire  [6:0]   str_count;
    wire          str_last;
    wire  [7:0]   head_tag;
    logic         scan_en;
    logic [3:0]   scan_in;
    wire  [3:0]   scan_out;

    marshal_packer dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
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
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    initial core_clk = 1'b0;
    always #1 core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Values of the current phase
    // ------------------------------------------------------------------------

    int         value_kind    [MAX_VALUES];
    int         value_length  [MAX_VALUES];
    logic [7:0] value_byte    [MAX_VALUES][24];
    bit         value_end     [MAX_VALUES];
    int         value_release [MAX_VALUES];
    int         value_ready   [MAX_VALUES];
    int         value_arrive  [MAX_VALUES];
    int         value_row_end [MAX_VALUES];

    // Phase settings
    string      phase_name;
    int         values;
    bit         in_order;
    bit         check_latency;
    bit         check_no_hold;
    bit         check_record;
    int         ready_percent;
    int         latency_low;
    int         latency_high;
    int         slow_percent;
    int         slow_latency;
    int         abort_cycle;

    // Run state
    int         cycle;
    int         errors;
    int         issued;
    int         next_start;
    int         last_arrival;
    int         arrived_prefix;
    int         out_value;
    int         out_byte;
    int         head_count;
    logic [7:0] head_previous;
    int         head_seen;
    int         last_progress;
    int         worst_latency;
    int         worst_record;
    int         rows_measured;
    int         hold_cycles;
    int         widest_window;
    int         beats_out;
    int         first_out_cycle;
    int         last_out_cycle;
    int         stall_left;
    bit         stalling;

    // Lane state
    int         lane_pool     [4][$];
    bit         lane_busy     [4];
    int         lane_value    [4];
    int         lane_beat     [4];
    bit         lane_hold     [4];

    // Contention phase state
    bit         contention;
    int         contend_started [4];

    // Output protocol state
    bit         offered;
    logic [511:0] offered_data;
    logic [6:0]   offered_count;
    logic         offered_last;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %s cycle %0d: %s", phase_name, cycle, message);
        if (errors > 20) begin
            $fatal(1, "too many errors");
        end
    endtask

    function automatic int beats_of(input int value);
        if (value_kind[value] != KIND_STRING) begin
            return 1;
        end
        return (value_length[value] + 7) / 8;
    endfunction

    function automatic logic [7:0] record_byte(input int value, input int index);
        if (index == 0) begin
            case (value_kind[value])
                KIND_STRING:   return value_length[value][7:0];
                KIND_FALLBACK: return 8'hFD;
                KIND_ERROR:    return 8'hFE;
                default:       return 8'hFF;
            endcase
        end
        return value_byte[value][index-1];
    endfunction

    function automatic int record_length(input int value);
        if (value_kind[value] != KIND_STRING) begin
            return 1;
        end
        return value_length[value] + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Value generation
    // ------------------------------------------------------------------------

    // Row lengths from 1 to row_max; kinds by percentage; string lengths from
    // length_low to length_high. Bytes are random and may be zero.
    task automatic make_values(input int count, input int row_max, input int string_percent,
                               input int null_percent, input int length_low,
                               input int length_high, input int release_rate_x100);
        int row_left;
        int draw;
        int row_start;
        values   = count;
        row_left = $urandom_range(row_max, 1);
        row_start = 0;
        for (int value = 0; value < count; value++) begin
            draw = $urandom_range(99, 0);
            if (draw < string_percent) begin
                value_kind[value] = KIND_STRING;
            end else if (draw < string_percent + null_percent) begin
                value_kind[value] = KIND_NULL;
            end else if (draw[0]) begin
                value_kind[value] = KIND_ERROR;
            end else begin
                value_kind[value] = KIND_FALLBACK;
            end
            value_length[value] = $urandom_range(length_high, length_low);
            for (int index = 0; index < 24; index++) begin
                value_byte[value][index] = (index < value_length[value] &&
                                            value_kind[value] == KIND_STRING) ?
                                           8'($urandom_range(255, 0)) : 8'h00;
            end
            row_left = row_left - 1;
            value_end[value] = row_left == 0 || value == count - 1;
            if (value_end[value]) begin
                for (int member = row_start; member <= value; member++) begin
                    value_row_end[member] = value;
                end
                row_start = value + 1;
                row_left  = $urandom_range(row_max, 1);
            end
            value_release[value] = release_rate_x100 == 0 ? 0 : (value * 100) / release_rate_x100;
            value_arrive[value]  = -1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Lanes and distributor
    // ------------------------------------------------------------------------

    task automatic drive_idle(input int lane);
        res_valid[lane]              = 1'b0;
        res_data[64*lane +: 64]      = {$urandom, $urandom};
        res_tag[8*lane +: 8]         = 8'($urandom);
        res_count[5*lane +: 5]       = 5'($urandom);
        res_last[lane]               = 1'($urandom);
        res_end[lane]                = 1'($urandom);
        res_null[lane]               = 1'($urandom);
        res_error[lane]              = 1'($urandom);
        res_fallback[lane]           = 1'($urandom);
    endtask

    task automatic drive_beat(input int lane, input int value, input int beat);
        logic [63:0] data;
        for (int index = 0; index < 8; index++) begin
            data[8*index +: 8] = (value_kind[value] == KIND_STRING) ?
                                 value_byte[value][8*beat + index] : 8'h00;
        end
        res_valid[lane]              = 1'b1;
        res_data[64*lane +: 64]      = data;
        res_tag[8*lane +: 8]         = value[7:0];
        res_count[5*lane +: 5]       = (value_kind[value] == KIND_STRING) ?
                                        value_length[value][4:0] : 5'd0;
        res_last[lane]               = beat == beats_of(value) - 1;
        res_end[lane]                = value_end[value];
        res_null[lane]               = value_kind[value] == KIND_NULL;
        res_error[lane]              = value_kind[value] == KIND_ERROR;
        res_fallback[lane]           = value_kind[value] == KIND_FALLBACK;
        if (beat == beats_of(value) - 1) begin
            value_arrive[value] = cycle;
        end
    endtask

    // Drives the lane pins for cycle `cycle`.
    task automatic step_lanes();
        int  choice;
        int  value;
        bit  started;
        int  free_lanes [$];

        // Distributor, at most four values a cycle inside the tag window
        if (!in_order) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (issued < values && value_release[issued] <= cycle &&
                    issued - head_seen < 128) begin
                    choice = $urandom_range(3, 0);
                    if (contention) begin
                        choice = value_kind[issued] == KIND_STRING ? 1 + (issued / 2) % 3 : 0;
                    end
                    lane_pool[choice].push_back(issued);
                    value_ready[issued] = cycle + $urandom_range(latency_high, latency_low);
                    if ($urandom_range(99, 0) < slow_percent) begin
                        value_ready[issued] = cycle + slow_latency;
                    end
                    issued = issued + 1;
                end
            end
        end

        for (int lane = 0; lane < 4; lane++) begin
            if (lane_busy[lane]) begin
                lane_beat[lane] = lane_beat[lane] + 1;
                drive_beat(lane, lane_value[lane], lane_beat[lane]);
                if (lane_beat[lane] == beats_of(lane_value[lane]) - 1) begin
                    lane_busy[lane] = 1'b0;
                end
            end else if (!lane_hold[lane] && !in_order) begin
                started = 1'b0;
                if (lane_pool[lane].size() != 0) begin
                    choice = $urandom_range(lane_pool[lane].size() - 1, 0);
                    for (int probe = 0; probe < lane_pool[lane].size() && !started; probe++) begin
                        int entry;
                        entry = (choice + probe) % lane_pool[lane].size();
                        value = lane_pool[lane][entry];
                        if (value_ready[value] <= cycle) begin
                            lane_pool[lane].delete(entry);
                            started = 1'b1;
                        end
                    end
                end
                if (started) begin
                    if (contention && value_kind[value] == KIND_STRING) begin
                        contend_started[lane] = contend_started[lane] + 1;
                    end
                    lane_value[lane] = value;
                    lane_beat[lane]  = 0;
                    drive_beat(lane, value, 0);
                    lane_busy[lane]  = beats_of(value) > 1;
                end else begin
                    drive_idle(lane);
                end
            end else if (!lane_hold[lane]) begin
                free_lanes.push_back(lane);
            end else begin
                drive_idle(lane);
            end
        end

        // In-order scheduler: last beats arrive in tag order
        if (in_order) begin
            while (free_lanes.size() != 0 && next_start < values &&
                   value_release[next_start] <= cycle && next_start - head_seen < 128 &&
                   cycle + beats_of(next_start) - 1 >= last_arrival) begin
                int lane;
                lane = free_lanes.pop_front();
                lane_value[lane] = next_start;
                lane_beat[lane]  = 0;
                drive_beat(lane, next_start, 0);
                lane_busy[lane]  = beats_of(next_start) > 1;
                last_arrival     = cycle + beats_of(next_start) - 1;
                next_start       = next_start + 1;
            end
            while (free_lanes.size() != 0) begin
                drive_idle(free_lanes.pop_front());
            end
        end

        // Lane pin registers of res_hold
        for (int lane = 0; lane < 4; lane++) begin
            lane_hold[lane] = res_hold[lane];
        end
    endtask

    // ------------------------------------------------------------------------
    // Output checker
    // ------------------------------------------------------------------------

    // Checks the string port in cycle `cycle`, with str_ready already driven.
    task automatic check_output();
        int         transfer_cycle;
        logic [7:0] expected;
        logic [7:0] actual;
        bit         row_done;
        int         latency;
        transfer_cycle = cycle;

        if (offered && !(str_valid && str_data == offered_data &&
                         str_count == offered_count && str_last == offered_last)) begin
            fail("offered beat changed before transfer");
        end

        if (str_valid && str_ready) begin
            if (str_count == 7'd0 || str_count > 7'd64) begin
                fail($sformatf("str_count %0d out of range", str_count));
            end
            row_done = 1'b0;
            for (int index = 0; index < 64; index++) begin
                actual = str_data[8*index +: 8];
                if (index >= str_count) begin
                    if (actual != 8'h00) begin
                        fail($sformatf("byte %0d above str_count is %02x", index, actual));
                    end
                end else if (row_done) begin
                    fail("beat holds bytes of two rows");
                end else if (out_value >= values) begin
                    fail("byte beyond the last value");
                end else begin
                    expected = record_byte(out_value, out_byte);
                    if (actual != expected) begin
                        fail($sformatf("value %0d byte %0d: got %02x expected %02x",
                                       out_value, out_byte, actual, expected));
                    end
                    out_byte = out_byte + 1;
                    if (out_byte == record_length(out_value)) begin
                        // With a gap behind it, a record is not held back
                        // for later records of its row.
                        if (transfer_cycle - value_arrive[out_value] > worst_record) begin
                            worst_record = transfer_cycle - value_arrive[out_value];
                        end
                        if (check_record && transfer_cycle - value_arrive[out_value] > LATENCY_LIMIT) begin
                            fail($sformatf("value %0d left %0d cycles after it arrived",
                                           out_value, transfer_cycle - value_arrive[out_value]));
                        end
                        if (value_end[out_value]) begin
                            row_done = 1'b1;
                            latency  = transfer_cycle - value_arrive[out_value];
                            for (int member = out_value; member >= 0 &&
                                 value_row_end[member] == out_value; member--) begin
                                if (transfer_cycle - value_arrive[member] < latency) begin
                                    latency = transfer_cycle - value_arrive[member];
                                end
                            end
                            rows_measured = rows_measured + 1;
                            if (latency > worst_latency) begin
                                worst_latency = latency;
                            end
                            if (verbose && latency >= 7) begin
                                $display("  row ending at value %0d latency %0d, members:", out_value, latency);
                                for (int member = out_value; member >= 0 &&
                                     value_row_end[member] == out_value; member--) begin
                                    $display("    value %0d kind %0d length %0d arrive %0d",
                                             member, value_kind[member], value_length[member],
                                             value_arrive[member]);
                                end
                            end
                            if (check_latency && latency > LATENCY_LIMIT) begin
                                fail($sformatf("row ending at value %0d left %0d cycles after its last result",
                                               out_value, latency));
                            end
                        end
                        out_value = out_value + 1;
                        out_byte  = 0;
                    end
                end
            end
            if (str_last != row_done) begin
                fail($sformatf("str_last %0d but row end %0d", str_last, row_done));
            end
            beats_out = beats_out + 1;
            if (first_out_cycle < 0) begin
                first_out_cycle = transfer_cycle;
            end
            last_out_cycle = transfer_cycle;
            last_progress  = cycle;
        end

        offered = str_valid && !str_ready;
        offered_data  = str_data;
        offered_count = str_count;
        offered_last  = str_last;
    endtask

    // Reorder window head: moves forward by at most one group a cycle and
    // never passes a value that has not fully arrived.
    task automatic check_head();
        int step;
        step = (int'(head_tag) - int'(head_previous) + 256) % 256;
        if (step > 8) begin
            fail($sformatf("head_tag jumped by %0d", step));
        end
        head_count    = head_count + step;
        head_previous = head_tag;
        while (arrived_prefix < values && value_arrive[arrived_prefix] >= 0 &&
               value_arrive[arrived_prefix] < cycle) begin
            arrived_prefix = arrived_prefix + 1;
        end
        if (head_count > arrived_prefix) begin
            fail($sformatf("head_tag counts %0d values, only %0d have arrived",
                           head_count, arrived_prefix));
        end
        if (out_value > head_count) begin
            fail($sformatf("value %0d left before head_tag passed it", out_value - 1));
        end
        if (head_count - head_seen > 0) begin
            last_progress = cycle;
        end
        if ((in_order ? next_start : issued) - head_count > widest_window) begin
            widest_window = (in_order ? next_start : issued) - head_count;
        end
        head_seen = head_count;
    endtask

    // The lane buffers are not visible at the pins: an overflow shows as a
    // lost or changed record in the output check.
    task automatic check_buffers();
        int most;
        int least;
        if (scan_out !== 4'd0) begin
            fail("scan_out not tied low");
        end

        // Round robin: no contending lane falls behind the others
        if (contention && cycle < CONTEND_STALL) begin
            most  = contend_started[1];
            least = contend_started[1];
            for (int lane = 2; lane < 4; lane++) begin
                most  = contend_started[lane] > most ? contend_started[lane] : most;
                least = contend_started[lane] < least ? contend_started[lane] : least;
            end
            if (most - least > CONTEND_SPREAD) begin
                fail($sformatf("lanes 1 to 3 have started %0d, %0d and %0d records for one SRAM",
                               contend_started[1], contend_started[2], contend_started[3]));
                contention = 1'b0;
            end
        end
        if (res_hold != 4'd0 && cycle > 2) begin
            hold_cycles = hold_cycles + 1;
            if (check_no_hold) begin
                fail("res_hold raised at the planned throughput");
            end
        end
    endtask

    task automatic drive_ready();
        if (contention && cycle < CONTEND_STALL) begin
            str_ready = 1'b0;
        end else if (ready_percent >= 100) begin
            str_ready = 1'b1;
        end else begin
            if (stall_left == 0) begin
                stalling   = $urandom_range(99, 0) >= ready_percent;
                stall_left = $urandom_range(stalling ? 12 : 20, 1);
            end
            stall_left = stall_left - 1;
            str_ready = stalling ? 1'b0 : 1'($urandom_range(99, 0) < ready_percent);
        end
    endtask

    // ------------------------------------------------------------------------
    // Phase runner
    // ------------------------------------------------------------------------

    task automatic reset_state();
        issued         = 0;
        next_start     = 0;
        last_arrival   = -1;
        arrived_prefix = 0;
        out_value      = 0;
        out_byte       = 0;
        head_count     = 0;
        head_previous  = 8'd0;
        head_seen      = 0;
        worst_latency  = 0;
        worst_record   = 0;
        rows_measured  = 0;
        hold_cycles    = 0;
        widest_window  = 0;
        beats_out      = 0;
        first_out_cycle = -1;
        last_out_cycle = 0;
        stall_left     = 0;
        stalling       = 1'b0;
        offered        = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_pool[lane].delete();
            lane_busy[lane] = 1'b0;
            lane_hold[lane] = 1'b0;
            contend_started[lane] = 0;
        end
    endtask

    // Holds reset for `length` rising edges with random lane pins. The phase
    // releases it at the falling edge where this task returns. The reset
    // reaches the port register one edge after the pin register takes it.
    task automatic apply_reset(input int length);
        core_rst_n = 1'b0;
        for (int index = 0; index < length; index++) begin
            @(negedge core_clk);
            if (index > 0 && str_valid !== 1'b0) begin
                fail("str_valid high during reset");
            end
            for (int lane = 0; lane < 4; lane++) begin
                drive_idle(lane);
            end
            str_ready = 1'($urandom);
        end
    endtask

    // The bench works at falling edges: outputs of the cycle are settled and
    // inputs driven now are taken at the next rising edge. Cycle 1 is the
    // cycle in which reset is released. The packer registers its reset at the
    // pin, as the lanes do, so lanes present their first beat in cycle 2.
    task automatic run_phase();
        reset_state();
        cycle = 0;
        last_progress = 0;
        forever begin
            cycle = cycle + 1;
            if (cycle > 1) begin
                @(negedge core_clk);
            end
            core_rst_n = 1'b1;
            if (cycle == 1) begin
                for (int lane = 0; lane < 4; lane++) begin
                    drive_idle(lane);
                end
            end else begin
                step_lanes();
            end
            drive_ready();
            check_output();
            check_head();
            check_buffers();
            if (cycle <= 2 && str_valid !== 1'b0) begin
                fail("str_valid high within two cycles of reset");
            end
            if (cycle <= 2 && head_tag !== 8'd0) begin
                fail("head_tag not zero after reset");
            end
            if (abort_cycle > 0 && cycle == abort_cycle) begin
                $display("phase %-12s aborted by reset at cycle %0d after %0d values out",
                         phase_name, cycle, out_value);
                return;
            end
            if (out_value == values && head_count == values && !str_valid) begin
                break;
            end
            if (cycle - last_progress > STALL_TIMEOUT) begin
                fail($sformatf("no progress, %0d of %0d values out", out_value, values));
                break;
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_busy[lane] || lane_pool[lane].size() != 0) begin
                fail("lane still holds results at the end");
            end
        end
        if (out_value != values) begin
            fail($sformatf("only %0d of %0d values came out", out_value, values));
        end
        $display("phase %-12s values %6d rows %6d beats %6d cycles %7d worst latency row %3d value %3d widest window %0d hold cycles %0d values/kcycle %0d",
                 phase_name, values, rows_measured, beats_out, cycle, worst_latency, worst_record,
                 widest_window, hold_cycles,
                 (last_out_cycle > 0) ? (values * 1000) / (last_out_cycle + 1) : 0);
    endtask

    task automatic configure(input string name, input bit ordered, input bit latency_checked,
                             input int ready, input int low, input int high,
                             input int slow, input int slow_cycles);
        phase_name    = name;
        in_order      = ordered;
        check_latency = latency_checked;
        check_no_hold = 1'b0;
        check_record  = 1'b0;
        ready_percent = ready;
        latency_low   = low;
        latency_high  = high;
        slow_percent  = slow;
        slow_latency  = slow_cycles;
        abort_cycle   = 0;
    endtask

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    string selected;
    int    scale;
    bit    verbose;

    initial begin
        errors       = 0;
        contention   = 1'b0;
        core_rst_n   = 1'b0;
        str_ready    = 1'b0;
        scan_en      = 1'b0;
        scan_in      = 4'd0;
        res_valid    = 4'd0;
        if (!$value$plusargs("phase=%s", selected)) begin
            selected = "all";
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("scale=%d", scale)) begin
            scale = 1;
        end

        // Nine rows of four nulls in tag order, all released at once
        if (selected == "all" || selected == "nulls") begin
            configure("nulls", 1'b1, 1'b1, 100, 0, 0, 0, 0);
            make_values(36, 4, 0, 100, 1, 1, 0);
            for (int value = 0; value < 36; value++) begin
                value_kind[value] = KIND_NULL;
                value_end[value]  = (value % 4) == 3;
                value_row_end[value] = value | 3;
            end
            apply_reset(3);
            run_phase();
            configure("nulls_long", 1'b1, 1'b1, 100, 0, 0, 0, 0);
            make_values(4000 * scale, 4, 0, 100, 1, 1, 0);
            for (int value = 0; value < values; value++) begin
                value_kind[value] = KIND_NULL;
                value_end[value]  = (value % 4) == 3;
                value_row_end[value] = value | 3;
            end
            apply_reset(3);
            run_phase();
        end

        // Mixed rows in tag order at the planned rate
        if (selected == "all" || selected == "mixed") begin
            configure("mixed", 1'b1, 1'b1, 100, 0, 0, 0, 0);
            make_values(6000 * scale, 8, 45, 25, 1, 24, 67);
            apply_reset(3);
            run_phase();
        end

        // Values twelve cycles apart: each must leave on its own
        if (selected == "all" || selected == "sparse") begin
            configure("sparse", 1'b1, 1'b1, 100, 0, 0, 0, 0);
            check_record = 1'b1;
            make_values(1000 * scale, 8, 50, 25, 1, 24, 8);
            apply_reset(3);
            run_phase();
        end

        // Long strings in tag order at the planned rate
        if (selected == "all" || selected == "long") begin
            configure("long", 1'b1, 1'b1, 100, 0, 0, 0, 0);
            make_values(6000 * scale, 4, 100, 0, 17, 24, 67);
            apply_reset(3);
            run_phase();
        end

        // Planned throughput, 24-byte strings, no hold expected
        if (selected == "all" || selected == "throughput") begin
            configure("throughput", 1'b1, 1'b1, 100, 0, 0, 0, 0);
            check_no_hold = 1'b1;
            make_values(8000 * scale, 6, 100, 0, 24, 24, 67);
            apply_reset(3);
            run_phase();
        end

        // Random lane order and latency, random stalls
        if (selected == "all" || selected == "random") begin
            configure("random", 1'b0, 1'b0, 70, 1, 40, 1, 150);
            make_values(20000 * scale, 8, 50, 20, 1, 24, 0);
            apply_reset(3);
            run_phase();
            configure("random_fast", 1'b0, 1'b0, 85, 0, 6, 0, 0);
            make_values(20000 * scale, 5, 60, 20, 1, 24, 0);
            apply_reset(3);
            run_phase();
        end

        // Lanes start whenever allowed, heavy stalls: hold and buffer depth
        if (selected == "all" || selected == "burst") begin
            configure("burst", 1'b0, 1'b0, 35, 0, 0, 0, 0);
            make_values(15000 * scale, 3, 90, 5, 1, 24, 0);
            apply_reset(3);
            run_phase();
            configure("burst_short", 1'b0, 1'b0, 50, 0, 2, 0, 0);
            make_values(15000 * scale, 2, 100, 0, 1, 8, 0);
            apply_reset(3);
            run_phase();
        end

        // One slow result in a hundred fills the reorder window
        if (selected == "all" || selected == "window") begin
            configure("window", 1'b0, 1'b0, 90, 0, 10, 1, 400);
            make_values(20000 * scale, 6, 50, 30, 1, 24, 0);
            apply_reset(3);
            run_phase();
        end

        // Lanes 1 to 3 send one-beat strings of odd tags as fast as they
        // may while the writer stalls, so all three wait for the odd SRAM.
        // Lane 0 sends the tokens of the even tags, and the first tags are
        // tokens, so no read of that SRAM is waiting at the head.
        if (selected == "all" || selected == "contention") begin
            configure("contention", 1'b0, 1'b0, 100, 0, 0, 0, 0);
            make_values(128, 8, 100, 0, 1, 8, 0);
            for (int value = 0; value < values; value++) begin
                if (value < CONTEND_FIRST || value % 2 == 0) begin
                    value_kind[value] = KIND_NULL;
                end
            end
            contention = 1'b1;
            apply_reset(3);
            run_phase();
            $display("phase contention records started by lanes 1 to 3: %0d %0d %0d", contend_started[1],
                     contend_started[2], contend_started[3]);
            contention = 1'b0;
        end

        // Reset in mid-traffic, then a new stream from tag 0
        if (selected == "all" || selected == "reset") begin
            for (int round = 0; round < 4; round++) begin
                configure("reset_abort", 1'b0, 1'b0, 60, 0, 30, 1, 100);
                make_values(4000, 6, 50, 20, 1, 24, 0);
                abort_cycle = $urandom_range(1500, 200);
                apply_reset(3);
                run_phase();
                configure("reset_after", 1'b0, 1'b0, 80, 0, 8, 0, 0);
                make_values(3000, 6, 50, 20, 1, 24, 0);
                apply_reset(2 + round);
                run_phase();
            end
        end

        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
