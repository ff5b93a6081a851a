// ============================================================================
// packer_scoreboard.v : per-tag arrival state of the reorder window
// ============================================================================

module packer_scoreboard (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // Tokens from the lane pin registers
    input  wire [3:0]   token_valid,
    input  wire [27:0]  token_tag,
    input  wire [7:0]   token_kind,
    input  wire [3:0]   token_end,

    // Strings written to the reorder memory of each parity, with the lane
    // records and the one-hot lane grants they come from
    input  wire [1:0]   string_valid,
    input  wire [11:0]  string_address,
    input  wire [1:0]   string_end,
    input  wire [27:0]  record_tag,
    input  wire [3:0]   record_end,
    input  wire [7:0]   string_grant,

    // Records taken by the selector, and the window head
    input  wire         take_valid,
    input  wire [3:0]   take_count,
    input  wire [6:0]   head,
    input  wire [3:0]   window_offset,

    // Eight entries from the head
    output wire [7:0]   window_present,
    output wire [15:0]  window_kind,
    output wire [7:0]   window_end
);

    integer      index;
    reg  [127:0] present;
    reg  [255:0] kind;
    reg  [127:0] row_end;

    // Taken entries are cleared one cycle late. They lie below the head by
    // then, where the window never looks, and their tags cannot return
    // before the distributor has seen head_tag pass them.
    reg        clear;
    reg  [3:0] clear_count;
    reg  [6:0] clear_base;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            clear <= 1'b0;
        end else begin
            clear <= take_valid;
        end
    end

    always @(posedge core_clk) begin
        clear_count <= take_count;
        clear_base  <= head;
    end

    // Clear mask over the two rows of eight that held the window
    wire [15:0] low_select;
    wire [15:0] high_select;
    wire [7:0]  window_clear;
    wire [15:0] span_clear;

    assign low_select  = 16'd1 << clear_base[6:3];
    assign high_select = {low_select[14:0], low_select[15]};

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : gen_window_clear
            assign window_clear[position] = clear & (clear_count > position);
        end
    endgenerate

    assign span_clear = {8'd0, window_clear} << clear_base[2:0];

    // Set decode, row and column one-hot for every source
    wire [15:0] token_row     [0:3];
    wire [7:0]  token_column  [0:3];
    wire [15:0] string_row    [0:1];
    wire [3:0]  string_column [0:1];

    genvar source;
    generate
        for (source = 0; source < 4; source = source + 1) begin : gen_token_decode
            assign token_row[source]    = {15'd0, token_valid[source]} << token_tag[7*source + 3 +: 4];
            assign token_column[source] = 8'd1 << token_tag[7*source +: 3];
        end
        for (source = 0; source < 2; source = source + 1) begin : gen_string_decode
            assign string_row[source]    = {15'd0, string_valid[source]} << string_address[6*source + 2 +: 4];
            assign string_column[source] = 4'd1 << string_address[6*source +: 2];
        end
    endgenerate

    // Entries
    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : gen_entry
            localparam ROW    = entry / 8;
            localparam PARITY = entry % 2;
            localparam COLUMN = entry % 8;

            wire [3:0] token_hit;
            wire       string_hit;
            wire       set;
            wire       cleared;
            wire [1:0] set_kind;
            wire       set_end;

            assign token_hit[0] = token_row[0][ROW] & token_column[0][COLUMN];
            assign token_hit[1] = token_row[1][ROW] & token_column[1][COLUMN];
            assign token_hit[2] = token_row[2][ROW] & token_column[2][COLUMN];
            assign token_hit[3] = token_row[3][ROW] & token_column[3][COLUMN];
            assign string_hit   = string_row[PARITY][ROW] & string_column[PARITY][COLUMN / 2];

            assign set      = |token_hit | string_hit;
            assign set_kind = ({2{token_hit[0]}} & token_kind[1:0]) |
                              ({2{token_hit[1]}} & token_kind[3:2]) |
                              ({2{token_hit[2]}} & token_kind[5:4]) |
                              ({2{token_hit[3]}} & token_kind[7:6]);
            assign set_end  = (token_hit[0] & token_end[0]) |
                              (token_hit[1] & token_end[1]) |
                              (token_hit[2] & token_end[2]) |
                              (token_hit[3] & token_end[3]) |
                              (string_hit & string_end[PARITY]);
            assign cleared  = (low_select[ROW]  & span_clear[COLUMN]) |
                              (high_select[ROW] & span_clear[8 + COLUMN]);

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    present[entry] <= 1'b0;
                end else begin
                    present[entry] <= (present[entry] | set) & ~cleared;
                end
            end

            always @(posedge core_clk) begin
                if (set) begin
                    kind[2*entry +: 2] <= set_kind;
                    row_end[entry]     <= set_end;
                end
            end
        end
    endgenerate

    // Window copy: the three rows from the head row as of the next cycle.
    // The head moves by at most eight, so the next window lies inside
    // them, and the selector reads it without decoding the full array.
    // When the head enters a new row the copy moves up one row and takes
    // the row after it from the array; records arriving in the cycle are
    // placed into the copy directly, beside the array.
    wire [511:0] rows;
    wire [15:0]  ahead_select;
    wire [31:0]  gathered [0:16];
    wire [95:0]  carried;
    wire [95:0]  arriving;
    wire [23:0]  arriving_hit;
    wire         moved;
    reg  [95:0]  copy;

    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : gen_row_pack
            assign rows[4*entry +: 4] = {row_end[entry], kind[2*entry +: 2], present[entry]};
        end
    endgenerate

    assign moved        = window_offset[3];
    assign ahead_select = 16'd1 << (head[6:3] + 4'd2);
    assign gathered[0]  = 32'd0;

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : gen_gather
            assign gathered[row+1] = gathered[row] | (rows[32*row +: 32] & {32{ahead_select[row]}});
        end
    endgenerate

    assign carried = moved ? {gathered[16], copy[95:32]} : copy;

    // Arrivals by their place in the copy. Lane records are placed ahead of
    // the write grant, which then only chooses among them.
    wire [23:0] token_place  [0:3];
    wire [23:0] lane_place   [0:3];
    wire [23:0] string_place [0:1];

    generate
        for (source = 0; source < 4; source = source + 1) begin : gen_place
            wire [3:0] token_distance;
            wire [3:0] lane_distance;

            assign token_distance      = token_tag[7*source + 3 +: 4] - head[6:3];
            assign token_place[source] = (token_valid[source] & token_distance < 4'd3) ?
                                         24'd1 << {token_distance[1:0], token_tag[7*source +: 3]} :
                                         24'd0;
            assign lane_distance       = record_tag[7*source + 3 +: 4] - head[6:3];
            assign lane_place[source]  = (lane_distance < 4'd3) ?
                                         24'd1 << {lane_distance[1:0], record_tag[7*source +: 3]} :
                                         24'd0;
        end
        for (source = 0; source < 2; source = source + 1) begin : gen_string_place
            assign string_place[source] =
                (lane_place[0] & {24{string_grant[4*source]}})     |
                (lane_place[1] & {24{string_grant[4*source + 1]}}) |
                (lane_place[2] & {24{string_grant[4*source + 2]}}) |
                (lane_place[3] & {24{string_grant[4*source + 3]}});
        end
        for (position = 0; position < 24; position = position + 1) begin : gen_arriving
            localparam PARITY = position % 2;

            wire [3:0] token_hit;
            wire       string_hit;
            wire       string_row_end;

            assign token_hit[0]   = token_place[0][position];
            assign token_hit[1]   = token_place[1][position];
            assign token_hit[2]   = token_place[2][position];
            assign token_hit[3]   = token_place[3][position];
            assign string_hit     = string_place[PARITY][position];
            assign string_row_end = |(string_grant[4*PARITY +: 4] & record_end);

            assign arriving_hit[position] = |token_hit | string_hit;
            assign arriving[4*position +: 4] =
                ({4{token_hit[0]}} & {token_end[0], token_kind[1:0], 1'b1}) |
                ({4{token_hit[1]}} & {token_end[1], token_kind[3:2], 1'b1}) |
                ({4{token_hit[2]}} & {token_end[2], token_kind[5:4], 1'b1}) |
                ({4{token_hit[3]}} & {token_end[3], token_kind[7:6], 1'b1}) |
                ({4{string_hit}}   & {string_row_end, 2'b00, 1'b1});
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            copy <= 96'd0;
        end else begin
            for (index = 0; index < 24; index = index + 1) begin
                copy[4*index +: 4] <= arriving_hit[index] ? arriving[4*index +: 4] :
                                                            carried[4*index +: 4];
            end
        end
    end

    // Window read at the head's offset inside the copy
    generate
        for (position = 0; position < 8; position = position + 1) begin : gen_window
            wire [3:0] picked;

            assign picked = copy[4*(position + window_offset) +: 4];

            assign window_present[position]     = picked[0];
            assign window_kind[2*position +: 2] = picked[2:1];
            assign window_end[position]         = picked[3];
        end
    endgenerate

endmodule
