// ============================================================================
// rte_ch_measure.sv : epoch measurement latch and record
// ============================================================================

module rte_ch_measure (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        ep_strobe,
    input  logic [9:0]  ep_number,
    input  logic [23:0] chips,
    input  logic [15:0] code_phase,
    input  logic [11:0] carrier_phase,
    output logic        ms_valid,
    output logic [63:0] ms_data
);

    logic        strobe;
    logic [9:0]  epoch;
    logic [61:0] record;

    // Epoch input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe <= 1'b0;
            epoch  <= '0;
        end else begin
            strobe <= ep_strobe;
            epoch  <= ep_number;
        end
    end

    // Record, kept for MEAS_LO and MEAS_HI, with link 0 for the top to fill in
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record   <= '0;
            ms_valid <= 1'b0;
        end else begin
            if (strobe && enable) begin
                record <= {epoch, chips, code_phase, carrier_phase};
            end
            ms_valid <= strobe && enable;
        end
    end

    assign ms_data = {2'b00, record};

endmodule
