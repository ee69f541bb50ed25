// ============================================================================
// rte_ch_code_disc.sv : log-domain code discriminator
// ============================================================================

module rte_ch_code_disc
    import rte_ch_tables_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic [13:0]        mag_early,
    input  logic               mag_early_zero,
    input  logic [13:0]        mag_late,
    input  logic               mag_late_zero,
    input  logic               mag_valid,
    output logic signed [15:0] code_error,
    output logic               code_error_valid
);

    logic [14:0] difference;
    logic [13:0] distance;
    logic [9:0]  steps;
    logic [6:0]  td_index;
    logic        negative;
    logic        early_zero;
    logic        late_zero;
    logic        step_valid;

    assign difference = {1'b0, mag_early} - {1'b0, mag_late};
    assign distance   = difference[14] ? 14'(-difference) : difference[13:0];
    assign steps      = 10'(distance >> 4);

    // Step 1: table index and sign
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            td_index   <= '0;
            negative   <= 1'b0;
            early_zero <= 1'b0;
            late_zero  <= 1'b0;
            step_valid <= 1'b0;
        end else begin
            td_index   <= (steps > 10'd127) ? 7'd127 : 7'(steps);
            negative   <= difference[14];
            early_zero <= mag_early_zero;
            late_zero  <= mag_late_zero;
            step_valid <= mag_valid;
        end
    end

    // Step 2: (E - L) / (E + L) in units of 2^-14
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_error       <= '0;
            code_error_valid <= 1'b0;
        end else begin
            if (step_valid) begin
                if (early_zero && late_zero) begin
                    code_error <= 16'sd0;
                end else if (early_zero) begin
                    code_error <= -16'sd16383;
                end else if (late_zero) begin
                    code_error <= 16'sd16383;
                end else if (negative) begin
                    code_error <= -$signed({2'b00, TD[td_index]});
                end else begin
                    code_error <= $signed({2'b00, TD[td_index]});
                end
            end
            code_error_valid <= step_valid;
        end
    end

endmodule
