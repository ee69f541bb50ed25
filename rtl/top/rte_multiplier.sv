// ============================================================================
// rte_multiplier.sv : 32x32 signed multiplier from 17x17 partial products
// ============================================================================

module rte_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic [2:0]         start_tag,
    input  logic signed [31:0] start_a,
    input  logic signed [31:0] start_b,
    output logic               ready,
    output logic               out_valid,
    output logic [2:0]         out_tag,
    output logic signed [63:0] out_product
);

    // ------------------------------------------------------------------------
    // Operands and step
    // ------------------------------------------------------------------------

    // Steps 0 to 3 take low x low, low x high, high x low and high x high.
    // The low halves get a zero sign bit, so each step is a plain 17x17
    // signed multiply. The factors of each step are registered, so the
    // multiplier starts from flip-flops.
    logic               busy;
    logic [1:0]         step;
    logic [2:0]         tag;
    logic signed [31:0] a;
    logic signed [31:0] b;
    logic signed [16:0] factor_a;
    logic signed [16:0] factor_b;
    logic [1:0]         next_step;

    // A new product may start while the last partial product of the one
    // before is taken.
    assign ready     = !busy || (step == 2'd3);
    assign next_step = step + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            step     <= '0;
            tag      <= '0;
            a        <= '0;
            b        <= '0;
            factor_a <= '0;
            factor_b <= '0;
        end else if (start && ready) begin
            busy     <= 1'b1;
            step     <= '0;
            tag      <= start_tag;
            a        <= start_a;
            b        <= start_b;
            factor_a <= {1'b0, start_a[15:0]};
            factor_b <= {1'b0, start_b[15:0]};
        end else if (busy) begin
            busy     <= (step != 2'd3);
            step     <= next_step;
            factor_a <= next_step[1] ? {a[31], a[31:16]} : {1'b0, a[15:0]};
            factor_b <= next_step[0] ? {b[31], b[31:16]} : {1'b0, b[15:0]};
        end
    end

    // ------------------------------------------------------------------------
    // One partial product a cycle
    // ------------------------------------------------------------------------

    logic               part_valid;
    logic               part_first;
    logic               part_last;
    logic [1:0]         part_step;
    logic [2:0]         part_tag;
    logic signed [33:0] part;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
            part_first <= 1'b0;
            part_last  <= 1'b0;
            part_step  <= '0;
            part_tag   <= '0;
            part       <= '0;
        end else begin
            part_valid <= busy;
            if (busy) begin
                part_first <= (step == 2'd0);
                part_last  <= (step == 2'd3);
                part_step  <= step;
                part_tag   <= tag;
                part       <= factor_a * factor_b;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    logic signed [63:0] part_shifted;
    logic signed [63:0] sum_before;

    always_comb begin
        case (part_step)
            2'd0:    part_shifted = 64'(part);
            2'd3:    part_shifted = 64'(part) <<< 32;
            default: part_shifted = 64'(part) <<< 16;
        endcase
    end

    assign sum_before = part_first ? '0 : out_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_tag     <= '0;
            out_product <= '0;
        end else begin
            out_valid <= part_valid && part_last;
            if (part_valid) begin
                out_tag     <= part_tag;
                out_product <= sum_before + part_shifted;
            end
        end
    end

endmodule
