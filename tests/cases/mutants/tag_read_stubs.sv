// ============================================================================
// tag_read_stubs.sv : SRAM macro and tie cells for the model checker
// ============================================================================

// The read data is left free in every cycle, so the check holds for any
// memory contents and any fault of the macro.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    (* anyseq *) logic [31:0] free_data;

    assign A_DOUT = free_data;

endmodule

module sg13g2_tiehi (
    output logic L_HI
);

    assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
    output logic L_LO
);

    assign L_LO = 1'b0;

endmodule
