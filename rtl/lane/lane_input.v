// ============================================================================
// lane_input.v : input pin registers, beat buffer and credit return
// ============================================================================

module lane_input (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [2:0]  in_type,
    input  wire [5:0]  in_scale,
    input  wire        in_null,
    input  wire [7:0]  in_tag,
    input  wire        in_end,
    input  wire        in_last,
    output reg         in_credit,

    output wire        beat_valid,
    output wire [63:0] beat_data,
    output wire [2:0]  beat_type,
    output wire [5:0]  beat_scale,
    output wire        beat_null,
    output wire [7:0]  beat_tag,
    output wire        beat_end,
    output wire        beat_last,
    input  wire        beat_take
);

    localparam ENTRY_WIDTH = 84;

    // Pin registers
    reg                    pin_valid;
    reg [ENTRY_WIDTH-1:0]  pin_entry;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= in_valid;
        end
    end

    always @(posedge core_clk) begin
        pin_entry <= {in_last, in_end, in_tag, in_null, in_scale, in_type, in_data};
    end

    // Beat buffer
    // The distributor sends a beat only against a credit, so a write never
    // finds the buffer full and is not checked. Each entry has its own clock
    // gate instead of a load multiplexer on every bit.
    reg  [3:0]               write_pointer;
    reg  [3:0]               read_pointer;
    wire [8*ENTRY_WIDTH-1:0] entries;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            wire                  entry_clk;
            reg [ENTRY_WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk         (core_clk),
                .enable      (pin_valid && write_pointer[2:0] == k),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= pin_entry;
            end

            assign entries[k*ENTRY_WIDTH +: ENTRY_WIDTH] = entry;
        end
    endgenerate

    // Head register
    // The oldest beat waits in a register of its own, so the scanner starts
    // from a flop rather than from the read multiplexer.
    reg                    head_valid;
    reg [ENTRY_WIDTH-1:0]  head_entry;
    wire                   buffer_valid;
    wire                   head_load;
    wire                   head_clk;

    assign buffer_valid = write_pointer != read_pointer;
    assign head_load    = buffer_valid && (!head_valid || beat_take);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            head_valid    <= 1'b0;
        end else begin
            if (pin_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (head_load) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (head_load) begin
                head_valid <= 1'b1;
            end else if (beat_take) begin
                head_valid <= 1'b0;
            end
        end
    end

    clock_gate u_head_gate (
        .clk         (core_clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_entry <= entries[read_pointer[2:0]*ENTRY_WIDTH +: ENTRY_WIDTH];
    end

    assign beat_valid = head_valid;
    assign beat_data  = head_entry[63:0];
    assign beat_type  = head_entry[66:64];
    assign beat_scale = head_entry[72:67];
    assign beat_null  = head_entry[73];
    assign beat_tag   = head_entry[81:74];
    assign beat_end   = head_entry[82];
    assign beat_last  = head_entry[83];

    // Credit return
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            in_credit <= 1'b0;
        end else begin
            in_credit <= head_load;
        end
    end

endmodule
