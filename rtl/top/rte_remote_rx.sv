// ============================================================================
// rte_remote_rx.sv : remote record holder and ready
// ============================================================================

module rte_remote_rx (
    input  logic        clk,
    input  logic        rst_n,

    // Start of a run of the time base
    input  logic        run_start,

    // Remote stream
    input  logic [63:0] rmt_data,
    input  logic        rmt_valid,
    output logic        rmt_ready,

    // MBIST state of the next cycle
    input  logic        mbist_busy_next,

    // Holder towards the arbiter
    output logic        remote_valid,
    output logic [63:0] remote_data,
    input  logic        remote_take,

    // Record of the previous run dropped at the start of a run
    output logic        dropped
);

    logic accept;
    logic full_next;

    assign accept    = rmt_valid && rmt_ready;

    // A record transferred up to the cycle in which a run starts belongs to
    // the previous run, so it is dropped then rather than taken afterwards
    assign full_next = !run_start && (accept || (remote_valid && !remote_take));

    // Ready comes straight from a register for the output budget, so it is
    // computed from the holder state of the next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rmt_ready    <= 1'b0;
            remote_valid <= 1'b0;
            remote_data  <= '0;
            dropped      <= 1'b0;
        end else begin
            rmt_ready    <= !full_next && !mbist_busy_next;
            remote_valid <= full_next;
            dropped      <= run_start && (accept || remote_valid);
            if (accept) begin
                remote_data <= rmt_data;
            end
        end
    end

endmodule
