// ============================================================================
// rte_ch_correlator.sv : tap accumulators with staggered dump
// ============================================================================

module rte_ch_correlator #(
    parameter int TAPS = 21
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              enable,
    input  logic              mb_active,
    input  logic [15:0]       coh_len,
    input  logic signed [7:0] wipe_i,
    input  logic signed [7:0] wipe_q,
    input  logic signed [7:0] wipe_i_neg,
    input  logic signed [7:0] wipe_q_neg,
    input  logic [TAPS-1:0]   replica,
    output logic              running,
    output logic              start,
    output logic              tap0_close,
    output logic              dump_write,
    output logic [3:0]        pair,
    output logic              last_pair,
    output logic              odd_present,
    output logic [47:0]       dump_even,
    output logic [47:0]       dump_odd
);

    localparam int PAIRS = (TAPS + 1) / 2;

    // A period holds at most 65536 samples of magnitude 112 or less, so every
    // sum fits 24 bits signed. Bits 31:24 of a 32-bit accumulator would only
    // copy bit 23, and are restored by sign extension at the SRAM.
    localparam int WIDTH = 24;

    logic              running_next;
    logic              live;
    logic              corr_clk;
    logic [15:0]       count;
    logic              dumping;
    logic              used;
    logic              first_period;
    logic [PAIRS-1:0]  closing;
    logic [WIDTH-1:0]  acc_i [TAPS];
    logic [WIDTH-1:0]  acc_q [TAPS];
    logic [WIDTH-1:0]  even_i;
    logic [WIDTH-1:0]  even_q;
    logic [WIDTH-1:0]  odd_i;
    logic [WIDTH-1:0]  odd_q;

    // Run control on the free clock
    assign running_next = enable && !mb_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            start   <= 1'b0;
        end else begin
            running <= running_next;
            start   <= running_next && !running;
        end
    end

    // The gated registers hold stale state in the first running cycle, so
    // nothing leaves the correlator until the start clear has been clocked.
    assign live = running && !start;

    rte_clock_gate u_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (scan_en),
        .gclk        (corr_clk)
    );

    // Coherent period and dump sequence
    always_ff @(posedge corr_clk or negedge rst_n) begin
        if (!rst_n) begin
            count        <= '0;
            dumping      <= 1'b0;
            closing      <= '0;
            pair         <= '0;
            used         <= 1'b0;
            first_period <= 1'b1;
        end else if (start) begin
            count        <= coh_len - 16'd1;
            dumping      <= 1'b0;
            closing      <= '0;
            pair         <= '0;
            used         <= 1'b0;
            first_period <= 1'b1;
        end else begin
            closing <= PAIRS'({closing, count == 16'd0});
            if (count == 16'd0) begin
                count        <= coh_len - 16'd1;
                dumping      <= 1'b1;
                pair         <= '0;
                used         <= !first_period;
                first_period <= 1'b0;
            end else begin
                count <= count - 16'd1;
                if (dumping) begin
                    dumping <= !last_pair;
                    pair    <= pair + 4'd1;
                end
            end
        end
    end

    assign last_pair   = closing[PAIRS-1];
    assign odd_present = 2 * int'(pair) + 1 < TAPS;
    assign dump_write  = dumping && used && live;
    assign tap0_close  = closing[0] && live;

    // Accumulators, restarted with the current product as their tap closes
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        logic             restart;
        logic [WIDTH-1:0] product_i;
        logic [WIDTH-1:0] product_q;

        assign restart   = start || closing[k / 2];
        assign product_i = WIDTH'(replica[k] ? wipe_i_neg : wipe_i);
        assign product_q = WIDTH'(replica[k] ? wipe_q_neg : wipe_q);

        always_ff @(posedge corr_clk or negedge rst_n) begin
            if (!rst_n) begin
                acc_i[k] <= '0;
                acc_q[k] <= '0;
            end else if (restart) begin
                acc_i[k] <= product_i;
                acc_q[k] <= product_q;
            end else begin
                acc_i[k] <= acc_i[k] + product_i;
                acc_q[k] <= acc_q[k] + product_q;
            end
        end
    end

    // Dump words, one pair at a time
    always_comb begin
        even_i = '0;
        even_q = '0;
        odd_i  = '0;
        odd_q  = '0;
        for (int j = 0; j < PAIRS; j++) begin
            even_i = even_i | ({WIDTH{closing[j]}} & acc_i[2 * j]);
            even_q = even_q | ({WIDTH{closing[j]}} & acc_q[2 * j]);
            if (2 * j + 1 < TAPS) begin
                odd_i = odd_i | ({WIDTH{closing[j]}} & acc_i[2 * j + 1]);
                odd_q = odd_q | ({WIDTH{closing[j]}} & acc_q[2 * j + 1]);
            end
        end
    end

    assign dump_even = {even_i, even_q};
    assign dump_odd  = {odd_i, odd_q};

endmodule
