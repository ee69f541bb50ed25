// ============================================================================
// tag_read_invariant.sv : no tag read waits while MBIST is active
// ============================================================================

module rte_tag_read_invariant (
    input  logic clk_smp,
    input  logic rst_smp_n,
    input  logic tag_rd_req,
    input  logic mb_active
);

    // Sample domain reset at the start
    // Registers without a reset start at any value, so the run begins in the
    // sample domain's reset that the design expects at power-up. The register
    // domain starts at any value and its reset stays free.
    logic started = 1'b0;

    always_ff @(posedge clk_smp) started <= 1'b1;

    always_comb begin
        if (!started) assume (!rst_smp_n);
    end

    // Invariant
    // The term of rd_done that top mutant 5 removes needs both signals high.
    always_comb begin
        assert (!(tag_rd_req && mb_active));
    end

    // Reachability
    // Both signals must be seen high on their own, or the proof says nothing.
    always_comb begin
        if (started) begin
            cover (tag_rd_req);
            cover (mb_active);
        end
    end

endmodule

bind rte_tag_read_harness rte_tag_read_invariant u_invariant (.*);
