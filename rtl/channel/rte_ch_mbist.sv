// ============================================================================
// rte_ch_mbist.sv : MBIST command registers and compare
// ============================================================================

module rte_ch_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mb_active,
    input  logic        mb_bist_en,
    input  logic        mb_men,
    input  logic        mb_wen,
    input  logic        mb_ren,
    input  logic [7:0]  mb_addr,
    input  logic        mb_din,
    input  logic        mb_check,
    input  logic        mb_expect,
    input  logic        mb_clear,
    input  logic [63:0] data_even,
    input  logic [63:0] data_odd,
    output logic        active,
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [7:0]  bist_addr,
    output logic [63:0] bist_din,
    output logic [1:0]  mb_fail
);

    logic       background;
    logic       check;
    logic       expect_value;
    logic       clear;
    logic [2:1] check_delay;
    logic [2:1] expect_delay;
    logic       even_mismatch;
    logic       odd_mismatch;

    // Command registers, driving the BIST ports directly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active       <= 1'b0;
            bist_en      <= 1'b0;
            bist_men     <= 1'b0;
            bist_wen     <= 1'b0;
            bist_ren     <= 1'b0;
            bist_addr    <= '0;
            background   <= 1'b0;
            check        <= 1'b0;
            expect_value <= 1'b0;
            clear        <= 1'b0;
        end else begin
            active       <= mb_active;
            bist_en      <= mb_bist_en;
            bist_men     <= mb_men;
            bist_wen     <= mb_wen;
            bist_ren     <= mb_ren;
            bist_addr    <= mb_addr;
            background   <= mb_din;
            check        <= mb_check;
            expect_value <= mb_expect;
            clear        <= mb_clear;
        end
    end

    assign bist_din = {64{background}};

    // Check and expected value follow the read to the data registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_delay  <= '0;
            expect_delay <= '0;
        end else begin
            check_delay  <= {check_delay[1], check};
            expect_delay <= {expect_delay[1], expect_value};
        end
    end

    assign even_mismatch = check_delay[2] && (data_even != {64{expect_delay[2]}});
    assign odd_mismatch  = check_delay[2] && (data_odd != {64{expect_delay[2]}});

    // Sticky fail flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mb_fail <= '0;
        end else if (clear) begin
            mb_fail <= '0;
        end else begin
            mb_fail <= mb_fail | {odd_mismatch, even_mismatch};
        end
    end

endmodule
