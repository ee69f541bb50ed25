// ============================================================================
// rte_ch_code_nco.sv : code phase accumulator
// ============================================================================

module rte_ch_code_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        restart,
    input  logic [31:0] code_rate,
    output logic [15:0] phase_high,
    output logic        chip_step
);

    logic [31:0] phase;
    logic [32:0] sum;

    assign sum = {1'b0, phase} + {1'b0, code_rate};

    // The generator steps on the same edge as the carry out of bit 31
    assign chip_step = enable && !restart && sum[32];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (restart) begin
            phase <= '0;
        end else if (enable) begin
            phase <= sum[31:0];
        end
    end

    assign phase_high = phase[31:16];

endmodule
