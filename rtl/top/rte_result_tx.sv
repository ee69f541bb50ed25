// ============================================================================
// rte_result_tx.sv : result FIFO of two records and beat sender
// ============================================================================

module rte_result_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Result of one update
    input  logic        rec_valid,
    input  logic [1:0]  rec_link,
    input  logic [9:0]  rec_epoch,
    input  logic [40:0] rec_sum,
    input  logic [40:0] rec_diff,
    input  logic [31:0] rec_x0,
    input  logic [31:0] rec_x1,

    // Result stream
    output logic [63:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready,

    // Drop counter
    input  logic        res_drop_clear,
    output logic [31:0] res_drop
);

    // ------------------------------------------------------------------------
    // Record slots
    // ------------------------------------------------------------------------

    // Two slots of four beats each. Only the fields are stored, and the
    // reserved bits are added on the way out.
    logic [1:0]       count;
    logic             head;
    logic             tail;
    logic             transfer;
    logic             record_done;
    logic             room;
    logic             write;

    logic [1:0][1:0]  slot_link;
    logic [1:0][9:0]  slot_epoch;
    logic [1:0][40:0] slot_sum;
    logic [1:0][40:0] slot_diff;
    logic [1:0][31:0] slot_x0;
    logic [1:0][31:0] slot_x1;

    assign transfer    = res_valid && res_ready;
    assign record_done = transfer && res_last;
    assign room        = (count != 2'd2) || record_done;
    assign write       = rec_valid && room;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic        slot_clock;
        logic [1:0]  link;
        logic [9:0]  epoch;
        logic [40:0] sum;
        logic [40:0] diff;
        logic [31:0] x0;
        logic [31:0] x1;

        // Open under reset, as for the Kalman state banks
        rte_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      ((write && (tail == 1'(slot))) || !rst_n),
            .test_enable (scan_en),
            .gclk        (slot_clock)
        );

        always_ff @(posedge slot_clock or negedge rst_n) begin
            if (!rst_n) begin
                link  <= '0;
                epoch <= '0;
                sum   <= '0;
                diff  <= '0;
                x0    <= '0;
                x1    <= '0;
            end else begin
                link  <= rec_link;
                epoch <= rec_epoch;
                sum   <= rec_sum;
                diff  <= rec_diff;
                x0    <= rec_x0;
                x1    <= rec_x1;
            end
        end

        assign slot_link[slot]  = link;
        assign slot_epoch[slot] = epoch;
        assign slot_sum[slot]   = sum;
        assign slot_diff[slot]  = diff;
        assign slot_x0[slot]    = x0;
        assign slot_x1[slot]    = x1;
    end

    // ------------------------------------------------------------------------
    // Beat selection
    // ------------------------------------------------------------------------

    logic [1:0]  beat;
    logic        next_head;
    logic        next_available;
    logic [63:0] same_record_beat;
    logic [63:0] first_beat;

    always_comb begin
        case (beat)
            2'd0:    same_record_beat = {23'd0, slot_diff[head]};
            2'd1:    same_record_beat = {32'd0, slot_x0[head]};
            default: same_record_beat = {32'd0, slot_x1[head]};
        endcase
    end

    assign next_head      = res_valid ? !head : head;
    assign next_available = res_valid ? (count == 2'd2) : (count != 2'd0);
    assign first_beat     = {1'b1, slot_link[next_head], slot_epoch[next_head], 10'd0, slot_sum[next_head]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count     <= '0;
            head      <= 1'b0;
            tail      <= 1'b0;
            beat      <= '0;
            res_valid <= 1'b0;
            res_last  <= 1'b0;
            res_data  <= '0;
        end else begin
            count <= count + 2'(write) - 2'(record_done);
            head  <= head ^ record_done;
            tail  <= tail ^ write;

            if (!res_valid || res_ready) begin
                if (res_valid && !res_last) begin
                    res_data <= same_record_beat;
                    beat     <= beat + 2'd1;
                    res_last <= (beat == 2'd2);
                end else if (next_available) begin
                    res_data  <= first_beat;
                    beat      <= 2'd0;
                    res_valid <= 1'b1;
                    res_last  <= 1'b0;
                end else begin
                    res_valid <= 1'b0;
                    res_last  <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drop counter
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_drop <= '0;
        end else if (res_drop_clear) begin
            res_drop <= '0;
        end else if (rec_valid && !room) begin
            res_drop <= res_drop + 32'd1;
        end
    end

endmodule
