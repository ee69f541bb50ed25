// ============================================================================
// top_dut.sv : rte_top held in the shift mode
// ============================================================================

`timescale 1ns/10ps

module scan_dut #(
    parameter int CHAINS = 40
) (
    input  logic              clk,
    input  logic [CHAINS-1:0] scan_in,
    output wire  [CHAINS-1:0] scan_out
);

    wire        rmt_ready;
    wire [63:0] res_data;
    wire        res_valid;
    wire        res_last;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    // No chain crosses a clock domain, so one clock drives both
    rte_top u_top (
        .clk_smp   (clk),
        .clk_reg   (clk),
        .rst_smp_n (1'b1),
        .rst_reg_n (1'b1),
        .smp_ch0_i (4'h0),
        .smp_ch0_q (4'h0),
        .smp_ch1_i (4'h0),
        .smp_ch1_q (4'h0),
        .smp_ch2_i (4'h0),
        .smp_ch2_q (4'h0),
        .smp_ch3_i (4'h0),
        .smp_ch3_q (4'h0),
        .rmt_data  (64'h0),
        .rmt_valid (1'b0),
        .rmt_ready (rmt_ready),
        .res_data  (res_data),
        .res_valid (res_valid),
        .res_last  (res_last),
        .res_ready (1'b0),
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (16'h0),
        .reg_wdata (32'h0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
