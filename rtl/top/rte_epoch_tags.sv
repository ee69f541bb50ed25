// ============================================================================
// rte_epoch_tags.sv : local and remote tag memories with valid bits
// ============================================================================

module rte_epoch_tags (
    input  logic         clk,
    input  logic         rst_n,

    // Arbiter access
    input  logic         acc_busy,
    input  logic         acc_valid,
    input  logic         acc_remote,
    input  logic         acc_write,
    input  logic [7:0]   acc_addr,
    input  logic [31:0]  acc_wdata,
    output logic [31:0]  local_rdata,
    output logic [31:0]  remote_rdata,

    // Register read
    input  logic         rd_req,
    input  logic         rd_remote,
    input  logic [7:0]   rd_addr,
    output logic         rd_done,
    output logic [31:0]  rd_data,

    // Valid bits
    input  logic         set_valid,
    input  logic         set_remote,
    input  logic [6:0]   set_slot,
    input  logic         clear_valid,
    input  logic         clear_remote,
    input  logic [6:0]   clear_slot,
    input  logic         epoch_strobe,
    input  logic [9:0]   epoch_number,
    input  logic         run_start,
    output logic [127:0] local_slot_valid,
    output logic [127:0] remote_slot_valid,

    // MBIST
    input  logic         mbist_active,
    input  logic         mbist_clear,
    input  logic         bist_en,
    input  logic         bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [7:0]   bist_addr,
    input  logic         bist_din,
    output logic         idle
);

    // ------------------------------------------------------------------------
    // Functional port
    // ------------------------------------------------------------------------

    logic        rd_issue;
    logic        rd_wait1;
    logic        rd_wait2;
    logic        rd_from_remote;
    logic        func_valid;
    logic        func_remote;
    logic        func_write;
    logic [7:0]  func_addr;
    logic        local_men;
    logic        remote_men;
    logic [31:0] local_dout;
    logic [31:0] remote_dout;

    // Register reads fill gaps between record sequences, never inside one,
    // because both share the read data registers.
    assign rd_issue    = rd_req && !rd_wait1 && !rd_wait2 && !acc_busy && !mbist_active;
    assign func_valid  = acc_valid || rd_issue;
    assign func_remote = acc_valid ? acc_remote : rd_remote;
    assign func_write  = acc_valid && acc_write;
    assign func_addr   = acc_valid ? acc_addr : rd_addr;
    assign local_men   = func_valid && !func_remote;
    assign remote_men  = func_valid && func_remote;

    assign idle = !acc_busy && !rd_wait1 && !rd_wait2;

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    rte_sram_256x32 u_local_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (local_men),
        .wen       (func_write),
        .ren       (!func_write),
        .addr      (func_addr),
        .din       (acc_wdata),
        .dout      (local_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_din}})
    );

    rte_sram_256x32 u_remote_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (remote_men),
        .wen       (func_write),
        .ren       (!func_write),
        .addr      (func_addr),
        .din       (acc_wdata),
        .dout      (remote_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_din}})
    );

    // ------------------------------------------------------------------------
    // Read data registers beside the macros
    // ------------------------------------------------------------------------

    logic local_read;
    logic remote_read;
    logic bist_read;

    assign bist_read = bist_men && bist_ren;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_read     <= 1'b0;
            remote_read    <= 1'b0;
            local_rdata    <= '0;
            remote_rdata   <= '0;
            rd_wait1       <= 1'b0;
            rd_wait2       <= 1'b0;
            rd_from_remote <= 1'b0;
        end else begin
            local_read  <= (local_men && !func_write) || bist_read;
            remote_read <= (remote_men && !func_write) || bist_read;
            if (local_read) begin
                local_rdata <= local_dout;
            end
            if (remote_read) begin
                remote_rdata <= remote_dout;
            end

            rd_wait1 <= rd_issue;
            rd_wait2 <= rd_wait1;
            if (rd_issue) begin
                rd_from_remote <= rd_remote;
            end
        end
    end

    // A read left waiting when MBIST starts is answered with 0
    assign rd_done = rd_wait2 || (rd_req && mbist_active && !rd_wait1);
    assign rd_data = !rd_wait2     ? '0 :
                     rd_from_remote ? remote_rdata : local_rdata;

    // ------------------------------------------------------------------------
    // Slot valid bits
    // ------------------------------------------------------------------------

    logic [4:0] aged_epoch;

    assign aged_epoch = 5'(epoch_number + 10'd16);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_slot_valid  <= '0;
            remote_slot_valid <= '0;
        end else if (mbist_clear || run_start) begin
            // MBIST exit and the start of a run of the time base clear every
            // slot of both kinds, and win over a store in the same cycle
            local_slot_valid  <= '0;
            remote_slot_valid <= '0;
        end else begin
            for (int slot = 0; slot < 128; slot++) begin
                logic slot_set_local;
                logic slot_set_remote;
                logic slot_clear_local;
                logic slot_clear_remote;
                logic slot_aged;

                slot_set_local    = set_valid && !set_remote && (set_slot == 7'(slot));
                slot_set_remote   = set_valid && set_remote && (set_slot == 7'(slot));
                slot_clear_local  = clear_valid && !clear_remote && (clear_slot == 7'(slot));
                slot_clear_remote = clear_valid && clear_remote && (clear_slot == 7'(slot));
                slot_aged         = epoch_strobe && (aged_epoch == 5'(slot));

                // Clearing wins over a store in the same cycle
                if (slot_clear_local || slot_aged) begin
                    local_slot_valid[slot] <= 1'b0;
                end else if (slot_set_local) begin
                    local_slot_valid[slot] <= 1'b1;
                end

                if (slot_clear_remote || slot_aged) begin
                    remote_slot_valid[slot] <= 1'b0;
                end else if (slot_set_remote) begin
                    remote_slot_valid[slot] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Each check is armed only when the cycles it looks back on lie after
    // the release of the reset, so that a change made by the reset itself
    // is not taken for a switch.
    property local_bist_switch_quiet;
        @(posedge clk) disable iff (!rst_n)
            ($past(rst_n) && (bist_en != $past(bist_en))) |->
                (!local_men && !bist_men && !$past(local_men) && !$past(bist_men));
    endproperty
    assert property (local_bist_switch_quiet);

    property remote_bist_switch_quiet;
        @(posedge clk) disable iff (!rst_n)
            ($past(rst_n) && (bist_en != $past(bist_en))) |->
                (!remote_men && !bist_men && !$past(remote_men) && !$past(bist_men));
    endproperty
    assert property (remote_bist_switch_quiet);

endmodule
