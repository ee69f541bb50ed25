// ============================================================================
// rte_top.sv : ranging and time-transfer engine, top level
// ============================================================================

module rte_top (
    input  logic        clk_smp,
    input  logic        clk_reg,
    input  logic        rst_smp_n,
    input  logic        rst_reg_n,

    input  logic [3:0]  smp_ch0_i,
    input  logic [3:0]  smp_ch0_q,
    input  logic [3:0]  smp_ch1_i,
    input  logic [3:0]  smp_ch1_q,
    input  logic [3:0]  smp_ch2_i,
    input  logic [3:0]  smp_ch2_q,
    input  logic [3:0]  smp_ch3_i,
    input  logic [3:0]  smp_ch3_q,

    input  logic [63:0] rmt_data,
    input  logic        rmt_valid,
    output logic        rmt_ready,

    output logic [63:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [39:0] scan_in,
    output logic [39:0] scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic smp_rst_n;
    logic reg_rst_n;

    rte_reset_sync u_smp_reset_sync (
        .clk       (clk_smp),
        .rst_n_in  (rst_smp_n),
        .test_mode (test_mode),
        .rst_n_out (smp_rst_n)
    );

    rte_reset_sync u_reg_reset_sync (
        .clk       (clk_reg),
        .rst_n_in  (rst_reg_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_n)
    );

    // ------------------------------------------------------------------------
    // Register port and bus
    // ------------------------------------------------------------------------

    logic             acc_start;
    logic             acc_we;
    logic [15:0]      acc_addr;
    logic [31:0]      acc_wdata;
    logic             acc_done;
    logic [31:0]      acc_rdata;

    logic             ctrl_run;
    logic [3:0]       link_en;
    logic [23:0]      epoch_period;
    logic [31:0]      kf_q0;
    logic [31:0]      kf_q1;
    logic [31:0]      kf_r;
    logic [31:0]      kf_p_init;
    logic [3:0]       kf_reset;
    logic             mbist_start;
    logic             mbist_done_clear;
    logic             mbist_pass_clear;
    logic             res_drop_clear;
    logic             drop_count_clear;
    logic             pair_count_clear;

    logic [63:0]      local_time;
    logic             epoch_strobe;
    logic [9:0]       epoch_number;
    logic [31:0]      res_drop;
    logic [31:0]      drop_count;
    logic [31:0]      pair_count;
    logic [3:0][31:0] kf_x0;
    logic [3:0][31:0] kf_x1;
    logic             mbist_busy;
    logic             mbist_busy_next;
    logic             mbist_done;
    logic             mbist_pass;
    logic [9:0]       mbist_fail;

    logic             tag_rd_req;
    logic             tag_rd_remote;
    logic [7:0]       tag_rd_addr;
    logic             tag_rd_done;
    logic [31:0]      tag_rd_data;

    logic [3:0]       rb_req;
    logic             rb_we;
    logic [11:0]      rb_addr;
    logic [31:0]      rb_wdata;
    logic [3:0]       rb_ack;
    logic [3:0][31:0] rb_rdata;

    rte_reg_port u_reg_port (
        .clk_reg   (clk_reg),
        .rst_reg_n (reg_rst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .clk_smp   (clk_smp),
        .rst_smp_n (smp_rst_n),
        .acc_start (acc_start),
        .acc_we    (acc_we),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_done  (acc_done),
        .acc_rdata (acc_rdata)
    );

    rte_reg_bus u_reg_bus (
        .clk              (clk_smp),
        .rst_n            (smp_rst_n),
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

    // ------------------------------------------------------------------------
    // Time base and epoch broadcast
    // ------------------------------------------------------------------------

    logic       ep_strobe;
    logic [9:0] ep_number;
    logic       run_start;

    rte_time_base u_time_base (
        .clk          (clk_smp),
        .rst_n        (smp_rst_n),
        .run          (ctrl_run),
        .epoch_period (epoch_period),
        .run_start    (run_start),
        .local_time   (local_time),
        .epoch_strobe (epoch_strobe),
        .epoch_number (epoch_number),
        .bcast_strobe (ep_strobe),
        .bcast_number (ep_number)
    );

    // ------------------------------------------------------------------------
    // MBIST controller
    // ------------------------------------------------------------------------

    logic            mb_active;
    logic            mb_bist_en;
    logic            mb_men;
    logic            mb_wen;
    logic            mb_ren;
    logic [7:0]      mb_addr;
    logic            mb_din;
    logic            mb_check;
    logic            mb_expect;
    logic            mb_clear;
    logic [3:0][1:0] mb_fail;
    logic            tags_idle;
    logic            tags_clear;
    logic [31:0]     tag_local_rdata;
    logic [31:0]     tag_remote_rdata;

    rte_mbist u_mbist (
        .clk          (clk_smp),
        .rst_n        (smp_rst_n),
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

    // ------------------------------------------------------------------------
    // Measurement collection and remote receiver
    // ------------------------------------------------------------------------

    logic [3:0]       ms_valid;
    logic [3:0][63:0] ms_data;
    logic [3:0]       local_valid;
    logic [3:0][63:0] local_data;
    logic [3:0]       local_take;
    logic [3:0]       local_overflow;
    logic             remote_valid;
    logic [63:0]      remote_data;
    logic             remote_take;
    logic             remote_dropped;

    rte_meas_collect u_meas_collect (
        .clk         (clk_smp),
        .rst_n       (smp_rst_n),
        .run_start   (run_start),
        .ms_valid    (ms_valid),
        .ms_data     (ms_data),
        .local_valid (local_valid),
        .local_data  (local_data),
        .local_take  (local_take),
        .overflow    (local_overflow)
    );

    rte_remote_rx u_remote_rx (
        .clk             (clk_smp),
        .rst_n           (smp_rst_n),
        .run_start       (run_start),
        .rmt_data        (rmt_data),
        .rmt_valid       (rmt_valid),
        .rmt_ready       (rmt_ready),
        .mbist_busy_next (mbist_busy_next),
        .remote_valid    (remote_valid),
        .remote_data     (remote_data),
        .remote_take     (remote_take),
        .dropped         (remote_dropped)
    );

    // ------------------------------------------------------------------------
    // Epoch tags and differencing
    // ------------------------------------------------------------------------

    logic         tag_busy;
    logic         tag_valid;
    logic         tag_remote;
    logic         tag_write;
    logic [7:0]   tag_addr;
    logic [31:0]  tag_wdata;
    logic         set_valid;
    logic         set_remote;
    logic [6:0]   set_slot;
    logic         clear_valid;
    logic         clear_remote;
    logic [6:0]   clear_slot;
    logic [127:0] local_slot_valid;
    logic [127:0] remote_slot_valid;

    rte_epoch_tags u_epoch_tags (
        .clk               (clk_smp),
        .rst_n             (smp_rst_n),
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

    logic        pair_valid;
    logic [1:0]  pair_link;
    logic [9:0]  pair_epoch;
    logic [40:0] pair_sum;
    logic [40:0] pair_diff;
    logic        pair_ready;

    rte_diff u_diff (
        .clk               (clk_smp),
        .rst_n             (smp_rst_n),
        .link_en           (link_en),
        .mbist_active      (mb_active),
        .run_start         (run_start),
        .local_valid       (local_valid),
        .local_data        (local_data),
        .local_take        (local_take),
        .local_overflow    (local_overflow),
        .remote_valid      (remote_valid),
        .remote_data       (remote_data),
        .remote_take       (remote_take),
        .remote_dropped    (remote_dropped),
        .tag_busy          (tag_busy),
        .tag_valid         (tag_valid),
        .tag_remote        (tag_remote),
        .tag_write         (tag_write),
        .tag_addr          (tag_addr),
        .tag_wdata         (tag_wdata),
        .tag_local_rdata   (tag_local_rdata),
        .tag_remote_rdata  (tag_remote_rdata),
        .set_valid         (set_valid),
        .set_remote        (set_remote),
        .set_slot          (set_slot),
        .clear_valid       (clear_valid),
        .clear_remote      (clear_remote),
        .clear_slot        (clear_slot),
        .local_slot_valid  (local_slot_valid),
        .remote_slot_valid (remote_slot_valid),
        .pair_valid        (pair_valid),
        .pair_link         (pair_link),
        .pair_epoch        (pair_epoch),
        .pair_sum          (pair_sum),
        .pair_diff         (pair_diff),
        .pair_ready        (pair_ready),
        .drop_count_clear  (drop_count_clear),
        .pair_count_clear  (pair_count_clear),
        .drop_count        (drop_count),
        .pair_count        (pair_count)
    );

    // ------------------------------------------------------------------------
    // Kalman filter and result sender
    // ------------------------------------------------------------------------

    logic        result_valid;
    logic [1:0]  result_link;
    logic [9:0]  result_epoch;
    logic [40:0] result_sum;
    logic [40:0] result_diff;
    logic [31:0] result_x0;
    logic [31:0] result_x1;

    rte_kalman u_kalman (
        .clk          (clk_smp),
        .rst_n        (smp_rst_n),
        .scan_en      (scan_en),
        .kf_q0        (kf_q0),
        .kf_q1        (kf_q1),
        .kf_r         (kf_r),
        .kf_p_init    (kf_p_init),
        .kf_reset     (kf_reset),
        .pair_valid   (pair_valid),
        .pair_link    (pair_link),
        .pair_epoch   (pair_epoch),
        .pair_sum     (pair_sum),
        .pair_diff    (pair_diff),
        .pair_ready   (pair_ready),
        .result_valid (result_valid),
        .result_link  (result_link),
        .result_epoch (result_epoch),
        .result_sum   (result_sum),
        .result_diff  (result_diff),
        .result_x0    (result_x0),
        .result_x1    (result_x1),
        .kf_x0        (kf_x0),
        .kf_x1        (kf_x1)
    );

    rte_result_tx u_result_tx (
        .clk            (clk_smp),
        .rst_n          (smp_rst_n),
        .scan_en        (scan_en),
        .rec_valid      (result_valid),
        .rec_link       (result_link),
        .rec_epoch      (result_epoch),
        .rec_sum        (result_sum),
        .rec_diff       (result_diff),
        .rec_x0         (result_x0),
        .rec_x1         (result_x1),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_last       (res_last),
        .res_ready      (res_ready),
        .res_drop_clear (res_drop_clear),
        .res_drop       (res_drop)
    );

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    // Each channel synchronizes its own reset from the raw port
    rte_channel u_ch0 (
        .clk        (clk_smp),
        .rst_n      (rst_smp_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:0]),
        .scan_out   (scan_out[7:0]),
        .smp_i      (smp_ch0_i),
        .smp_q      (smp_ch0_q),
        .rb_req     (rb_req[0]),
        .rb_we      (rb_we),
        .rb_addr    (rb_addr),
        .rb_wdata   (rb_wdata),
        .rb_ack     (rb_ack[0]),
        .rb_rdata   (rb_rdata[0]),
        .ep_strobe  (ep_strobe),
        .ep_number  (ep_number),
        .ms_valid   (ms_valid[0]),
        .ms_data    (ms_data[0]),
        .mb_active  (mb_active),
        .mb_bist_en (mb_bist_en),
        .mb_men     (mb_men),
        .mb_wen     (mb_wen),
        .mb_ren     (mb_ren),
        .mb_addr    (mb_addr),
        .mb_din     (mb_din),
        .mb_check   (mb_check),
        .mb_expect  (mb_expect),
        .mb_clear   (mb_clear),
        .mb_fail    (mb_fail[0])
    );

    rte_channel u_ch1 (
        .clk        (clk_smp),
        .rst_n      (rst_smp_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:8]),
        .scan_out   (scan_out[15:8]),
        .smp_i      (smp_ch1_i),
        .smp_q      (smp_ch1_q),
        .rb_req     (rb_req[1]),
        .rb_we      (rb_we),
        .rb_addr    (rb_addr),
        .rb_wdata   (rb_wdata),
        .rb_ack     (rb_ack[1]),
        .rb_rdata   (rb_rdata[1]),
        .ep_strobe  (ep_strobe),
        .ep_number  (ep_number),
        .ms_valid   (ms_valid[1]),
        .ms_data    (ms_data[1]),
        .mb_active  (mb_active),
        .mb_bist_en (mb_bist_en),
        .mb_men     (mb_men),
        .mb_wen     (mb_wen),
        .mb_ren     (mb_ren),
        .mb_addr    (mb_addr),
        .mb_din     (mb_din),
        .mb_check   (mb_check),
        .mb_expect  (mb_expect),
        .mb_clear   (mb_clear),
        .mb_fail    (mb_fail[1])
    );

    rte_channel u_ch2 (
        .clk        (clk_smp),
        .rst_n      (rst_smp_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:16]),
        .scan_out   (scan_out[23:16]),
        .smp_i      (smp_ch2_i),
        .smp_q      (smp_ch2_q),
        .rb_req     (rb_req[2]),
        .rb_we      (rb_we),
        .rb_addr    (rb_addr),
        .rb_wdata   (rb_wdata),
        .rb_ack     (rb_ack[2]),
        .rb_rdata   (rb_rdata[2]),
        .ep_strobe  (ep_strobe),
        .ep_number  (ep_number),
        .ms_valid   (ms_valid[2]),
        .ms_data    (ms_data[2]),
        .mb_active  (mb_active),
        .mb_bist_en (mb_bist_en),
        .mb_men     (mb_men),
        .mb_wen     (mb_wen),
        .mb_ren     (mb_ren),
        .mb_addr    (mb_addr),
        .mb_din     (mb_din),
        .mb_check   (mb_check),
        .mb_expect  (mb_expect),
        .mb_clear   (mb_clear),
        .mb_fail    (mb_fail[2])
    );

    rte_channel u_ch3 (
        .clk        (clk_smp),
        .rst_n      (rst_smp_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[31:24]),
        .scan_out   (scan_out[31:24]),
        .smp_i      (smp_ch3_i),
        .smp_q      (smp_ch3_q),
        .rb_req     (rb_req[3]),
        .rb_we      (rb_we),
        .rb_addr    (rb_addr),
        .rb_wdata   (rb_wdata),
        .rb_ack     (rb_ack[3]),
        .rb_rdata   (rb_rdata[3]),
        .ep_strobe  (ep_strobe),
        .ep_number  (ep_number),
        .ms_valid   (ms_valid[3]),
        .ms_data    (ms_data[3]),
        .mb_active  (mb_active),
        .mb_bist_en (mb_bist_en),
        .mb_men     (mb_men),
        .mb_wen     (mb_wen),
        .mb_ren     (mb_ren),
        .mb_addr    (mb_addr),
        .mb_din     (mb_din),
        .mb_check   (mb_check),
        .mb_expect  (mb_expect),
        .mb_clear   (mb_clear),
        .mb_fail    (mb_fail[3])
    );

    // The top's own chains are stitched by the flow
    assign scan_out[39:32] = '0;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Every channel pin sees the strobe in the cycle after the time base
    // raised it, so each partition register takes it in cycle e + 2.
    property epoch_alignment;
        @(posedge clk_smp) disable iff (!smp_rst_n)
            epoch_strobe |=> ep_strobe;
    endproperty
    assert property (epoch_alignment);

    // Armed only when the cycle it looks back on lies after the release of
    // the reset
    property epoch_no_stray_strobe;
        @(posedge clk_smp) disable iff (!smp_rst_n)
            ($past(smp_rst_n) && ep_strobe) |-> $past(epoch_strobe);
    endproperty
    assert property (epoch_no_stray_strobe);

    // A channel's record follows its strobe by three cycles, and run cannot
    // fall and rise again within that time, so no record arrives as a run
    // starts and the holders drop only what waits.
    property no_record_at_run_start;
        @(posedge clk_smp) disable iff (!smp_rst_n)
            run_start |-> (ms_valid == '0);
    endproperty
    assert property (no_record_at_run_start);

endmodule
