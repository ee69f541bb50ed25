// ============================================================================
// rte_ch_log2.sv : pipelined logarithm of a signed dump value
// ============================================================================

module rte_ch_log2
    import rte_ch_tables_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] value,
    input  logic        value_valid,
    input  logic [2:0]  value_index,
    output logic [12:0] lg,
    output logic        lg_zero,
    output logic        lg_valid,
    output logic [2:0]  lg_index
);

    logic [23:0] magnitude;
    logic        abs_valid;
    logic [2:0]  abs_index;
    logic [4:0]  lead;
    logic [4:0]  exponent;
    logic [5:0]  fraction;
    logic        zero;
    logic        norm_valid;
    logic [2:0]  norm_index;

    // Stage 1: absolute value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= '0;
            abs_valid <= 1'b0;
            abs_index <= '0;
        end else begin
            magnitude <= value[23] ? -value : value;
            abs_valid <= value_valid;
            abs_index <= value_index;
        end
    end

    // Stage 2: leading one and the six bits below it
    always_comb begin
        lead = '0;
        for (int b = 0; b < 24; b++) begin
            if (magnitude[b]) begin
                lead = 5'(b);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent   <= '0;
            fraction   <= '0;
            zero       <= 1'b0;
            norm_valid <= 1'b0;
            norm_index <= '0;
        end else begin
            exponent   <= lead;
            fraction   <= 6'({magnitude, 6'd0} >> lead);
            zero       <= magnitude == 24'd0;
            norm_valid <= abs_valid;
            norm_index <= abs_index;
        end
    end

    // Stage 3: table, 256 * k + LOG_T[f]
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lg       <= '0;
            lg_zero  <= 1'b0;
            lg_valid <= 1'b0;
            lg_index <= '0;
        end else begin
            lg       <= zero ? 13'd0 : {exponent, LOG_T[fraction]};
            lg_zero  <= zero;
            lg_valid <= norm_valid;
            lg_index <= norm_index;
        end
    end

endmodule
