// ============================================================================
// rte_ch_sample_in.sv : sample input registers
// ============================================================================

module rte_ch_sample_in (
    input  logic              clk,
    input  logic              rst_n,
    input  logic signed [3:0] smp_i,
    input  logic signed [3:0] smp_q,
    output logic signed [3:0] sample_i,
    output logic signed [3:0] sample_q
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= '0;
            sample_q <= '0;
        end else begin
            sample_i <= smp_i;
            sample_q <= smp_q;
        end
    end

endmodule
