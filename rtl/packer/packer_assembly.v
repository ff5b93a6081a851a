// ============================================================================
// packer_assembly.v : lane pin registers and string record assembly
// ============================================================================

module packer_assembly (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // Lane result pins
    input  wire         res_valid,
    input  wire [63:0]  res_data,
    input  wire         res_last,
    input  wire [4:0]   res_count,
    input  wire [6:0]   res_tag,
    input  wire         res_end,
    input  wire         res_null,
    input  wire         res_error,
    input  wire         res_fallback,
    output reg          res_hold,

    // Token to the scoreboard
    output wire         token_valid,
    output wire [6:0]   token_tag,
    output wire [1:0]   token_kind,
    output wire         token_end,

    // Assembled record
    output wire         record_complete,
    output wire [6:0]   record_tag,
    output wire         record_end,
    output wire [199:0] record_data,
    input  wire         write_grant,
    input  wire         take,
    input  wire         release_capture
);

    localparam EMPTY    = 2'd0;
    localparam FILLING  = 2'd1;
    localparam COMPLETE = 2'd2;
    localparam TAKEN    = 2'd3;

    localparam BEAT_WIDTH = 78;

    // Pin registers
    reg         pin_valid;
    reg  [63:0] pin_data;
    reg         pin_last;
    reg  [4:0]  pin_count;
    reg  [6:0]  pin_tag;
    reg         pin_end;
    reg         pin_null;
    reg         pin_error;
    reg         pin_fallback;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= res_valid;
        end
    end

    always @(posedge core_clk) begin
        pin_data     <= res_data;
        pin_last     <= res_last;
        pin_count    <= res_count;
        pin_tag      <= res_tag;
        pin_end      <= res_end;
        pin_null     <= res_null;
        pin_error    <= res_error;
        pin_fallback <= res_fallback;
    end

    // Tokens go straight to the scoreboard
    wire pin_token;
    wire pin_string;

    assign pin_token   = pin_null | pin_error | pin_fallback;
    assign pin_string  = pin_valid & ~pin_token;
    assign token_valid = pin_valid & pin_token;
    assign token_tag   = pin_tag;
    assign token_end   = pin_end;
    assign token_kind  = pin_null  ? 2'b11 :
                         pin_error ? 2'b10 :
                                     2'b01;

    // String beat buffer
    reg  [1:0]            state;
    reg  [1:0]            beat_index;
    wire                  accept;
    wire                  buffer_occupied;
    wire                  buffer_occupied_next;
    wire [BEAT_WIDTH-1:0] buffer_head;
    wire [BEAT_WIDTH-1:0] pin_beat;
    wire [BEAT_WIDTH-1:0] beat;
    wire                  beat_valid;
    wire                  consume;
    wire                  push;
    wire                  pop;

    assign pin_beat   = {pin_end, pin_tag, pin_count, pin_last, pin_data};
    assign beat       = buffer_occupied ? buffer_head : pin_beat;
    assign beat_valid = buffer_occupied | pin_string;
    assign consume    = beat_valid & accept;
    assign push       = pin_string & (buffer_occupied | ~accept);
    assign pop        = buffer_occupied & accept;

    packer_beat_fifo #(
        .WIDTH (BEAT_WIDTH),
        .DEPTH (6)
    ) u_buffer (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .push          (push),
        .push_data     (pin_beat),
        .pop           (pop),
        .head_data     (buffer_head),
        .occupied      (buffer_occupied),
        .occupied_next (buffer_occupied_next)
    );

    // The lane sees a raised hold two cycles late and may still finish one
    // result and start another, so any buffered beat raises it.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            res_hold <= 1'b1;
        end else begin
            res_hold <= buffer_occupied_next;
        end
    end

    // Record state
    wire [63:0] beat_data;
    wire        beat_last;
    wire [4:0]  beat_count;
    wire [6:0]  beat_tag;
    wire        beat_end;
    wire        first;
    wire        leaving;

    assign beat_data  = beat[63:0];
    assign beat_last  = beat[64];
    assign beat_count = beat[69:65];
    assign beat_tag   = beat[76:70];
    assign beat_end   = beat[77];

    assign leaving = (state == COMPLETE & write_grant) | (state == TAKEN & release_capture);
    assign accept  = state == EMPTY | state == FILLING | leaving;
    assign first   = state != FILLING;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            state      <= EMPTY;
            beat_index <= 2'd0;
        end else if (consume) begin
            state      <= beat_last ? COMPLETE : FILLING;
            beat_index <= first ? 2'd1 : beat_index + 2'd1;
        end else if (leaving) begin
            state      <= EMPTY;
        end else if (state == COMPLETE & take) begin
            state      <= TAKEN;
        end
    end

    // Record registers, one gated group per beat position
    wire        head_clk;
    wire        middle_clk;
    wire        tail_clk;
    reg  [4:0]  header;
    reg  [6:0]  tag;
    reg         row_end;
    reg  [63:0] bytes_head;
    reg  [63:0] bytes_middle;
    reg  [63:0] bytes_tail;

    clock_gate u_head_gate (
        .clk         (core_clk),
        .enable      (consume & first),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_middle_gate (
        .clk         (core_clk),
        .enable      (consume & (first | beat_index == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (middle_clk)
    );

    clock_gate u_tail_gate (
        .clk         (core_clk),
        .enable      (consume & (first | beat_index == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge head_clk) begin
        header     <= beat_count;
        tag        <= beat_tag;
        row_end    <= beat_end;
        bytes_head <= beat_data;
    end

    // Later beat positions clear on a new record, so short strings end in zeros
    always @(posedge middle_clk) begin
        bytes_middle <= first ? 64'd0 : beat_data;
    end

    always @(posedge tail_clk) begin
        bytes_tail <= first ? 64'd0 : beat_data;
    end

    assign record_complete = state == COMPLETE;
    assign record_tag      = tag;
    assign record_end      = row_end;
    assign record_data     = {bytes_tail, bytes_middle, bytes_head, 3'b000, header};

endmodule
