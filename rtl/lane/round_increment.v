// ============================================================================
// round_increment.v : rescale rounding increment
// ============================================================================

// Kept as its own hierarchy through synthesis. The metal-only respin changes
// the rule here to half to even, which is why quotient_odd reaches this
// module although ties currently round away from zero.
(* keep_hierarchy *)
module round_increment (
    input  wire above_half,
    input  wire tie,
    input  wire quotient_odd,
    output wire increment
);

    assign increment = above_half | tie;

endmodule
