// ============================================================================
// rte_revision_bit.sv : constant bit set by one metal connection
// ============================================================================

module rte_revision_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic value
);

    logic tie_high;
    logic tie_low;

    // Both cells are placed whatever VALUE is, so that a metal-only change can
    // move the output to the other. Synthesis and layout must keep the unused
    // one.
    sg13g2_tiehi u_tie_high (
        .L_HI (tie_high)
    );

    sg13g2_tielo u_tie_low (
        .L_LO (tie_low)
    );

    assign value = VALUE ? tie_high : tie_low;

endmodule
