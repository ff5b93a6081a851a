// ============================================================================
// top_distributor_freeze.v : column distributor at RTL freeze
// ============================================================================

module top_distributor (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         scan_en,
    input  wire         input_enabled,

    // Column input
    input  wire         col_valid,
    output wire         col_ready,
    input  wire [255:0] col_data,
    input  wire [3:0]   col_null,
    input  wire [2:0]   col_type,
    input  wire [1:0]   col_count,
    input  wire [5:0]   col_scale,
    input  wire         col_end,

    // Lane inputs, lane l at index l
    output reg  [3:0]   in_valid,
    output wire [255:0] in_data,
    output wire [11:0]  in_type,
    output wire [23:0]  in_scale,
    output wire [3:0]   in_null,
    output wire [31:0]  in_tag,
    output wire [3:0]   in_end,
    output wire [3:0]   in_last,
    input  wire [3:0]   in_credit,

    // Packer window and string port
    input  wire [7:0]   head_tag,
    input  wire         str_valid,

    output reg          idle
);

    localparam [2:0] TYPE_PARSE   = 3'd3;
    localparam [3:0] CREDIT_RESET = 4'd8;

    integer lane;

    // Registered partition outputs
    reg [7:0]   head_tag_reg;
    reg [3:0]   credit_return;
    reg         str_valid_reg;

    // Column ready
    reg         ready_reg;

    // Tag reservation and lane credits
    reg [7:0]   reserve_tag;
    reg [15:0]  credit;
    reg [15:0]  credit_next;

    // Lane order: bit 0 lane 0 before 1, then 0 before 2, 0 before 3,
    // 1 before 2, 1 before 3 and 2 before 3
    reg [5:0]   ahead;

    // Beat register
    reg         beat_valid;
    reg [1:0]   beat_slot;
    reg [1:0]   parse_lane;
    reg [255:0] beat_data;
    reg [3:0]   beat_null;
    reg [2:0]   beat_type;
    reg [1:0]   beat_count;
    reg [5:0]   beat_scale;
    reg         beat_end;
    reg [7:0]   beat_tag;

    // Skid register
    reg         skid_valid;
    reg [255:0] skid_data;
    reg [3:0]   skid_null;
    reg [2:0]   skid_type;
    reg [1:0]   skid_count;
    reg [5:0]   skid_scale;
    reg         skid_end;
    reg [7:0]   skid_tag;

    // Dispatch decision
    reg [7:0]   rank;
    reg [7:0]   lane_slot;
    reg [3:0]   has_credit;
    reg [3:0]   parse_fit;
    reg [3:0]   send;
    reg [2:0]   lanes_free;
    reg [1:0]   first_lane;

    reg         quiet_last;

    wire        quiet;
    wire        accept;
    wire        incoming_parse;
    wire [2:0]  incoming_values;
    wire [7:0]  reserve_next;
    wire [7:0]  window_base;
    wire [4:0]  window_fit;
    reg         window_ok;

    wire        beat_parse;
    wire [2:0]  beat_remaining;
    wire        beat_done;
    wire        beat_free;
    wire        beat_load;
    wire        skid_load;
    wire        beat_clk;
    wire        skid_clk;
    wire [3:0]  lane_clk;

    // Partition outputs into top registers
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            head_tag_reg  <= 8'd0;
            credit_return <= 4'd0;
            str_valid_reg <= 1'b0;
        end else begin
            head_tag_reg  <= head_tag;
            credit_return <= in_credit;
            str_valid_reg <= str_valid;
        end
    end

    // Idle
    // head_tag passes a record when it leaves the reorder store, up to two
    // cycles before its beat reaches str_valid, and str_valid is never low
    // for two cycles in a row while a record is in the compactor or the
    // port. Idle therefore needs the quiet state in two consecutive cycles.
    assign quiet = ~beat_valid & ~skid_valid & (reserve_tag == head_tag_reg) & ~str_valid_reg;

    // Ready falls with the synchronized reset, a cycle before the flop clears,
    // so no beat is taken while the distributor is in reset.
    assign col_ready = ready_reg & core_reset_n;

    // Incoming beat
    assign accept          = col_valid & col_ready;
    assign incoming_parse  = (col_type == TYPE_PARSE);
    assign incoming_values = incoming_parse ? 3'd1 : {1'b0, col_count} + 3'd1;
    assign reserve_next    = accept ? reserve_tag + {5'd0, incoming_values} : reserve_tag;

    // Window for the beat after this one
    // The fit for each possible increment is formed from flops alone, so the
    // late column inputs only select among five ready results.
    assign window_base   = reserve_tag - head_tag_reg + 8'd3;
    assign window_fit[0] = (window_base < 8'd128);
    assign window_fit[1] = (window_base + 8'd1 < 8'd128);
    assign window_fit[2] = (window_base + 8'd2 < 8'd128);
    assign window_fit[3] = (window_base + 8'd3 < 8'd128);
    assign window_fit[4] = (window_base + 8'd4 < 8'd128);

    always @(*) begin
        if (!accept) begin
            window_ok = window_fit[0];
        end else begin
            case (incoming_values)
                3'd1:    window_ok = window_fit[1];
                3'd2:    window_ok = window_fit[2];
                3'd3:    window_ok = window_fit[3];
                default: window_ok = window_fit[4];
            endcase
        end
    end

    // Lane ranking by credits, lowest lane first on a tie
    // The pairwise order is registered from the next credits, so the rank
    // that steers the 64-bit value multiplexers is only a 3-bit sum of flops.
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            has_credit[lane] = (credit[4*lane +: 4] != 4'd0);
            parse_fit[lane]  = (credit[4*lane +: 4] >= 4'd4);
        end
        rank[1:0] = {1'b0, ~ahead[0]} + {1'b0, ~ahead[1]} + {1'b0, ~ahead[2]};
        rank[3:2] = {1'b0,  ahead[0]} + {1'b0, ~ahead[3]} + {1'b0, ~ahead[4]};
        rank[5:4] = {1'b0,  ahead[1]} + {1'b0,  ahead[3]} + {1'b0, ~ahead[5]};
        rank[7:6] = {1'b0,  ahead[2]} + {1'b0,  ahead[4]} + {1'b0,  ahead[5]};
    end

    always @(*) begin
        lanes_free = {2'd0, has_credit[0]}
                   + {2'd0, has_credit[1]}
                   + {2'd0, has_credit[2]}
                   + {2'd0, has_credit[3]};
        case (1'b1)
            rank[1:0] == 2'd0: first_lane = 2'd0;
            rank[3:2] == 2'd0: first_lane = 2'd1;
            rank[5:4] == 2'd0: first_lane = 2'd2;
            default:           first_lane = 2'd3;
        endcase
    end

    // Values to lanes
    // A binary beat sends its next values to the ranked lanes in order. A
    // PARSE value waits for four credits on the first lane, then streams its
    // four beats there on consecutive cycles.
    assign beat_parse     = (beat_type == TYPE_PARSE);
    assign beat_remaining = {1'b0, beat_count} - {1'b0, beat_slot} + 3'd1;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (beat_parse) begin
                lane_slot[2*lane +: 2] = beat_slot;
                if (beat_slot == 2'd0) begin
                    send[lane] = beat_valid & (rank[2*lane +: 2] == 2'd0) & parse_fit[lane];
                end else begin
                    send[lane] = beat_valid & ({30'd0, parse_lane} == lane);
                end
            end else begin
                lane_slot[2*lane +: 2] = beat_slot + rank[2*lane +: 2];
                send[lane]             = beat_valid
                                       & has_credit[lane]
                                       & ({1'b0, rank[2*lane +: 2]} < beat_remaining);
            end
        end
    end

    assign beat_done = beat_valid & (beat_parse ? (beat_slot == 2'd3) & (send != 4'd0)
                                                : (lanes_free >= beat_remaining));
    assign beat_free = ~beat_valid | beat_done;
    assign beat_load = beat_free & (skid_valid | accept);
    assign skid_load = accept & ~beat_free;

    // Control flops
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            ready_reg   <= 1'b0;
            reserve_tag <= 8'd0;
            beat_valid  <= 1'b0;
            beat_slot   <= 2'd0;
            parse_lane  <= 2'd0;
            skid_valid  <= 1'b0;
            quiet_last  <= 1'b1;
            idle        <= 1'b1;
        end else begin
            ready_reg   <= input_enabled & window_ok & beat_free;
            reserve_tag <= reserve_next;
            beat_valid  <= beat_load | (beat_valid & ~beat_done);
            skid_valid  <= skid_load | (skid_valid & ~beat_free);
            quiet_last  <= quiet;
            idle        <= quiet & quiet_last;

            if (beat_load) begin
                beat_slot <= 2'd0;
            end else if (beat_valid & beat_parse & (send != 4'd0)) begin
                beat_slot <= beat_slot + 2'd1;
            end else if (beat_valid & ~beat_parse) begin
                beat_slot <= beat_slot + lanes_free[1:0];
            end

            if (beat_valid & beat_parse & (beat_slot == 2'd0)) begin
                parse_lane <= first_lane;
            end
        end
    end

    // Lane credits and their order
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            credit_next[4*lane +: 4] = credit[4*lane +: 4]
                                     - {3'd0, send[lane]}
                                     + {3'd0, credit_return[lane]};
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            credit <= {4{CREDIT_RESET}};
            ahead  <= 6'b111111;
        end else begin
            credit <= credit_next;
            ahead  <= {credit_next[11:8] >= credit_next[15:12],
                       credit_next[7:4]  >= credit_next[15:12],
                       credit_next[7:4]  >= credit_next[11:8],
                       credit_next[3:0]  >= credit_next[15:12],
                       credit_next[3:0]  >= credit_next[11:8],
                       credit_next[3:0]  >= credit_next[7:4]};
        end
    end

    // Beat and skid registers
    clock_gate u_beat_gate (
        .clk         (core_clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        if (skid_valid) begin
            beat_data  <= skid_data;
            beat_null  <= skid_null;
            beat_type  <= skid_type;
            beat_count <= skid_count;
            beat_scale <= skid_scale;
            beat_end   <= skid_end;
            beat_tag   <= skid_tag;
        end else begin
            beat_data  <= col_data;
            beat_null  <= col_null;
            beat_type  <= col_type;
            beat_count <= col_count;
            beat_scale <= col_scale;
            beat_end   <= col_end;
            beat_tag   <= reserve_tag;
        end
    end

    clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data  <= col_data;
        skid_null  <= col_null;
        skid_type  <= col_type;
        skid_count <= col_count;
        skid_scale <= col_scale;
        skid_end   <= col_end;
        skid_tag   <= reserve_tag;
    end

    // Lane input registers
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            in_valid <= 4'd0;
        end else begin
            in_valid <= send;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_lane
            clock_gate u_lane_gate (
                .clk         (core_clk),
                .enable      (send[index]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[index])
            );

            reg [63:0] lane_data;
            reg [2:0]  lane_type;
            reg [5:0]  lane_scale;
            reg        lane_null;
            reg [7:0]  lane_tag;
            reg        lane_end;
            reg        lane_last;

            always @(posedge lane_clk[index]) begin
                lane_data  <= beat_data[64*lane_slot[2*index +: 2] +: 64];
                lane_type  <= beat_type;
                lane_scale <= beat_scale;
                if (beat_parse) begin
                    lane_null <= beat_null[0];
                    lane_tag  <= beat_tag;
                    lane_end  <= beat_end;
                    lane_last <= (beat_slot == 2'd3);
                end else begin
                    lane_null <= beat_null[lane_slot[2*index +: 2]];
                    lane_tag  <= beat_tag + {6'd0, lane_slot[2*index +: 2]};
                    lane_end  <= beat_end & (lane_slot[2*index +: 2] == beat_count);
                    lane_last <= 1'b1;
                end
            end

            assign in_data[64*index +: 64] = lane_data;
            assign in_type[3*index +: 3]   = lane_type;
            assign in_scale[6*index +: 6]  = lane_scale;
            assign in_null[index]          = lane_null;
            assign in_tag[8*index +: 8]    = lane_tag;
            assign in_end[index]           = lane_end;
            assign in_last[index]          = lane_last;
        end
    endgenerate

endmodule
