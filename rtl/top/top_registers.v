// ============================================================================
// top_registers.v : core-domain status register and result counters
// ============================================================================

module top_registers (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        scan_en,

    // Lane result taps
    input  wire [3:0]  res_valid,
    input  wire [3:0]  res_last,
    input  wire [3:0]  res_error,
    input  wire [3:0]  res_fallback,

    // Status sources
    input  wire        idle,
    input  wire        input_enabled,

    // Bridge access
    input  wire        register_read,
    input  wire        status_write,
    input  wire [1:0]  register_select,
    input  wire        clear_error_seen,
    output reg  [31:0] read_data
);

    localparam [1:0] SELECT_STATUS   = 2'd0;
    localparam [1:0] SELECT_VALUE    = 2'd1;
    localparam [1:0] SELECT_ERROR    = 2'd2;

    // Result taps
    reg  [3:0]  tap_valid;
    reg  [3:0]  tap_last;
    reg  [3:0]  tap_error;
    reg  [3:0]  tap_fallback;

    // Counters and status
    reg  [31:0] value_count;
    reg  [31:0] error_count;
    reg  [31:0] fallback_count;
    reg         error_seen;

    reg  [31:0] read_select;

    wire [3:0]  result_done;
    wire [3:0]  error_done;
    wire [3:0]  fallback_done;
    wire [2:0]  value_sum;
    wire [2:0]  error_sum;
    wire [2:0]  fallback_sum;
    reg  [2:0]  value_step;
    reg  [2:0]  error_step;
    reg  [2:0]  fallback_step;
    wire        read_clk;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            tap_valid    <= 4'd0;
            tap_last     <= 4'd0;
            tap_error    <= 4'd0;
            tap_fallback <= 4'd0;
        end else begin
            tap_valid    <= res_valid;
            tap_last     <= res_last;
            tap_error    <= res_error;
            tap_fallback <= res_fallback;
        end
    end

    // Results finished this cycle
    assign result_done   = tap_valid & tap_last;
    assign error_done    = result_done & tap_error;
    assign fallback_done = result_done & tap_fallback;

    assign value_sum     = {2'd0, result_done[0]}
                         + {2'd0, result_done[1]}
                         + {2'd0, result_done[2]}
                         + {2'd0, result_done[3]};
    assign error_sum     = {2'd0, error_done[0]}
                         + {2'd0, error_done[1]}
                         + {2'd0, error_done[2]}
                         + {2'd0, error_done[3]};
    assign fallback_sum  = {2'd0, fallback_done[0]}
                         + {2'd0, fallback_done[1]}
                         + {2'd0, fallback_done[2]}
                         + {2'd0, fallback_done[3]};

    // Counters
    // The step is registered so that the 32-bit add has a cycle of its own.
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            value_step     <= 3'd0;
            error_step     <= 3'd0;
            fallback_step  <= 3'd0;
            value_count    <= 32'd0;
            error_count    <= 32'd0;
            fallback_count <= 32'd0;
        end else begin
            value_step     <= value_sum;
            error_step     <= error_sum;
            fallback_step  <= fallback_sum;
            value_count    <= value_count + {29'd0, value_step};
            error_count    <= error_count + {29'd0, error_step};
            fallback_count <= fallback_count + {29'd0, fallback_step};
        end
    end

    // Error flag, set wins over clear
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            error_seen <= 1'b0;
        end else if (error_done != 4'd0) begin
            error_seen <= 1'b1;
        end else if (status_write & clear_error_seen) begin
            error_seen <= 1'b0;
        end
    end

    // Read data
    // This register has no reset, so a core reset cannot change it while the
    // hclk side samples it.
    always @(*) begin
        case (register_select)
            SELECT_STATUS: read_select = {29'd0, error_seen, input_enabled, idle};
            SELECT_VALUE:  read_select = value_count;
            SELECT_ERROR:  read_select = error_count;
            default:       read_select = fallback_count;
        endcase
    end

    clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      (register_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= read_select;
    end

endmodule
