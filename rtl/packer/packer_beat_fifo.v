// ============================================================================
// packer_beat_fifo.v : string beat buffer of one lane
// ============================================================================

module packer_beat_fifo #(
    parameter WIDTH = 78,
    parameter DEPTH = 6
) (
    input  wire             core_clk,
    input  wire             core_rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head_data,
    output wire             occupied,
    output wire             occupied_next
);

    reg  [DEPTH-1:0]       write_select;
    reg  [DEPTH-1:0]       read_select;
    reg  [2:0]             level;
    wire [2:0]             level_next;
    wire [WIDTH-1:0]       picked [0:DEPTH];

    // Entries, read by a one-hot pointer
    assign picked[0] = {WIDTH{1'b0}};

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            clock_gate u_gate (
                .clk         (core_clk),
                .enable      (push & write_select[index]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign picked[index+1] = picked[index] | (data & {WIDTH{read_select[index]}});
        end
    endgenerate

    assign head_data = picked[DEPTH];

    // Pointers and level
    assign level_next    = level + {2'b00, push} - {2'b00, pop};
    assign occupied      = level != 3'd0;
    assign occupied_next = level_next != 3'd0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
            level        <= 3'd0;
        end else begin
            if (push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            level <= level_next;
        end
    end

endmodule
