// ============================================================================
// packer_reader.v : in-order record selection and reorder memory control
// ============================================================================

module packer_reader (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         str_ready,

    // Scoreboard window
    input  wire [7:0]   window_present,
    input  wire [15:0]  window_kind,
    input  wire [7:0]   window_end,
    output wire         take_valid,
    output wire [3:0]   take_count,
    output reg  [6:0]   head,
    output reg  [3:0]   window_offset,

    // Lane records
    input  wire [3:0]   record_complete,
    input  wire [27:0]  record_tag,
    input  wire [3:0]   record_end,
    output wire [3:0]   write_grant,
    output wire [3:0]   take,
    output wire [3:0]   release_capture,

    // Strings written this cycle, to the scoreboard
    output wire [1:0]   string_valid,
    output wire [11:0]  string_address,
    output wire [1:0]   string_end,
    output wire [7:0]   string_grant,

    // Reorder memories, one per tag parity
    output wire [1:0]   memory_read,
    output wire [1:0]   memory_write,
    output wire [11:0]  memory_address,
    output wire [7:0]   lane_select,
    output wire [1:0]   bypass_load,

    // Capture stage
    output reg          capture_valid,
    output wire         capture_token_run,
    output wire [3:0]   capture_count,
    output wire         capture_end,
    output wire         capture_first,
    output wire [15:0]  capture_kind,
    output wire [3:0]   slot_mode,
    output wire [3:0]   slot_kind,
    input  wire         accept_if_ready,
    input  wire         accept_if_stall,

    output reg  [7:0]   head_tag
);

    // Slot source modes
    localparam EMPTY  = 2'd0;
    localparam TOKEN  = 2'd1;
    localparam STORED = 2'd2;
    localparam LANE   = 2'd3;

    // Group descriptor fields
    localparam TOKEN_RUN        = 0;
    localparam COUNT            = 1;
    localparam ROW_END          = 5;
    localparam FIRST            = 6;
    localparam KIND             = 7;
    localparam MODE_FRONT       = 23;
    localparam LANE_FRONT       = 25;
    localparam ADDRESS_FRONT    = 27;
    localparam MODE_NEXT        = 33;
    localparam LANE_NEXT        = 35;
    localparam ADDRESS_NEXT     = 37;
    localparam DESCRIPTOR_WIDTH = 43;

    // Lane number of a one-hot lane vector, lane 0 implied by the others
    function [1:0] encode;
        input [3:1] one_hot;
        begin
            encode = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
        end
    endfunction

    // Lowest requesting lane, first among those at or after the pointer
    function [3:0] round_robin;
        input [3:0] request;
        input [3:0] from_pointer;
        reg   [3:0] after;
        reg   [3:0] chosen;
        begin
            after       = request & from_pointer;
            chosen      = |after ? after : request;
            round_robin = chosen & ~{chosen[2:0], 1'b0} & ~{chosen[1:0], 2'b0} &
                          ~{chosen[0], 3'b0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Read and capture stage state
    // ------------------------------------------------------------------------

    reg  [DESCRIPTOR_WIDTH-1:0] queue_entry0;
    reg  [DESCRIPTOR_WIDTH-1:0] queue_entry1;
    reg                         queue_write_pointer;
    reg                         queue_read_pointer;
    reg  [1:0]                  queue_level;
    reg  [DESCRIPTOR_WIDTH-1:0] capture;
    wire [DESCRIPTOR_WIDTH-1:0] read;
    wire                        read_valid;

    assign read       = queue_read_pointer ? queue_entry1 : queue_entry0;
    assign read_valid = queue_level != 2'd0;

    // Memory reads of the group at the queue head
    reg        read_fresh;
    wire       read_first;
    wire [1:0] read_mode_even;
    wire [1:0] read_mode_odd;
    wire [1:0] read_lane_even;
    wire [1:0] read_lane_odd;
    wire [5:0] read_address_even;
    wire [5:0] read_address_odd;

    assign read_first        = read[FIRST];
    assign read_mode_even    = read_first ? read[MODE_NEXT +: 2]     : read[MODE_FRONT +: 2];
    assign read_mode_odd     = read_first ? read[MODE_FRONT +: 2]    : read[MODE_NEXT +: 2];
    assign read_lane_even    = read_first ? read[LANE_NEXT +: 2]     : read[LANE_FRONT +: 2];
    assign read_lane_odd     = read_first ? read[LANE_FRONT +: 2]    : read[LANE_NEXT +: 2];
    assign read_address_even = read_first ? read[ADDRESS_NEXT +: 6]  : read[ADDRESS_FRONT +: 6];
    assign read_address_odd  = read_first ? read[ADDRESS_FRONT +: 6] : read[ADDRESS_NEXT +: 6];

    // A read is repeated every cycle until its group moves on, so the
    // memory port stays claimed while the output stalls.
    assign memory_read[0] = read_valid & ~read[TOKEN_RUN] & read_mode_even == STORED;
    assign memory_read[1] = read_valid & ~read[TOKEN_RUN] & read_mode_odd  == STORED;

    // A record left in its lane is copied over the write data bus in the
    // first cycle of its group at the queue head, which frees the lane.
    assign bypass_load[0] = read_valid & read_fresh & ~read[TOKEN_RUN] & read_mode_even == LANE;
    assign bypass_load[1] = read_valid & read_fresh & ~read[TOKEN_RUN] & read_mode_odd  == LANE;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_release
            assign release_capture[lane] = (bypass_load[0] & read_lane_even == lane) |
                                           (bypass_load[1] & read_lane_odd  == lane);
        end
    endgenerate

    // Capture stage slots by parity
    assign capture_token_run = capture[TOKEN_RUN];
    assign capture_count     = capture[COUNT +: 4];
    assign capture_end       = capture[ROW_END];
    assign capture_first     = capture[FIRST];
    assign capture_kind      = capture[KIND +: 16];

    assign slot_mode[1:0]    = capture_first ? capture[MODE_NEXT +: 2]  : capture[MODE_FRONT +: 2];
    assign slot_mode[3:2]    = capture_first ? capture[MODE_FRONT +: 2] : capture[MODE_NEXT +: 2];
    assign slot_kind[1:0]    = capture_first ? capture[KIND + 2 +: 2]   : capture[KIND +: 2];
    assign slot_kind[3:2]    = capture_first ? capture[KIND +: 2]       : capture[KIND + 2 +: 2];

    // ------------------------------------------------------------------------
    // Memory writes
    // ------------------------------------------------------------------------

    reg  [3:0] priority_even;
    reg  [3:0] priority_odd;
    wire [3:0] request_even;
    wire [3:0] request_odd;
    wire [3:0] grant_even;
    wire [3:0] grant_odd;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_request
            assign request_even[lane] = record_complete[lane] & ~record_tag[7*lane];
            assign request_odd[lane]  = record_complete[lane] &  record_tag[7*lane];
        end
    endgenerate

    // Reads win, and a bypass copy holds the write data bus
    assign memory_write[0] = |request_even & ~memory_read[0] & ~bypass_load[0];
    assign memory_write[1] = |request_odd  & ~memory_read[1] & ~bypass_load[1];

    assign grant_even      = round_robin(request_even, priority_even);
    assign grant_odd       = round_robin(request_odd,  priority_odd);
    assign write_grant     = (grant_even & {4{memory_write[0]}}) |
                             (grant_odd  & {4{memory_write[1]}});

    wire [5:0] address_even [0:4];
    wire [5:0] address_odd  [0:4];

    assign address_even[0] = 6'd0;
    assign address_odd[0]  = 6'd0;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_write_address
            assign address_even[lane+1] = address_even[lane] |
                                          (record_tag[7*lane + 1 +: 6] & {6{grant_even[lane]}});
            assign address_odd[lane+1]  = address_odd[lane] |
                                          (record_tag[7*lane + 1 +: 6] & {6{grant_odd[lane]}});
        end
    endgenerate

    assign string_valid   = memory_write;
    assign string_grant   = {grant_odd & {4{memory_write[1]}}, grant_even & {4{memory_write[0]}}};
    assign string_address = {address_odd[4], address_even[4]};
    assign string_end     = {|(grant_odd & record_end), |(grant_even & record_end)};

    assign memory_address[5:0]  = memory_read[0] ? read_address_even : string_address[5:0];
    assign memory_address[11:6] = memory_read[1] ? read_address_odd  : string_address[11:6];
    assign lane_select[3:0]     = bypass_load[0] ? 4'd1 << read_lane_even : grant_even;
    assign lane_select[7:4]     = bypass_load[1] ? 4'd1 << read_lane_odd  : grant_odd;

    // Priority masks: the lanes after the last one granted
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            priority_even <= 4'b1111;
            priority_odd  <= 4'b1111;
        end else begin
            if (memory_write[0]) begin
                priority_even <= ~(grant_even | (grant_even - 4'd1));
            end
            if (memory_write[1]) begin
                priority_odd <= ~(grant_odd | (grant_odd - 4'd1));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group selection at the head of the window
    // ------------------------------------------------------------------------

    wire [3:0] at_front;
    wire [3:0] at_next;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_match
            wire [6:0] tag;
            wire [6:0] tag_before;

            assign tag            = record_tag[7*lane +: 7];
            assign tag_before     = tag - 7'd1;
            assign at_front[lane] = record_complete[lane] & tag == head;
            assign at_next[lane]  = record_complete[lane] & tag_before == head;
        end
    endgenerate

    // Front two records
    wire       front_in_lane;
    wire       next_in_lane;
    wire       front_available;
    wire       next_available;
    wire       front_string;
    wire       next_string;
    wire       front_end;
    wire       next_end;
    wire       pair;
    wire       take_next;

    assign front_in_lane   = |at_front;
    assign next_in_lane    = |at_next;
    assign front_available = window_present[0] | front_in_lane;
    assign next_available  = window_present[1] | next_in_lane;
    assign front_string    = front_in_lane | (window_present[0] & window_kind[1:0] == 2'b00);
    assign next_string     = next_in_lane  | (window_present[1] & window_kind[3:2] == 2'b00);
    assign front_end       = front_in_lane ? |(at_front & record_end) : window_end[0];
    assign next_end        = next_in_lane  ? |(at_next  & record_end) : window_end[1];

    assign pair      = front_available & (front_string | (next_available & next_string & ~front_end));
    assign take_next = pair & next_available & ~front_end;

    // Token run of up to eight, ending at a row end
    wire [7:0] token;
    wire [7:0] run;
    wire [3:0] run_count;
    wire       run_end;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : gen_token
            assign token[position] = window_present[position] &
                                     window_kind[2*position +: 2] != 2'b00;
        end
        for (position = 1; position < 8; position = position + 1) begin : gen_run
            assign run[position] = run[position-1] & ~window_end[position-1] & token[position];
        end
    endgenerate

    // The run is a prefix, so its length is read off the thermometer code
    assign run[0]       = token[0];
    assign run_count[3] = run[7];
    assign run_count[2] = run[3] & ~run[7];
    assign run_count[1] = (run[1] & ~run[3]) | (run[5] & ~run[7]);
    assign run_count[0] = (run[0] & ~run[1]) | (run[2] & ~run[3]) |
                          (run[4] & ~run[5]) | (run[6] & ~run[7]);
    assign run_end      = |(run & window_end);

    // Descriptor
    wire                        select;
    wire [3:0]                  group_count;
    wire [1:0]                  mode_front;
    wire [1:0]                  mode_next;
    wire [5:0]                  address_next;
    wire [DESCRIPTOR_WIDTH-1:0] descriptor;

    // A record granted a write in this cycle is read back from memory
    assign mode_front = front_in_lane ? (|(at_front & write_grant) ? STORED : LANE) :
                        front_string  ? STORED : TOKEN;
    assign mode_next  = ~take_next    ? EMPTY :
                        next_in_lane  ? (|(at_next & write_grant) ? STORED : LANE) :
                        next_string   ? STORED : TOKEN;

    assign select        = front_available & queue_level != 2'd2;
    assign group_count   = pair ? {2'd0, take_next, ~take_next} : run_count;
    assign address_next  = head[6:1] + {5'd0, head[0]};

    assign descriptor[TOKEN_RUN]            = ~pair;
    assign descriptor[COUNT +: 4]           = group_count;
    assign descriptor[ROW_END]              = pair ? (take_next ? next_end : front_end) : run_end;
    assign descriptor[FIRST]                = head[0];
    assign descriptor[KIND +: 16]           = window_kind;
    assign descriptor[MODE_FRONT +: 2]      = pair ? mode_front : EMPTY;
    assign descriptor[LANE_FRONT +: 2]      = encode(at_front[3:1]);
    assign descriptor[ADDRESS_FRONT +: 6]   = head[6:1];
    assign descriptor[MODE_NEXT +: 2]       = mode_next;
    assign descriptor[LANE_NEXT +: 2]       = encode(at_next[3:1]);
    assign descriptor[ADDRESS_NEXT +: 6]    = address_next;

    assign take       = {4{select}} & ((at_front & {4{pair}}) | (at_next & {4{take_next}}));
    assign take_valid = select;
    assign take_count = group_count;

    // The head advances inside its row and carries into the next one. The
    // window offset is the new head's place in the copy of the rows from
    // the current head row. The sums are precomputed, and the lane matches
    // that decide a pair only choose among them at the end.
    wire [3:0] run_sum [0:8];
    wire [3:0] pair_sum;
    wire [3:0] column_sum;
    wire [3:0] next_row;

    assign run_sum[0] = 4'd0;

    generate
        for (position = 1; position < 9; position = position + 1) begin : gen_run_sum
            localparam [3:0] STEP = position;

            wire run_stop;

            if (position == 8) begin : gen_full
                assign run_stop = run[7];
            end else begin : gen_partial
                assign run_stop = run[position-1] & ~run[position];
            end

            assign run_sum[position] = run_sum[position-1] |
                                       (({1'b0, head[2:0]} + STEP) & {4{run_stop}});
        end
    endgenerate

    assign pair_sum   = {1'b0, head[2:0]} + (take_next ? 4'd2 : 4'd1);
    assign column_sum = ~select ? {1'b0, head[2:0]} :
                        pair    ? pair_sum :
                                  run_sum[8];
    assign next_row   = head[6:3] + 4'd1;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            head          <= 7'd0;
            window_offset <= 4'd0;
        end else begin
            head          <= {column_sum[3] ? next_row : head[6:3], column_sum[2:0]};
            window_offset <= column_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Group queue, read and capture stages
    // ------------------------------------------------------------------------

    // str_ready only selects between two precomputed outcomes here, so it
    // passes one multiplexer on its way to these flops.
    wire       go_if_ready;
    wire       go_if_stall;
    wire       fresh_push;
    wire [1:0] level_kept;
    wire [1:0] level_left;
    wire [1:0] level_if_ready;
    wire [1:0] level_if_stall;

    assign go_if_ready    = read_valid & accept_if_ready;
    assign go_if_stall    = read_valid & accept_if_stall;
    assign fresh_push     = select & queue_level == 2'd0;
    assign level_kept     = queue_level + {1'b0, select};
    assign level_left     = select ? queue_level : queue_level - 2'd1;
    assign level_if_ready = go_if_ready ? level_left : level_kept;
    assign level_if_stall = go_if_stall ? level_left : level_kept;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            queue_write_pointer <= 1'b0;
            queue_read_pointer  <= 1'b0;
            queue_level         <= 2'd0;
            read_fresh          <= 1'b0;
            capture_valid       <= 1'b0;
        end else begin
            if (select) begin
                queue_write_pointer <= ~queue_write_pointer;
            end
            queue_read_pointer <= str_ready ? queue_read_pointer ^ go_if_ready :
                                              queue_read_pointer ^ go_if_stall;
            queue_level        <= str_ready ? level_if_ready : level_if_stall;
            read_fresh         <= str_ready ? go_if_ready | fresh_push : go_if_stall | fresh_push;
            capture_valid      <= str_ready ? go_if_ready : go_if_stall;
        end
    end

    // The free entry takes the descriptor in every cycle, chosen or not, so
    // the late select stays off the enables of its 43 flops.
    always @(posedge core_clk) begin
        if (~queue_write_pointer & queue_level != 2'd2) begin
            queue_entry0 <= descriptor;
        end
        if (queue_write_pointer & queue_level != 2'd2) begin
            queue_entry1 <= descriptor;
        end
        capture <= read;
    end

    // Reorder window head seen by the distributor
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            head_tag <= 8'd0;
        end else if (capture_valid) begin
            head_tag <= head_tag + {4'd0, capture_count};
        end
    end

endmodule
