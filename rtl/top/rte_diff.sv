// ============================================================================
// rte_diff.sv : record arbiter, tag pairing and differencing
// ============================================================================

module rte_diff (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       link_en,
    input  logic             mbist_active,

    // Start of a run of the time base
    input  logic             run_start,

    // Local and remote holders
    input  logic [3:0]       local_valid,
    input  logic [3:0][63:0] local_data,
    output logic [3:0]       local_take,
    input  logic [3:0]       local_overflow,
    input  logic             remote_valid,
    input  logic [63:0]      remote_data,
    output logic             remote_take,
    input  logic             remote_dropped,

    // Tag memories
    output logic             tag_busy,
    output logic             tag_valid,
    output logic             tag_remote,
    output logic             tag_write,
    output logic [7:0]       tag_addr,
    output logic [31:0]      tag_wdata,
    input  logic [31:0]      tag_local_rdata,
    input  logic [31:0]      tag_remote_rdata,
    output logic             set_valid,
    output logic             set_remote,
    output logic [6:0]       set_slot,
    output logic             clear_valid,
    output logic             clear_remote,
    output logic [6:0]       clear_slot,
    input  logic [127:0]     local_slot_valid,
    input  logic [127:0]     remote_slot_valid,

    // Pair towards the Kalman filter
    output logic             pair_valid,
    output logic [1:0]       pair_link,
    output logic [9:0]       pair_epoch,
    output logic [40:0]      pair_sum,
    output logic [40:0]      pair_diff,
    input  logic             pair_ready,

    // Counters
    input  logic             drop_count_clear,
    input  logic             pair_count_clear,
    output logic [31:0]      drop_count,
    output logic [31:0]      pair_count
);

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_CHECK,
        ST_READ_HI,
        ST_READ_LO,
        ST_TAKE_HI,
        ST_MATCH,
        ST_PAIR,
        ST_STORE_LO,
        ST_STORE_HI,
        ST_HAND
    } state_t;

    state_t      state;
    logic [63:0] record;
    logic        record_remote;
    logic [29:0] stored_hi;
    logic [19:0] stored_lo;

    logic [1:0]  record_link;
    logic [9:0]  record_epoch;
    logic [6:0]  record_slot;

    assign record_link  = record[63:62];
    assign record_epoch = record[61:52];
    assign record_slot  = {record_link, record_epoch[4:0]};

    // ------------------------------------------------------------------------
    // Arbiter: links in order, then the remote holder
    // ------------------------------------------------------------------------

    logic        any_local;
    logic [1:0]  local_pick;

    always_comb begin
        any_local  = |local_valid;
        local_pick = 2'd0;
        for (int link = 3; link >= 0; link--) begin
            if (local_valid[link]) begin
                local_pick = 2'(link);
            end
        end
    end

    // Nothing is taken in the cycle in which a run starts, since the local
    // holders and the remote receiver drop what they hold then
    always_comb begin
        local_take  = '0;
        remote_take = 1'b0;
        if ((state == ST_IDLE) && !run_start) begin
            if (any_local) begin
                local_take[local_pick] = 1'b1;
            end else if (remote_valid && !mbist_active) begin
                remote_take = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tag access
    // ------------------------------------------------------------------------

    logic [31:0] other_rdata;
    logic        other_valid;
    logic        epoch_match;
    logic [39:0] local_phase;
    logic [39:0] remote_phase;

    assign tag_busy  = (state != ST_IDLE) && (state != ST_HAND);
    assign tag_valid = (state == ST_READ_HI) || (state == ST_READ_LO) ||
                       (state == ST_STORE_LO) || (state == ST_STORE_HI);
    assign tag_write = (state == ST_STORE_LO) || (state == ST_STORE_HI);

    // Reads go to the memory of the other kind, writes to the record's own
    assign tag_remote = tag_write ? record_remote : !record_remote;
    assign tag_addr   = {record_slot, (state == ST_READ_HI) || (state == ST_STORE_HI)};
    assign tag_wdata  = (state == ST_STORE_HI) ? record[63:32] : record[31:0];

    assign other_valid  = record_remote ? local_slot_valid[record_slot] : remote_slot_valid[record_slot];
    assign other_rdata  = record_remote ? tag_local_rdata : tag_remote_rdata;
    assign epoch_match  = (stored_hi[29:20] == record_epoch);
    assign local_phase  = record_remote ? {stored_hi[19:0], stored_lo} : record[51:12];
    assign remote_phase = record_remote ? record[51:12] : {stored_hi[19:0], stored_lo};

    // Both sums wrap at 40 bits, because the chip counts wrap too
    logic [39:0] phase_sum;
    logic [39:0] phase_diff;

    assign phase_sum  = local_phase + remote_phase;
    assign phase_diff = local_phase - remote_phase;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic drop;
    logic pair;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= ST_IDLE;
            record        <= '0;
            record_remote <= 1'b0;
            stored_hi     <= '0;
            stored_lo     <= '0;
            drop          <= 1'b0;
            pair          <= 1'b0;
            set_valid     <= 1'b0;
            set_remote    <= 1'b0;
            set_slot      <= '0;
            clear_valid   <= 1'b0;
            clear_remote  <= 1'b0;
            clear_slot    <= '0;
            pair_valid    <= 1'b0;
            pair_link     <= '0;
            pair_epoch    <= '0;
            pair_sum      <= '0;
            pair_diff     <= '0;
        end else begin
            drop        <= 1'b0;
            pair        <= 1'b0;
            set_valid   <= 1'b0;
            clear_valid <= 1'b0;

            // At the start of a run the record in hand, unless it is already
            // paired, belongs to the previous run: it is dropped and counted,
            // and a store in progress leaves its slot invalid.
            if (run_start && (state != ST_IDLE) && (state != ST_PAIR) && (state != ST_HAND)) begin
                drop  <= 1'b1;
                state <= ST_IDLE;
            end else begin
                unique case (state)
                    ST_IDLE: begin
                        if (run_start) begin
                            // Nothing is taken in this cycle
                        end else if (any_local) begin
                            record        <= local_data[local_pick];
                            record_remote <= 1'b0;
                            state         <= ST_CHECK;
                        end else if (remote_valid && !mbist_active) begin
                            record        <= remote_data;
                            record_remote <= 1'b1;
                            state         <= ST_CHECK;
                        end
                    end

                    ST_CHECK: begin
                        if (!link_en[record_link] || mbist_active) begin
                            drop  <= 1'b1;
                            state <= ST_IDLE;
                        end else if (other_valid) begin
                            state <= ST_READ_HI;
                        end else begin
                            state <= ST_STORE_LO;
                        end
                    end

                    ST_READ_HI: state <= ST_READ_LO;

                    ST_READ_LO: state <= ST_TAKE_HI;

                    ST_TAKE_HI: begin
                        stored_hi <= other_rdata[29:0];
                        state     <= ST_MATCH;
                    end

                    ST_MATCH: begin
                        stored_lo <= other_rdata[31:12];
                        if (mbist_active) begin
                            drop  <= 1'b1;
                            state <= ST_IDLE;
                        end else if (epoch_match) begin
                            state <= ST_PAIR;
                        end else begin
                            state <= ST_STORE_LO;
                        end
                    end

                    ST_PAIR: begin
                        pair         <= 1'b1;
                        clear_valid  <= 1'b1;
                        clear_remote <= !record_remote;
                        clear_slot   <= record_slot;
                        pair_valid   <= 1'b1;
                        pair_link    <= record_link;
                        pair_epoch   <= record_epoch;
                        pair_sum     <= {1'b0, phase_sum};
                        pair_diff    <= {phase_diff[39], phase_diff};
                        state        <= ST_HAND;
                    end

                    ST_STORE_LO: state <= ST_STORE_HI;

                    ST_STORE_HI: begin
                        set_valid  <= 1'b1;
                        set_remote <= record_remote;
                        set_slot   <= record_slot;
                        state      <= ST_IDLE;
                    end

                    ST_HAND: begin
                        if (pair_ready) begin
                            pair_valid <= 1'b0;
                            state      <= ST_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [2:0] drops_now;

    assign drops_now = 3'(drop) + 3'(remote_dropped) + 3'(local_overflow[0]) + 3'(local_overflow[1]) +
                       3'(local_overflow[2]) + 3'(local_overflow[3]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
            pair_count <= '0;
        end else begin
            if (drop_count_clear) begin
                drop_count <= '0;
            end else begin
                drop_count <= drop_count + 32'(drops_now);
            end

            if (pair_count_clear) begin
                pair_count <= '0;
            end else if (pair) begin
                pair_count <= pair_count + 32'd1;
            end
        end
    end

endmodule
