// ============================================================================
// rte_ch_aid_mult.sv : radix-4 serial carrier aiding product
// ============================================================================

module rte_ch_aid_mult (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               begin_product,
    input  logic signed [31:0] carr_rate,
    input  logic [15:0]        code_aid,
    output logic signed [31:0] aid_term,
    output logic               aid_done
);

    logic               busy;
    logic [2:0]         step;
    logic signed [31:0] multiplicand;
    logic [15:0]        factor;
    logic signed [34:0] partial;
    logic signed [34:0] sum;

    // Two bits of the factor a cycle, least significant first. Each step adds
    // the digit's multiple and shifts right by two with the sign, so after
    // eight steps the register holds (carr_rate * code_aid) >>> 16 exactly.
    assign sum = partial + (factor[0] ? 35'(multiplicand) : 35'sd0) + (factor[1] ? 35'(multiplicand) <<< 1 : 35'sd0);

    // Operands are copied at the start, so register writes during the
    // product cannot mix two settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            step         <= '0;
            multiplicand <= '0;
            factor       <= '0;
            partial      <= '0;
            aid_done     <= 1'b0;
        end else if (begin_product) begin
            busy         <= 1'b1;
            step         <= '0;
            multiplicand <= carr_rate;
            factor       <= code_aid;
            partial      <= '0;
            aid_done     <= 1'b0;
        end else begin
            if (busy) begin
                partial <= sum >>> 2;
                factor  <= factor >> 2;
                step    <= step + 3'd1;
                busy    <= step != 3'd7;
            end
            aid_done <= busy && step == 3'd7;
        end
    end

    assign aid_term = 32'(partial);

endmodule
