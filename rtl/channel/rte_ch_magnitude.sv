// ============================================================================
// rte_ch_magnitude.sv : log magnitudes of early and late
// ============================================================================

module rte_ch_magnitude
    import rte_ch_tables_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [12:0] lg,
    input  logic        lg_zero,
    input  logic        lg_valid,
    input  logic [2:0]  lg_index,
    output logic [13:0] mag_early,
    output logic        mag_early_zero,
    output logic [13:0] mag_late,
    output logic        mag_late_zero,
    output logic        mag_valid
);

    logic [12:0] held_lg;
    logic        held_zero;
    logic        take_real;
    logic        take_imag;
    logic [13:0] difference;
    logic [12:0] distance;
    logic [8:0]  steps;
    logic [12:0] larger;
    logic [5:0]  sb_index;
    logic        add_sb;
    logic        both_zero;
    logic        step_valid;
    logic        step_late;
    logic [13:0] magnitude;

    // Early and late pairs only
    assign take_real = lg_valid && (lg_index == 3'd0 || lg_index == 3'd4);
    assign take_imag = lg_valid && (lg_index == 3'd1 || lg_index == 3'd5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_lg   <= '0;
            held_zero <= 1'b0;
        end else if (take_real) begin
            held_lg   <= lg;
            held_zero <= lg_zero;
        end
    end

    assign difference = {1'b0, held_lg} - {1'b0, lg};
    assign distance   = difference[13] ? 13'(-difference) : difference[12:0];
    assign steps      = 9'(distance >> 4);

    // Step 1: larger log and table index
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            larger     <= '0;
            sb_index   <= '0;
            add_sb     <= 1'b0;
            both_zero  <= 1'b0;
            step_valid <= 1'b0;
            step_late  <= 1'b0;
        end else begin
            larger     <= difference[13] ? lg : held_lg;
            sb_index   <= (steps > 9'd63) ? 6'd63 : 6'(steps);
            add_sb     <= !held_zero && !lg_zero;
            both_zero  <= held_zero && lg_zero;
            step_valid <= take_imag;
            step_late  <= lg_index[2];
        end
    end

    // Step 2: Gaussian-log correction
    assign magnitude = {1'b0, larger} + (add_sb ? 14'(SB[sb_index]) : 14'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_early      <= '0;
            mag_early_zero <= 1'b0;
            mag_late       <= '0;
            mag_late_zero  <= 1'b0;
            mag_valid      <= 1'b0;
        end else begin
            if (step_valid && !step_late) begin
                mag_early      <= magnitude;
                mag_early_zero <= both_zero;
            end
            if (step_valid && step_late) begin
                mag_late      <= magnitude;
                mag_late_zero <= both_zero;
            end
            mag_valid <= step_valid && step_late;
        end
    end

endmodule
