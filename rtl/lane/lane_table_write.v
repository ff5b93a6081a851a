// ============================================================================
// lane_table_write.v : table word pin registers and entry assembly
// ============================================================================

module lane_table_write (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         tbl_valid,
    input  wire [9:0]   tbl_index,
    input  wire [1:0]   tbl_word,
    input  wire [31:0]  tbl_data,

    output reg          tw_valid,
    output reg  [9:0]   tw_index,
    output wire [127:0] tw_data
);

    // Pin registers
    reg        pin_valid;
    reg [9:0]  pin_index;
    reg [1:0]  pin_word;
    reg [31:0] pin_data;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= tbl_valid;
        end
    end

    always @(posedge core_clk) begin
        pin_index <= tbl_index;
        pin_word  <= tbl_word;
        pin_data  <= tbl_data;
    end

    // Burst tracking
    // A word continues the burst only if it follows the previous word in the
    // very next cycle with the same index. Anything else drops the partial
    // entry, and a word 0 always starts a new one.
    reg        collecting;
    reg [1:0]  next_word;
    wire       start_word;
    wire       continue_word;

    assign start_word    = pin_valid && pin_word == 2'd0;
    assign continue_word = pin_valid && collecting && pin_word == next_word && pin_index == tw_index;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            collecting <= 1'b0;
            next_word  <= 2'd0;
            tw_valid   <= 1'b0;
        end else begin
            tw_valid <= continue_word && next_word == 2'd3;
            if (start_word) begin
                collecting <= 1'b1;
                next_word  <= 2'd1;
            end else if (continue_word && next_word != 2'd3) begin
                next_word  <= next_word + 2'd1;
            end else begin
                collecting <= 1'b0;
            end
        end
    end

    // Entry assembly, one clock gate a word
    wire [3:0] word_load;
    wire [3:0] word_clk;

    assign word_load[0] = start_word;
    assign word_load[1] = continue_word && next_word == 2'd1;
    assign word_load[2] = continue_word && next_word == 2'd2;
    assign word_load[3] = continue_word && next_word == 2'd3;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_word
            clock_gate u_gate (
                .clk         (core_clk),
                .enable      (word_load[k]),
                .test_enable (scan_en),
                .gated_clk   (word_clk[k])
            );

            reg [31:0] word_data;

            always @(posedge word_clk[k]) begin
                word_data <= pin_data;
            end

            assign tw_data[32*k +: 32] = word_data;
        end
    endgenerate

    always @(posedge word_clk[0]) begin
        tw_index <= pin_index;
    end

endmodule
