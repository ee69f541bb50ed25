// ============================================================================
// rte_remote_rx.sv : remote record holder and ready
// ============================================================================

module rte_remote_rx (
    input  logic        clk,
    input  logic        rst_n,

    // Remote stream
    input  logic [63:0] rmt_data,
    input  logic        rmt_valid,
    output logic        rmt_ready,

    // MBIST state of the next cycle
    input  logic        mbist_busy_next,

    // Holder towards the arbiter
    output logic        remote_valid,
    output logic [63:0] remote_data,
    input  logic        remote_take
);

    logic accept;
    logic full_next;

    assign accept    = rmt_valid && rmt_ready;
    assign full_next = accept || (remote_valid && !remote_take);

    // Ready comes straight from a register for the output budget, so it is
    // computed from the holder state of the next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rmt_ready    <= 1'b0;
            remote_valid <= 1'b0;
            remote_data  <= '0;
        end else begin
            rmt_ready    <= !full_next && !mbist_busy_next;
            remote_valid <= full_next;
            if (accept) begin
                remote_data <= rmt_data;
            end
        end
    end

endmodule
