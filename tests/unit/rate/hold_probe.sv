// ============================================================================
// hold_probe.sv : share of the workload's steady state in which res_hold is high
// ============================================================================

// Bound into the top testbench. It counts the core_clk cycles of the
// window over which the bench's workload run measures values_per_kcycle
// (Marshal-CVT verification, section 2), and in how many of them the
// packer holds each lane.

module hold_probe (
    input logic       clk,
    input logic [3:0] hold,
    input int         window_start,
    input int         window_end
);

    longint cycles = 0;
    longint held [4] = '{0, 0, 0, 0};

    always @(posedge clk) begin
        if (window_start >= 0 && window_end < 0) begin
            cycles = cycles + 1;
            for (int lane = 0; lane < 4; lane++) begin
                if (hold[lane] === 1'b1) begin
                    held[lane] = held[lane] + 1;
                end
            end
        end
    end

    final begin
        for (int lane = 0; lane < 4; lane++) begin
            $display("FIGURE lane%0d_hold_percent %0.1f (%0d of %0d window cycles)", lane,
                     cycles > 0 ? 100.0 * real'(held[lane]) / real'(cycles) : 0.0, held[lane], cycles);
        end
    end

endmodule

bind marshal_tb hold_probe u_hold_probe (
    .clk          (core_clk),
    .hold         (dut.res_hold),
    .window_start (window_start_cycle),
    .window_end   (window_end_cycle)
);
