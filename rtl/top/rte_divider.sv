// ============================================================================
// rte_divider.sv : sequential signed divider with saturation
// ============================================================================

module rte_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [47:0] dividend,
    input  logic signed [32:0] divisor,
    output logic               done,
    output logic signed [31:0] quotient
);

    localparam logic [47:0] POSITIVE_LIMIT = 48'h0000_7FFF_FFFF;
    localparam logic [47:0] NEGATIVE_LIMIT = 48'h0000_8000_0000;

    logic        busy;
    logic [5:0]  steps_left;
    logic        negative;
    logic [32:0] divisor_magnitude;
    logic [32:0] remainder;
    logic [47:0] work;

    // ------------------------------------------------------------------------
    // One quotient bit per cycle on magnitudes
    // ------------------------------------------------------------------------

    logic [33:0] shifted;
    logic        fits;

    assign shifted = {remainder, work[47]};
    assign fits    = (shifted >= {1'b0, divisor_magnitude});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy              <= 1'b0;
            steps_left        <= '0;
            negative          <= 1'b0;
            divisor_magnitude <= '0;
            remainder         <= '0;
            work              <= '0;
            done              <= 1'b0;
            quotient          <= '0;
        end else begin
            done <= 1'b0;

            if (start) begin
                busy              <= 1'b1;
                steps_left        <= 6'd48;
                negative          <= dividend[47] ^ divisor[32];
                divisor_magnitude <= divisor[32] ? 33'(-divisor) : divisor;
                remainder         <= '0;
                work              <= dividend[47] ? 48'(-dividend) : dividend;
            end else if (busy && steps_left != 6'd0) begin
                steps_left <= steps_left - 6'd1;
                remainder  <= fits ? 33'(shifted - {1'b0, divisor_magnitude}) : shifted[32:0];
                work       <= {work[46:0], fits};
            end else if (busy) begin
                busy <= 1'b0;
                done <= 1'b1;
                if (divisor_magnitude == '0) begin
                    quotient <= '0;
                end else if (negative) begin
                    quotient <= (work > NEGATIVE_LIMIT) ? 32'sh8000_0000 : 32'(-work);
                end else begin
                    quotient <= (work > POSITIVE_LIMIT) ? 32'sh7FFF_FFFF : work[31:0];
                end
            end
        end
    end

endmodule
