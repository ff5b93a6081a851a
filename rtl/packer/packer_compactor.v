// ============================================================================
// packer_compactor.v : packs records into 64-byte string beats
// ============================================================================

module packer_compactor (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // Capture stage
    input  wire         capture_valid,
    input  wire         capture_token_run,
    input  wire [3:0]   capture_count,
    input  wire         capture_end,
    input  wire         capture_first,
    input  wire [15:0]  capture_kind,
    input  wire [3:0]   slot_mode,
    input  wire [3:0]   slot_kind,
    input  wire [199:0] memory_data_even,
    input  wire [199:0] memory_data_odd,
    input  wire [1:0]   bypass_load,
    input  wire [199:0] bus_data_even,
    input  wire [199:0] bus_data_odd,

    // Output stage
    input  wire         str_valid,
    input  wire         skid_valid,
    output wire         emit,
    output wire [511:0] emit_data,
    output wire [6:0]   emit_count,
    output wire         emit_last,
    output wire         accept_if_ready,
    output wire         accept_if_stall
);

    localparam EMPTY  = 2'd0;
    localparam TOKEN  = 2'd1;
    localparam STORED = 2'd2;
    localparam LANE   = 2'd3;

    // ------------------------------------------------------------------------
    // Bypass registers, loaded one cycle ahead of the capture
    // ------------------------------------------------------------------------

    wire        bypass_even_clk;
    wire        bypass_odd_clk;
    reg [199:0] bypass_even;
    reg [199:0] bypass_odd;

    clock_gate u_bypass_even_gate (
        .clk         (core_clk),
        .enable      (bypass_load[0]),
        .test_enable (scan_en),
        .gated_clk   (bypass_even_clk)
    );

    clock_gate u_bypass_odd_gate (
        .clk         (core_clk),
        .enable      (bypass_load[1]),
        .test_enable (scan_en),
        .gated_clk   (bypass_odd_clk)
    );

    always @(posedge bypass_even_clk) begin
        bypass_even <= bus_data_even;
    end

    always @(posedge bypass_odd_clk) begin
        bypass_odd <= bus_data_odd;
    end

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    wire [63:0]  token_vector;
    wire [199:0] even_source;
    wire [199:0] odd_source;
    wire [199:0] first_next;
    wire [199:0] second_next;
    wire [1:0]   first_mode;
    wire [1:0]   second_mode;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : gen_token_byte
            assign token_vector[8*position +: 8] = (capture_count > position) ?
                                                   {6'b111111, capture_kind[2*position +: 2]} :
                                                   8'd0;
        end
    endgenerate

    assign even_source = slot_mode[1:0] == STORED ? memory_data_even :
                         slot_mode[1:0] == LANE   ? bypass_even :
                         slot_mode[1:0] == TOKEN  ? {192'd0, 6'b111111, slot_kind[1:0]} :
                                                    200'd0;
    assign odd_source  = slot_mode[3:2] == STORED ? memory_data_odd :
                         slot_mode[3:2] == LANE   ? bypass_odd :
                         slot_mode[3:2] == TOKEN  ? {192'd0, 6'b111111, slot_kind[3:2]} :
                                                    200'd0;

    // Slots are kept in tag order, so the first record is placed at the
    // fill level without an adder in front of its rotator.
    assign first_next  = capture_token_run ? {136'd0, token_vector} :
                         capture_first     ? odd_source : even_source;
    assign second_next = capture_token_run ? 200'd0 :
                         capture_first     ? even_source : odd_source;
    assign first_mode  = capture_first ? slot_mode[3:2] : slot_mode[1:0];
    assign second_mode = capture_first ? slot_mode[1:0] : slot_mode[3:2];

    wire        slot_clk;
    reg [199:0] slot_first;
    reg [199:0] slot_second;

    clock_gate u_slot_gate (
        .clk         (core_clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        slot_first  <= first_next;
        slot_second <= second_next;
    end

    // Merge stage control. A record is one byte plus its extra bytes: the
    // string length from the header, none for a token, the rest of a token
    // run. Which of these applies is settled here, so the merge stage only
    // adds. Mode bit 1 marks a string, stored or in its lane.
    reg       merge_valid;
    reg [4:0] merge_run_extra;
    reg       merge_end;
    reg       merge_first_string;
    reg       merge_second_string;
    reg [1:0] merge_records;

    always @(posedge core_clk) begin
        if (capture_valid) begin
            merge_run_extra     <= capture_token_run ? {1'b0, capture_count} - 5'd1 : 5'd0;
            merge_end           <= capture_end;
            merge_first_string  <= ~capture_token_run & first_mode[1];
            merge_second_string <= ~capture_token_run & second_mode[1];
            merge_records       <= {1'b0, capture_token_run | first_mode != EMPTY} +
                                   {1'b0, ~capture_token_run & second_mode != EMPTY};
        end
    end

    // ------------------------------------------------------------------------
    // Placement
    // ------------------------------------------------------------------------

    wire [511:0] window;
    reg  [5:0]   fill;
    reg          pending;
    reg          pending_last;

    wire [4:0]   first_extra;
    wire [4:0]   second_extra;
    wire [5:0]   second_offset;
    wire [6:0]   total;
    wire [511:0] placed_first;
    wire [511:0] placed_second;
    wire [511:0] placed;

    assign first_extra   = merge_first_string  ? slot_first[4:0]  : merge_run_extra;
    assign second_extra  = merge_second_string ? slot_second[4:0] : 5'd0;
    assign second_offset = fill + {1'b0, first_extra} + 6'd1;
    assign total         = {1'b0, fill} + {2'd0, first_extra} + {2'd0, second_extra} +
                           {5'd0, merge_records};

    packer_rotator u_rotate_first (
        .record (slot_first),
        .offset (fill),
        .placed (placed_first)
    );

    packer_rotator u_rotate_second (
        .record (slot_second),
        .offset (second_offset),
        .placed (placed_second)
    );

    assign placed = placed_first | placed_second;

    // Bytes below the fill level come from the window, the rest from the
    // group. Group bytes that land below it have wrapped into the next beat.
    // A flush sends the window alone.
    wire [63:0]  below_fill;
    wire [511:0] merged;
    wire         flush;

    generate
        for (position = 0; position < 64; position = position + 1) begin : gen_merge
            assign below_fill[position]    = fill > position;
            assign merged[8*position +: 8] = below_fill[position] ? window[8*position +: 8] :
                                                                    placed[8*position +: 8] & {8{~flush}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat decision
    // ------------------------------------------------------------------------

    // A beat closes at a row end, or when no group follows right behind, so
    // a row is never held back waiting for later records. A closing group
    // that fills the beat leaves its wrapped bytes for a flush in the next
    // cycle. The flush is claimed even when nothing wrapped, which keeps the
    // byte count off the path that decides whether the read stage may move.
    wire full;
    wire remainder;
    wire close;
    wire advance;
    wire split;

    assign full      = total[6];
    assign remainder = total[5:0] != 6'd0;
    assign close     = merge_end | ~capture_valid;
    assign advance   = merge_valid & ~skid_valid & ~pending;
    assign flush     = pending & ~skid_valid;
    assign split     = full & close;

    assign emit       = (flush & fill != 6'd0) | (advance & (full | close));
    assign emit_data  = merged;
    assign emit_count = flush ? {1'b0, fill} :
                        full  ? 7'd64 :
                                {1'b0, total[5:0]};
    assign emit_last  = flush ? pending_last : merge_end & ~(full & remainder);

    // Window bytes, each loaded from the placed group. A group that stays
    // in the window fills the bytes above the fill level; a full beat
    // leaves its wrapped bytes in every position below the new level.
    generate
        for (position = 0; position < 64; position = position + 1) begin : gen_window
            wire      window_clk;
            reg [7:0] data;

            clock_gate u_gate (
                .clk         (core_clk),
                .enable      (advance & (full | ~below_fill[position])),
                .test_enable (scan_en),
                .gated_clk   (window_clk)
            );

            always @(posedge window_clk) begin
                data <= placed[8*position +: 8];
            end

            assign window[8*position +: 8] = data;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            merge_valid  <= 1'b0;
            fill         <= 6'd0;
            pending      <= 1'b0;
            pending_last <= 1'b0;
        end else begin
            merge_valid <= capture_valid | (merge_valid & ~advance);
            if (flush) begin
                fill    <= 6'd0;
                pending <= 1'b0;
            end else if (advance) begin
                fill         <= (close & ~full) ? 6'd0 : total[5:0];
                pending      <= split;
                pending_last <= merge_end;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Room for the next group
    // ------------------------------------------------------------------------

    // A group leaving the read stage is captured next cycle without a stall,
    // so it may leave only if the merge stage is sure to take it. With
    // str_ready low, any group or flush in the merge stage is taken to
    // emit, which keeps the byte count off this path.
    wire merge_valid_next;
    wire pending_next;

    assign merge_valid_next = capture_valid | (merge_valid & ~advance);
    assign pending_next     = (advance & split) | (pending & skid_valid);
    assign accept_if_ready  = ~merge_valid_next | ~pending_next;
    assign accept_if_stall  = ~merge_valid_next |
                              (~pending_next & ~(str_valid & (skid_valid | merge_valid | pending)));

endmodule
