// ============================================================================
// rte_ch_epl.sv : early, prompt and late capture and sequencing
// ============================================================================

module rte_ch_epl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  prompt,
    input  logic [1:0]  spacing,
    input  logic        dump_write,
    input  logic [3:0]  pair,
    input  logic [47:0] dump_even,
    input  logic [47:0] dump_odd,
    output logic        early_capture,
    output logic [23:0] value,
    output logic        value_valid,
    output logic [2:0]  value_index,
    output logic        prompt_i_negative,
    output logic        prompt_q_negative
);

    logic [4:0]  early_tap;
    logic [4:0]  prompt_tap;
    logic [4:0]  late_tap;
    logic        prompt_capture;
    logic        late_capture;
    logic [47:0] early_word;
    logic [47:0] prompt_word;
    logic [47:0] late_word;
    logic [2:0]  index;
    logic        active;

    // Tap numbers, held for the whole dump so a register write cannot split one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_tap  <= '0;
            prompt_tap <= '0;
            late_tap   <= '0;
        end else if (!dump_write) begin
            early_tap  <= prompt - 5'(spacing);
            prompt_tap <= prompt;
            late_tap   <= prompt + 5'(spacing);
        end
    end

    assign early_capture  = dump_write && pair == early_tap[4:1];
    assign prompt_capture = dump_write && pair == prompt_tap[4:1];
    assign late_capture   = dump_write && pair == late_tap[4:1];

    // Capture as the taps close
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_word  <= '0;
            prompt_word <= '0;
            late_word   <= '0;
        end else begin
            if (early_capture) begin
                early_word <= early_tap[0] ? dump_odd : dump_even;
            end
            if (prompt_capture) begin
                prompt_word <= prompt_tap[0] ? dump_odd : dump_even;
            end
            if (late_capture) begin
                late_word <= late_tap[0] ? dump_odd : dump_even;
            end
        end
    end

    assign prompt_i_negative = prompt_word[47];
    assign prompt_q_negative = prompt_word[23];

    // Six values in turn: EI, EQ, PI, PQ, LI, LQ
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            index  <= '0;
        end else if (late_capture) begin
            active <= 1'b1;
            index  <= '0;
        end else if (active) begin
            active <= index != 3'd5;
            index  <= index + 3'd1;
        end
    end

    always_comb begin
        case (index)
            3'd0:    value = early_word[47:24];
            3'd1:    value = early_word[23:0];
            3'd2:    value = prompt_word[47:24];
            3'd3:    value = prompt_word[23:0];
            3'd4:    value = late_word[47:24];
            default: value = late_word[23:0];
        endcase
    end

    assign value_valid = active;
    assign value_index = index;

endmodule
