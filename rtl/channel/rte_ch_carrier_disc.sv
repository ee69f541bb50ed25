// ============================================================================
// rte_ch_carrier_disc.sv : log-domain arctangent carrier discriminator
// ============================================================================

module rte_ch_carrier_disc
    import rte_ch_tables_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [12:0] lg,
    input  logic        lg_zero,
    input  logic        lg_valid,
    input  logic [2:0]  lg_index,
    input  logic        prompt_i_negative,
    input  logic        prompt_q_negative,
    output logic [15:0] carrier_error
);

    logic [12:0] held_lg;
    logic        held_zero;
    logic        take_imag;
    logic [13:0] ratio;
    logic [12:0] distance;
    logic [8:0]  steps;
    logic [6:0]  at_index;
    logic        ratio_positive;
    logic        i_zero;
    logic        q_zero;
    logic        ratio_valid;
    logic [14:0] angle;
    logic        angle_valid;

    // Prompt I arrives one value ahead of prompt Q
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_lg   <= '0;
            held_zero <= 1'b0;
        end else if (lg_valid && lg_index == 3'd2) begin
            held_lg   <= lg;
            held_zero <= lg_zero;
        end
    end

    assign take_imag = lg_valid && lg_index == 3'd3;
    assign ratio     = {1'b0, lg} - {1'b0, held_lg};
    assign distance  = ratio[13] ? 13'(-ratio) : ratio[12:0];
    assign steps     = 9'(distance >> 4);

    // Step 1: log ratio r = lg(PQ) - lg(PI)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            at_index       <= '0;
            ratio_positive <= 1'b0;
            i_zero         <= 1'b0;
            q_zero         <= 1'b0;
            ratio_valid    <= 1'b0;
        end else begin
            at_index       <= (steps > 9'd127) ? 7'd127 : 7'(steps);
            ratio_positive <= !ratio[13] && ratio != 14'd0;
            i_zero         <= held_zero;
            q_zero         <= lg_zero;
            ratio_valid    <= take_imag;
        end
    end

    // Step 2: first-quadrant angle in units of 2^-16 cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle       <= '0;
            angle_valid <= 1'b0;
        end else begin
            if (ratio_valid) begin
                if (q_zero) begin
                    angle <= 15'd0;
                end else if (i_zero) begin
                    angle <= 15'd16384;
                end else if (ratio_positive) begin
                    angle <= 15'd16384 - 15'(AT[at_index]);
                end else begin
                    angle <= 15'(AT[at_index]);
                end
            end
            angle_valid <= ratio_valid;
        end
    end

    // Step 3: quadrant from the signs of PI and PQ, modulo 2^16
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_error <= '0;
        end else if (angle_valid) begin
            case ({prompt_i_negative, prompt_q_negative})
                2'b00:   carrier_error <= 16'(angle);
                2'b10:   carrier_error <= 16'd32768 - 16'(angle);
                2'b11:   carrier_error <= 16'(angle) - 16'd32768;
                default: carrier_error <= -16'(angle);
            endcase
        end
    end

endmodule
