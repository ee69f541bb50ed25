// ============================================================================
// channel_dut.sv : rte_channel held in the shift mode
// ============================================================================

`timescale 1ns/10ps

module scan_dut #(
    parameter int CHAINS = 8
) (
    input  logic              clk,
    input  logic [CHAINS-1:0] scan_in,
    output wire  [CHAINS-1:0] scan_out
);

    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        ms_valid;
    wire [63:0] ms_data;
    wire [1:0]  mb_fail;

    rte_channel u_channel (
        .clk        (clk),
        .rst_n      (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .smp_i      (4'h0),
        .smp_q      (4'h0),
        .rb_req     (1'b0),
        .rb_we      (1'b0),
        .rb_addr    (12'h0),
        .rb_wdata   (32'h0),
        .rb_ack     (rb_ack),
        .rb_rdata   (rb_rdata),
        .ep_strobe  (1'b0),
        .ep_number  (10'h0),
        .ms_valid   (ms_valid),
        .ms_data    (ms_data),
        .mb_active  (1'b0),
        .mb_bist_en (1'b0),
        .mb_men     (1'b0),
        .mb_wen     (1'b0),
        .mb_ren     (1'b0),
        .mb_addr    (8'h0),
        .mb_din     (1'b0),
        .mb_check   (1'b0),
        .mb_expect  (1'b0),
        .mb_clear   (1'b0),
        .mb_fail    (mb_fail)
    );

endmodule
