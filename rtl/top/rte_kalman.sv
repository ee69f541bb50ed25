// ============================================================================
// rte_kalman.sv : two-state Kalman update of offset and drift
// ============================================================================

module rte_kalman (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Settings
    input  logic [31:0]      kf_q0,
    input  logic [31:0]      kf_q1,
    input  logic [31:0]      kf_r,
    input  logic [31:0]      kf_p_init,
    input  logic [3:0]       kf_reset,

    // Pair from the differencing
    input  logic             pair_valid,
    input  logic [1:0]       pair_link,
    input  logic [9:0]       pair_epoch,
    input  logic [40:0]      pair_sum,
    input  logic [40:0]      pair_diff,
    output logic             pair_ready,

    // Result towards the sender
    output logic             result_valid,
    output logic [1:0]       result_link,
    output logic [9:0]       result_epoch,
    output logic [40:0]      result_sum,
    output logic [40:0]      result_diff,
    output logic [31:0]      result_x0,
    output logic [31:0]      result_x1,

    // State of every link
    output logic [3:0][31:0] kf_x0,
    output logic [3:0][31:0] kf_x1
);

    localparam logic [31:0] P_RESET = 32'h0010_0000;

    // ------------------------------------------------------------------------
    // Saturation to 32-bit signed
    // ------------------------------------------------------------------------

    function automatic logic [31:0] saturate(input logic signed [65:0] value);
        if (value > 66'sh0_7FFF_FFFF) begin
            return 32'h7FFF_FFFF;
        end else if (value < -66'sh0_8000_0000) begin
            return 32'h8000_0000;
        end
        return value[31:0];
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_PREDICT,
        ST_PREPARE,
        ST_START_K0,
        ST_WAIT_K0,
        ST_START_K1,
        ST_WAIT_K1,
        ST_MULTIPLY,
        ST_WRITE
    } state_t;

    state_t             state;
    logic [3:0]         reset_pending;
    logic [3:0]         reset_apply;
    logic [3:0]         bank_write;

    logic signed [31:0] work_x0;
    logic signed [31:0] work_x1;
    logic signed [31:0] work_p00;
    logic signed [31:0] work_p01;
    logic signed [31:0] work_p11;
    logic signed [32:0] work_s;
    logic signed [31:0] work_y;
    logic signed [31:0] work_k0;
    logic signed [31:0] work_k1;
    logic [2:0]         issue_count;

    logic [3:0][31:0]   bank_p00;
    logic [3:0][31:0]   bank_p01;
    logic [3:0][31:0]   bank_p11;

    // Resets wait for any update in progress, so a KF_RESET write never
    // lands in the middle of one.
    assign pair_ready  = (state == ST_IDLE) && (reset_pending == '0);
    assign reset_apply = (state == ST_IDLE) ? reset_pending : '0;

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            bank_write[link] = reset_apply[link] || ((state == ST_WRITE) && (result_link == 2'(link)));
        end
    end

    // ------------------------------------------------------------------------
    // Prediction from the stored state, and gain operands
    // ------------------------------------------------------------------------

    logic signed [31:0] measurement;
    logic signed [32:0] x0_sum;
    logic signed [34:0] p00_sum;
    logic signed [32:0] p01_sum;
    logic signed [32:0] p11_sum;
    logic signed [32:0] innovation;

    logic signed [31:0] state_x0;
    logic signed [31:0] state_x1;
    logic signed [31:0] state_p00;
    logic signed [31:0] state_p01;
    logic signed [31:0] state_p11;

    assign state_x0  = kf_x0[result_link];
    assign state_x1  = kf_x1[result_link];
    assign state_p00 = bank_p00[result_link];
    assign state_p01 = bank_p01[result_link];
    assign state_p11 = bank_p11[result_link];

    assign measurement = result_diff[40:9];
    assign x0_sum      = 33'(state_x0) + 33'(state_x1 >>> 16);
    assign p00_sum     = 35'(state_p00) + (35'(state_p01) <<< 1) + 35'(state_p11) + 35'($signed(kf_q0));
    assign p01_sum     = 33'(state_p01) + 33'(state_p11);
    assign p11_sum     = 33'(state_p11) + 33'($signed(kf_q1));
    assign innovation  = 33'(measurement) - 33'(work_x0);

    // ------------------------------------------------------------------------
    // Shared multiplier and divider
    // ------------------------------------------------------------------------

    logic               divide_start;
    logic signed [47:0] divide_dividend;
    logic               divide_done;
    logic signed [31:0] divide_quotient;

    assign divide_start    = (state == ST_START_K0) || (state == ST_START_K1);
    assign divide_dividend = (state == ST_START_K0) ? {work_p00, 16'd0} : {work_p01, 16'd0};

    rte_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divide_start),
        .dividend (divide_dividend),
        .divisor  (work_s),
        .done     (divide_done),
        .quotient (divide_quotient)
    );

    logic               multiply_valid;
    logic               multiply_ready;
    logic signed [31:0] multiply_a;
    logic signed [31:0] multiply_b;
    logic               product_valid;
    logic [2:0]         product_tag;
    logic signed [63:0] product;

    // Issue order: k0*y, k1*y, k0*P00, k0*P01, k1*P01
    assign multiply_valid = (state == ST_MULTIPLY) && (issue_count <= 3'd4) && multiply_ready;

    always_comb begin
        multiply_a = work_k0;
        multiply_b = work_y;
        case (issue_count)
            3'd1: begin
                multiply_a = work_k1;
                multiply_b = work_y;
            end
            3'd2: begin
                multiply_a = work_k0;
                multiply_b = work_p00;
            end
            3'd3: begin
                multiply_a = work_k0;
                multiply_b = work_p01;
            end
            3'd4: begin
                multiply_a = work_k1;
                multiply_b = work_p01;
            end
            default: ;
        endcase
    end

    rte_multiplier u_multiplier (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (multiply_valid),
        .start_tag   (issue_count),
        .start_a     (multiply_a),
        .start_b     (multiply_b),
        .ready       (multiply_ready),
        .out_valid   (product_valid),
        .out_tag     (product_tag),
        .out_product (product)
    );

    // ------------------------------------------------------------------------
    // Update after each product
    // ------------------------------------------------------------------------

    logic signed [65:0] update_base;
    logic signed [65:0] update_term;
    logic               update_subtract;
    logic [31:0]        update_value;

    always_comb begin
        update_base     = 66'(work_x0);
        update_term     = 66'(product >>> 16);
        update_subtract = 1'b0;
        case (product_tag)
            3'd1: begin
                update_base = 66'(work_x1);
                update_term = 66'(product);
            end
            3'd2: begin
                update_base     = 66'(work_p00);
                update_subtract = 1'b1;
            end
            3'd3: begin
                update_base     = 66'(work_p01);
                update_subtract = 1'b1;
            end
            3'd4: begin
                update_base     = 66'(work_p11);
                update_subtract = 1'b1;
            end
            default: ;
        endcase
        update_value = saturate(update_base + (update_term ^ {66{update_subtract}}) + 66'(update_subtract));
    end

    // ------------------------------------------------------------------------
    // Working registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= ST_IDLE;
            reset_pending <= '0;
            issue_count   <= '0;
            work_x0       <= '0;
            work_x1       <= '0;
            work_p00      <= '0;
            work_p01      <= '0;
            work_p11      <= '0;
            work_s        <= '0;
            work_y        <= '0;
            work_k0       <= '0;
            work_k1       <= '0;
            result_valid  <= 1'b0;
            result_link   <= '0;
            result_epoch  <= '0;
            result_sum    <= '0;
            result_diff   <= '0;
        end else begin
            reset_pending <= (reset_pending & ~reset_apply) | kf_reset;
            result_valid  <= 1'b0;

            unique case (state)
                ST_IDLE: begin
                    if (pair_valid && pair_ready) begin
                        result_link  <= pair_link;
                        result_epoch <= pair_epoch;
                        result_sum   <= pair_sum;
                        result_diff  <= pair_diff;
                        state        <= ST_PREDICT;
                    end
                end

                ST_PREDICT: begin
                    work_x0  <= saturate(66'(x0_sum));
                    work_x1  <= state_x1;
                    work_p00 <= saturate(66'(p00_sum));
                    work_p01 <= saturate(66'(p01_sum));
                    work_p11 <= saturate(66'(p11_sum));
                    state    <= ST_PREPARE;
                end

                ST_PREPARE: begin
                    work_s <= 33'(work_p00) + 33'($signed(kf_r));
                    work_y <= saturate(66'(innovation));
                    state  <= ST_START_K0;
                end

                ST_START_K0: state <= ST_WAIT_K0;

                ST_WAIT_K0: begin
                    if (divide_done) begin
                        work_k0 <= divide_quotient;
                        state   <= ST_START_K1;
                    end
                end

                ST_START_K1: state <= ST_WAIT_K1;

                ST_WAIT_K1: begin
                    if (divide_done) begin
                        work_k1     <= divide_quotient;
                        issue_count <= '0;
                        state       <= ST_MULTIPLY;
                    end
                end

                ST_MULTIPLY: begin
                    if (multiply_valid) begin
                        issue_count <= issue_count + 3'd1;
                    end
                    if (product_valid) begin
                        case (product_tag)
                            3'd0: work_x0  <= update_value;
                            3'd1: work_x1  <= update_value;
                            3'd2: work_p00 <= update_value;
                            3'd3: work_p01 <= update_value;
                            default: begin
                                work_p11 <= update_value;
                                state    <= ST_WRITE;
                            end
                        endcase
                    end
                end

                ST_WRITE: begin
                    result_valid <= 1'b1;
                    state        <= ST_IDLE;
                end

            endcase
        end
    end

    assign result_x0 = work_x0;
    assign result_x1 = work_x1;

    // ------------------------------------------------------------------------
    // State of every link, behind one clock gate per link
    // ------------------------------------------------------------------------

    for (genvar link = 0; link < 4; link++) begin : g_link
        logic        bank_clock;
        logic [31:0] x0;
        logic [31:0] x1;
        logic [31:0] p00;
        logic [31:0] p01;
        logic [31:0] p11;

        // The gate is open while reset is asserted, so the bank sees clock
        // edges under reset in simulations that start with reset already low.
        rte_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bank_write[link] || !rst_n),
            .test_enable (scan_en),
            .gclk        (bank_clock)
        );

        always_ff @(posedge bank_clock or negedge rst_n) begin
            if (!rst_n) begin
                x0  <= '0;
                x1  <= '0;
                p00 <= P_RESET;
                p01 <= '0;
                p11 <= P_RESET;
            end else if (reset_apply[link]) begin
                x0  <= '0;
                x1  <= '0;
                p00 <= kf_p_init;
                p01 <= '0;
                p11 <= kf_p_init;
            end else begin
                x0  <= work_x0;
                x1  <= work_x1;
                p00 <= work_p00;
                p01 <= work_p01;
                p11 <= work_p11;
            end
        end

        assign kf_x0[link]    = x0;
        assign kf_x1[link]    = x1;
        assign bank_p00[link] = p00;
        assign bank_p01[link] = p01;
        assign bank_p11[link] = p11;
    end

endmodule
