// ============================================================================
// top_ahb_slave.v : AHB-Lite slave, hclk registers and bridge request
// ============================================================================

module top_ahb_slave (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         scan_en,

    // AHB-Lite
    input  wire         ahb_sel,
    input  wire [15:0]  ahb_addr,
    input  wire [1:0]   ahb_trans,
    input  wire         ahb_write,
    input  wire [2:0]   ahb_size,
    input  wire [31:0]  ahb_wdata,
    input  wire         ahb_ready,
    output reg          ahb_readyout,
    output reg          ahb_resp,
    output reg  [31:0]  ahb_rdata,

    // Control
    output reg          input_enable,

    // Bridge to the core side
    input  wire         core_reset_hclk,
    input  wire         bridge_idle,
    output reg          hclk_reset_flag,
    input  wire         acknowledge,
    input  wire [31:0]  core_read_data,
    output reg          request,
    output reg          request_table,
    output reg          request_write,
    output reg  [1:0]   request_register,
    output reg          clear_error_seen,
    output reg  [9:0]   table_index,
    output wire [127:0] table_entry
);

    localparam [31:0] ID_VALUE = 32'h4D43_5654;

    // Access kinds
    localparam [1:0] KIND_LOCAL_READ  = 2'd0;
    localparam [1:0] KIND_LOCAL_WRITE = 2'd1;
    localparam [1:0] KIND_CROSS       = 2'd2;
    localparam [1:0] KIND_ILLEGAL     = 2'd3;

    // Local register words, address bits [4:2]
    localparam [2:0] WORD_ID    = 3'd0;
    localparam [2:0] WORD_CTRL  = 3'd1;
    localparam [2:0] WORD_INDEX = 3'd2;
    localparam [2:0] WORD_HOLE  = 3'd3;
    localparam [2:0] WORD_TBL0  = 3'd4;
    localparam [2:0] WORD_TBL1  = 3'd5;
    localparam [2:0] WORD_TBL2  = 3'd6;
    localparam [2:0] WORD_TBL3  = 3'd7;

    // States
    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_START   = 3'd1;
    localparam [2:0] STATE_REQUEST = 3'd2;
    localparam [2:0] STATE_ERROR1  = 3'd3;
    localparam [2:0] STATE_ERROR2  = 3'd4;

    reg  [2:0]  state;
    reg         write_pending;
    reg  [1:0]  access_kind;
    reg         access_write;
    reg  [2:0]  access_word;
    reg         access_table;
    reg  [1:0]  access_register;

    // Kept for the reserved STATUS bit 4, whose write-one-to-clear the
    // respin connects in the core domain.
    (* keep *) reg clear_reserved_bit;

    reg  [31:0] table_word0;
    reg  [31:0] table_word1;
    reg  [31:0] table_word2;
    reg  [31:0] table_word3;
    reg  [31:0] local_read;
    reg  [1:0]  decode_kind;

    wire        acknowledge_sync;
    wire        bridge_idle_sync;
    wire        transfer;
    wire        final_cycle;
    wire        guard;
    wire        local_write;
    wire        local_load;
    wire        launch;
    wire        answer_ok;
    wire        answer_error;
    wire        read_load;
    wire [3:0]  word_load;
    wire [3:0]  word_clk;
    wire        read_clk;

    // Acknowledge from the core side, taken as high until it has crossed
    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // Address phase decode
    assign transfer    = ahb_sel & ahb_trans[1] & ahb_ready;
    assign final_cycle = (state == STATE_IDLE) | (state == STATE_ERROR2);

    always @(*) begin
        if (ahb_size != 3'b010 || ahb_addr[1:0] != 2'b00) begin
            decode_kind = KIND_ILLEGAL;
        end else if (ahb_addr[15:8] == 8'h01 && ahb_addr[7:4] == 4'h0) begin
            decode_kind = KIND_CROSS;
        end else if (ahb_addr[15:5] != 11'd0 || ahb_addr[4:2] == WORD_HOLE) begin
            decode_kind = KIND_ILLEGAL;
        end else if (!ahb_write) begin
            decode_kind = KIND_LOCAL_READ;
        end else if (ahb_addr[4:2] == WORD_TBL3) begin
            decode_kind = KIND_CROSS;
        end else begin
            decode_kind = KIND_LOCAL_WRITE;
        end
    end

    always @(posedge hclk) begin
        if (final_cycle & transfer) begin
            access_kind     <= decode_kind;
            access_write    <= ahb_write;
            access_word     <= ahb_addr[4:2];
            access_table    <= ~ahb_addr[8];
            access_register <= ahb_addr[3:2];
        end
    end

    // Guard after hresetn
    // The core side may have taken a table request just before it saw
    // hresetn and still be reading the entry. Every access but one of a wrong
    // size or address (ERROR at once) waits until the core side reports that
    // it has seen the request low, its burst is done and its acknowledge is
    // low, so no crossing register is written and no request raised before.
    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_bridge_idle_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (bridge_idle),
        .q     (bridge_idle_sync)
    );

    always @(posedge hclk) begin
        if (!hresetn) begin
            hclk_reset_flag <= 1'b1;
        end else if (bridge_idle_sync) begin
            hclk_reset_flag <= 1'b0;
        end
    end

    assign guard = hclk_reset_flag;

    // Access steps
    assign local_write  = ((state == STATE_IDLE) & write_pending)
                        | ((state == STATE_START) & ~guard & (access_kind == KIND_LOCAL_WRITE));
    assign local_load   = (state == STATE_START) & ~guard & (access_kind == KIND_LOCAL_READ);
    assign launch       = (state == STATE_START) & ~guard & (access_kind == KIND_CROSS)
                        & ~core_reset_hclk & ~acknowledge_sync;
    assign answer_ok    = (state == STATE_REQUEST) & request & acknowledge_sync;
    assign answer_error = ((state == STATE_START) & ~guard & (access_kind == KIND_CROSS) & core_reset_hclk)
                        | ((state == STATE_REQUEST) & ~answer_ok & core_reset_hclk);
    assign read_load    = local_load | (answer_ok & ~access_write);

    // Response state
    always @(posedge hclk) begin
        if (!hresetn) begin
            state         <= STATE_IDLE;
            write_pending <= 1'b0;
            ahb_readyout  <= 1'b1;
            ahb_resp      <= 1'b0;
            request       <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE,
                STATE_ERROR2: begin
                    write_pending <= 1'b0;
                    if (!transfer) begin
                        state        <= STATE_IDLE;
                        ahb_readyout <= 1'b1;
                        ahb_resp     <= 1'b0;
                    end else if (decode_kind == KIND_ILLEGAL) begin
                        state        <= STATE_ERROR1;
                        ahb_readyout <= 1'b0;
                        ahb_resp     <= 1'b1;
                    end else if (decode_kind == KIND_LOCAL_WRITE && !guard) begin
                        state         <= STATE_IDLE;
                        write_pending <= 1'b1;
                        ahb_readyout  <= 1'b1;
                        ahb_resp      <= 1'b0;
                    end else begin
                        state        <= STATE_START;
                        ahb_readyout <= 1'b0;
                        ahb_resp     <= 1'b0;
                    end
                end

                STATE_START: begin
                    if (answer_error) begin
                        state        <= STATE_ERROR1;
                        ahb_resp     <= 1'b1;
                    end else if (launch) begin
                        state        <= STATE_REQUEST;
                    end else if (local_write | local_load) begin
                        state        <= STATE_IDLE;
                        ahb_readyout <= 1'b1;
                    end
                end

                STATE_REQUEST: begin
                    if (answer_ok) begin
                        state        <= STATE_IDLE;
                        ahb_readyout <= 1'b1;
                        request      <= 1'b0;
                    end else if (answer_error) begin
                        state        <= STATE_ERROR1;
                        ahb_resp     <= 1'b1;
                        request      <= 1'b0;
                    end else begin
                        request      <= 1'b1;
                    end
                end

                STATE_ERROR1: begin
                    state        <= STATE_ERROR2;
                    ahb_readyout <= 1'b1;
                end

                default: begin
                    state        <= STATE_IDLE;
                    ahb_readyout <= 1'b1;
                    ahb_resp     <= 1'b0;
                end
            endcase
        end
    end

    // Control register
    always @(posedge hclk) begin
        if (!hresetn) begin
            input_enable <= 1'b0;
        end else if (local_write & (access_word == WORD_CTRL)) begin
            input_enable <= ahb_wdata[0];
        end
    end

    // Table index
    // The crossing registers have no reset, so an entry that has crossed is
    // sent whole even when hresetn falls during its burst.
    always @(posedge hclk) begin
        if (local_write & (access_word == WORD_INDEX)) begin
            table_index <= ahb_wdata[9:0];
        end else if (answer_ok & access_table & access_write) begin
            table_index <= table_index + 10'd1;
        end
    end

    // Request fields
    always @(posedge hclk) begin
        if (launch) begin
            request_table      <= access_table & access_write;
            request_write      <= access_write;
            request_register   <= access_register;
            clear_error_seen   <= ahb_wdata[2];
            clear_reserved_bit <= ahb_wdata[4];
        end
    end

    // Table words
    assign word_load[0] = local_write & (access_word == WORD_TBL0);
    assign word_load[1] = local_write & (access_word == WORD_TBL1);
    assign word_load[2] = local_write & (access_word == WORD_TBL2);
    assign word_load[3] = launch & access_table;

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_word
            clock_gate u_word_gate (
                .clk         (hclk),
                .enable      (word_load[word]),
                .test_enable (scan_en),
                .gated_clk   (word_clk[word])
            );
        end
    endgenerate

    always @(posedge word_clk[0]) begin
        table_word0 <= ahb_wdata;
    end

    always @(posedge word_clk[1]) begin
        table_word1 <= ahb_wdata;
    end

    always @(posedge word_clk[2]) begin
        table_word2 <= ahb_wdata;
    end

    always @(posedge word_clk[3]) begin
        table_word3 <= ahb_wdata;
    end

    assign table_entry = {table_word3, table_word2, table_word1, table_word0};

    // Read data
    always @(*) begin
        case (access_word)
            WORD_ID:    local_read = ID_VALUE;
            WORD_CTRL:  local_read = {31'd0, input_enable};
            WORD_INDEX: local_read = {22'd0, table_index};
            default:    local_read = 32'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clk         (hclk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (local_load) begin
            ahb_rdata <= local_read;
        end else begin
            ahb_rdata <= core_read_data;
        end
    end

endmodule
