// ============================================================================
// rte_ch_carrier.sv : carrier NCO and complex wipe-off
// ============================================================================

module rte_ch_carrier
    import rte_ch_tables_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              enable,
    input  logic              restart,
    input  logic [31:0]       carr_rate,
    input  logic signed [3:0] sample_i,
    input  logic signed [3:0] sample_q,
    output logic [11:0]       phase_high,
    output logic signed [7:0] wipe_i,
    output logic signed [7:0] wipe_q,
    output logic signed [7:0] wipe_i_neg,
    output logic signed [7:0] wipe_q_neg
);

    logic [31:0]       phase;
    logic signed [3:0] table_cos;
    logic signed [3:0] table_sin;
    logic signed [3:0] delayed_i;
    logic signed [3:0] delayed_q;
    logic signed [7:0] product_ic;
    logic signed [7:0] product_qs;
    logic signed [7:0] product_qc;
    logic signed [7:0] product_is;

    // Phase accumulator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (restart) begin
            phase <= '0;
        end else if (enable) begin
            phase <= phase + carr_rate;
        end
    end

    assign phase_high = phase[31:20];

    // Table lookup, sample aligned with its phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_cos <= '0;
            table_sin <= '0;
            delayed_i <= '0;
            delayed_q <= '0;
        end else begin
            table_cos <= cos_t[phase[31:26]];
            table_sin <= sin_t[phase[31:26]];
            delayed_i <= sample_i;
            delayed_q <= sample_q;
        end
    end

    // Products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ic <= '0;
            product_qs <= '0;
            product_qc <= '0;
            product_is <= '0;
        end else begin
            product_ic <= delayed_i * table_cos;
            product_qs <= delayed_q * table_sin;
            product_qc <= delayed_q * table_cos;
            product_is <= delayed_i * table_sin;
        end
    end

    // Rotation by minus the carrier phase, with negated copies for the taps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wipe_i     <= '0;
            wipe_q     <= '0;
            wipe_i_neg <= '0;
            wipe_q_neg <= '0;
        end else begin
            wipe_i     <= product_ic + product_qs;
            wipe_q     <= product_qc - product_is;
            wipe_i_neg <= -product_ic - product_qs;
            wipe_q_neg <= product_is - product_qc;
        end
    end

endmodule
