// ============================================================================
// tag_read_harness.sv : register path, MBIST controller and tag memories
// ============================================================================

module rte_tag_read_harness (
    input  logic             clk_smp,
    input  logic             clk_reg,
    input  logic             rst_smp_n,
    input  logic             rst_reg_n,

    // Register port
    input  logic             reg_req,
    input  logic             reg_we,
    input  logic [15:0]      reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,

    // Register bus settings and state
    output logic             ctrl_run,
    output logic [3:0]       link_en,
    output logic [23:0]      epoch_period,
    output logic [31:0]      kf_q0,
    output logic [31:0]      kf_q1,
    output logic [31:0]      kf_r,
    output logic [31:0]      kf_p_init,
    output logic [3:0]       kf_reset,
    output logic             res_drop_clear,
    output logic             drop_count_clear,
    output logic             pair_count_clear,
    input  logic [63:0]      local_time,
    input  logic [9:0]       epoch_number,
    input  logic [31:0]      res_drop,
    input  logic [31:0]      drop_count,
    input  logic [31:0]      pair_count,
    input  logic [3:0][31:0] kf_x0,
    input  logic [3:0][31:0] kf_x1,

    // Channel register buses
    output logic [3:0]       rb_req,
    output logic             rb_we,
    output logic [11:0]      rb_addr,
    output logic [31:0]      rb_wdata,
    input  logic [3:0]       rb_ack,
    input  logic [3:0][31:0] rb_rdata,

    // MBIST broadcast to the channels
    output logic             mbist_busy_next,
    output logic             mb_active,
    output logic             mb_bist_en,
    output logic             mb_men,
    output logic             mb_wen,
    output logic             mb_ren,
    output logic [7:0]       mb_addr,
    output logic             mb_din,
    output logic             mb_check,
    output logic             mb_expect,
    output logic             mb_clear,
    input  logic [3:0][1:0]  mb_fail,

    // Tag access of the differencer
    input  logic             tag_busy,
    input  logic             tag_valid,
    input  logic             tag_remote,
    input  logic             tag_write,
    input  logic [7:0]       tag_addr,
    input  logic [31:0]      tag_wdata,
    output logic [31:0]      tag_local_rdata,
    output logic [31:0]      tag_remote_rdata,
    input  logic             set_valid,
    input  logic             set_remote,
    input  logic [6:0]       set_slot,
    input  logic             clear_valid,
    input  logic             clear_remote,
    input  logic [6:0]       clear_slot,
    input  logic             epoch_strobe,
    input  logic             run_start,
    output logic [127:0]     local_slot_valid,
    output logic [127:0]     remote_slot_valid
);

    logic        acc_start;
    logic        acc_we;
    logic [15:0] acc_addr;
    logic [31:0] acc_wdata;
    logic        acc_done;
    logic [31:0] acc_rdata;

    logic        mbist_start;
    logic        mbist_done_clear;
    logic        mbist_pass_clear;
    logic        mbist_busy;
    logic        mbist_done;
    logic        mbist_pass;
    logic [9:0]  mbist_fail;

    logic        tag_rd_req;
    logic        tag_rd_remote;
    logic [7:0]  tag_rd_addr;
    logic        tag_rd_done;
    logic [31:0] tag_rd_data;

    logic        tags_idle;
    logic        tags_clear;

    // Register port and bus
    rte_reg_port u_reg_port (
        .clk_reg   (clk_reg),
        .rst_reg_n (rst_reg_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .clk_smp   (clk_smp),
        .rst_smp_n (rst_smp_n),
        .acc_start (acc_start),
        .acc_we    (acc_we),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_done  (acc_done),
        .acc_rdata (acc_rdata)
    );

    rte_reg_bus u_reg_bus (
        .clk              (clk_smp),
        .rst_n            (rst_smp_n),
        .acc_start        (acc_start),
        .acc_we           (acc_we),
        .acc_addr         (acc_addr),
        .acc_wdata        (acc_wdata),
        .acc_done         (acc_done),
        .acc_rdata        (acc_rdata),
        .ctrl_run         (ctrl_run),
        .link_en          (link_en),
        .epoch_period     (epoch_period),
        .kf_q0            (kf_q0),
        .kf_q1            (kf_q1),
        .kf_r             (kf_r),
        .kf_p_init        (kf_p_init),
        .kf_reset         (kf_reset),
        .mbist_start      (mbist_start),
        .mbist_done_clear (mbist_done_clear),
        .mbist_pass_clear (mbist_pass_clear),
        .res_drop_clear   (res_drop_clear),
        .drop_count_clear (drop_count_clear),
        .pair_count_clear (pair_count_clear),
        .local_time       (local_time),
        .epoch_number     (epoch_number),
        .res_drop         (res_drop),
        .drop_count       (drop_count),
        .pair_count       (pair_count),
        .kf_x0            (kf_x0),
        .kf_x1            (kf_x1),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_pass       (mbist_pass),
        .mbist_fail       (mbist_fail),
        .tag_rd_req       (tag_rd_req),
        .tag_rd_remote    (tag_rd_remote),
        .tag_rd_addr      (tag_rd_addr),
        .tag_rd_done      (tag_rd_done),
        .tag_rd_data      (tag_rd_data),
        .rb_req           (rb_req),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack),
        .rb_rdata         (rb_rdata)
    );

    // MBIST controller
    rte_mbist u_mbist (
        .clk          (clk_smp),
        .rst_n        (rst_smp_n),
        .start        (mbist_start),
        .done_clear   (mbist_done_clear),
        .pass_clear   (mbist_pass_clear),
        .busy         (mbist_busy),
        .busy_next    (mbist_busy_next),
        .done         (mbist_done),
        .pass         (mbist_pass),
        .fail         (mbist_fail),
        .mb_active    (mb_active),
        .mb_bist_en   (mb_bist_en),
        .mb_men       (mb_men),
        .mb_wen       (mb_wen),
        .mb_ren       (mb_ren),
        .mb_addr      (mb_addr),
        .mb_din       (mb_din),
        .mb_check     (mb_check),
        .mb_expect    (mb_expect),
        .mb_clear     (mb_clear),
        .channel_fail (mb_fail),
        .tags_idle    (tags_idle),
        .local_rdata  (tag_local_rdata),
        .remote_rdata (tag_remote_rdata),
        .tags_clear   (tags_clear)
    );

    // Tag memories
    rte_epoch_tags u_epoch_tags (
        .clk               (clk_smp),
        .rst_n             (rst_smp_n),
        .acc_busy          (tag_busy),
        .acc_valid         (tag_valid),
        .acc_remote        (tag_remote),
        .acc_write         (tag_write),
        .acc_addr          (tag_addr),
        .acc_wdata         (tag_wdata),
        .local_rdata       (tag_local_rdata),
        .remote_rdata      (tag_remote_rdata),
        .rd_req            (tag_rd_req),
        .rd_remote         (tag_rd_remote),
        .rd_addr           (tag_rd_addr),
        .rd_done           (tag_rd_done),
        .rd_data           (tag_rd_data),
        .set_valid         (set_valid),
        .set_remote        (set_remote),
        .set_slot          (set_slot),
        .clear_valid       (clear_valid),
        .clear_remote      (clear_remote),
        .clear_slot        (clear_slot),
        .epoch_strobe      (epoch_strobe),
        .epoch_number      (epoch_number),
        .run_start         (run_start),
        .local_slot_valid  (local_slot_valid),
        .remote_slot_valid (remote_slot_valid),
        .mbist_active      (mb_active),
        .mbist_clear       (tags_clear),
        .bist_en           (mb_bist_en),
        .bist_men          (mb_men),
        .bist_wen          (mb_wen),
        .bist_ren          (mb_ren),
        .bist_addr         (mb_addr),
        .bist_din          (mb_din),
        .idle              (tags_idle)
    );

endmodule
