// ============================================================================
// rte_ch_loop.sv : carrier PLL and code DLL loop filters
// ============================================================================

module rte_ch_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               carrier_closed,
    input  logic               code_closed,
    input  logic [3:0]         gain_k1,
    input  logic [3:0]         gain_k2,
    input  logic [3:0]         gain_kc,
    input  logic [31:0]        code_rate_nom,
    input  logic [15:0]        code_aid,
    input  logic               rate_write,
    input  logic [31:0]        write_data,
    input  logic signed [15:0] code_error,
    input  logic               code_error_valid,
    input  logic [15:0]        carrier_error,
    output logic [31:0]        disc,
    output logic [31:0]        carr_rate,
    output logic [31:0]        code_rate,
    output logic [31:0]        carr_rate_nco,
    output logic [31:0]        code_rate_nco,
    output logic               rates_applied
);

    logic signed [31:0] term_k1;
    logic signed [31:0] term_k2;
    logic signed [31:0] term_kc;
    logic [31:0]        integ;
    logic [31:0]        code_term;
    logic signed [31:0] aid_term;
    logic               product_start;
    logic               aid_done;
    logic               carr_changed;

    assign term_k1 = 32'($signed(carrier_error)) <<< gain_k1;
    assign term_k2 = 32'($signed(carrier_error)) <<< gain_k2;
    assign term_kc = 32'(code_error) <<< gain_kc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disc <= '0;
        end else if (code_error_valid) begin
            disc <= {code_error, carrier_error};
        end
    end

    // Carrier integrator and rate. A CARR_RATE write wins over a loop update.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ     <= '0;
            carr_rate <= '0;
        end else if (rate_write) begin
            integ     <= write_data;
            carr_rate <= write_data;
        end else if (code_error_valid && carrier_closed) begin
            integ     <= integ + term_k2;
            carr_rate <= integ + term_k2 + term_k1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_term <= '0;
        end else if (code_error_valid) begin
            code_term <= code_closed ? term_kc : 32'd0;
        end
    end

    // The aiding product takes the carrier rate of this update from its
    // register, a cycle after the update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_start <= 1'b0;
        end else begin
            product_start <= code_error_valid;
        end
    end

    rte_ch_aid_mult u_aid (
        .clk           (clk),
        .rst_n         (rst_n),
        .begin_product (product_start),
        .carr_rate     (carr_rate),
        .code_aid      (code_aid),
        .aid_term      (aid_term),
        .aid_done      (aid_done)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_rate <= '0;
        end else if (aid_done) begin
            code_rate <= code_rate_nom + aid_term + code_term;
        end
    end

    // Retiming stage to the NCOs, loaded only when a rate changes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carr_changed  <= 1'b0;
            rates_applied <= 1'b0;
        end else begin
            carr_changed  <= rate_write || (code_error_valid && carrier_closed);
            rates_applied <= aid_done;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carr_rate_nco <= '0;
        end else if (carr_changed) begin
            carr_rate_nco <= carr_rate;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_rate_nco <= '0;
        end else if (rates_applied) begin
            code_rate_nco <= code_rate;
        end
    end

endmodule
