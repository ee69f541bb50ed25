// ============================================================================
// rte_reg_bus.sv : register decode, top registers and channel bus
// ============================================================================

module rte_reg_bus (
    input  logic             clk,
    input  logic             rst_n,

    // Access from the register port
    input  logic             acc_start,
    input  logic             acc_we,
    input  logic [15:0]      acc_addr,
    input  logic [31:0]      acc_wdata,
    output logic             acc_done,
    output logic [31:0]      acc_rdata,

    // Settings
    output logic             ctrl_run,
    output logic [3:0]       link_en,
    output logic [23:0]      epoch_period,
    output logic [31:0]      kf_q0,
    output logic [31:0]      kf_q1,
    output logic [31:0]      kf_r,
    output logic [31:0]      kf_p_init,
    output logic [3:0]       kf_reset,
    output logic             mbist_start,
    output logic             mbist_done_clear,
    output logic             mbist_pass_clear,
    output logic             res_drop_clear,
    output logic             drop_count_clear,
    output logic             pair_count_clear,

    // Read-only state
    input  logic [63:0]      local_time,
    input  logic [9:0]       epoch_number,
    input  logic [31:0]      res_drop,
    input  logic [31:0]      drop_count,
    input  logic [31:0]      pair_count,
    input  logic [3:0][31:0] kf_x0,
    input  logic [3:0][31:0] kf_x1,
    input  logic             mbist_busy,
    input  logic             mbist_done,
    input  logic             mbist_pass,
    input  logic [9:0]       mbist_fail,

    // Tag memory read
    output logic             tag_rd_req,
    output logic             tag_rd_remote,
    output logic [7:0]       tag_rd_addr,
    input  logic             tag_rd_done,
    input  logic [31:0]      tag_rd_data,

    // Channel register buses
    output logic [3:0]       rb_req,
    output logic             rb_we,
    output logic [11:0]      rb_addr,
    output logic [31:0]      rb_wdata,
    input  logic [3:0]       rb_ack,
    input  logic [3:0][31:0] rb_rdata
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    localparam logic [15:0] ADDR_ID           = 16'h0000;
    localparam logic [15:0] ADDR_CTRL         = 16'h0001;
    localparam logic [15:0] ADDR_EPOCH_PERIOD = 16'h0002;
    localparam logic [15:0] ADDR_STATUS       = 16'h0003;
    localparam logic [15:0] ADDR_TIME_LO      = 16'h0004;
    localparam logic [15:0] ADDR_TIME_HI      = 16'h0005;
    localparam logic [15:0] ADDR_EPOCH        = 16'h0006;
    localparam logic [15:0] ADDR_RES_DROP     = 16'h0007;
    localparam logic [15:0] ADDR_DROP_COUNT   = 16'h0008;
    localparam logic [15:0] ADDR_PAIR_COUNT   = 16'h0009;
    localparam logic [15:0] ADDR_KF_Q0        = 16'h0010;
    localparam logic [15:0] ADDR_KF_Q1        = 16'h0011;
    localparam logic [15:0] ADDR_KF_R         = 16'h0012;
    localparam logic [15:0] ADDR_KF_P_INIT    = 16'h0013;
    localparam logic [15:0] ADDR_KF_RESET     = 16'h0014;
    localparam logic [15:0] ADDR_MBIST_CTRL   = 16'h0020;
    localparam logic [15:0] ADDR_MBIST_FAIL   = 16'h0021;
    localparam logic [15:0] ADDR_REVISION     = 16'h0022;
    localparam logic [15:0] ADDR_ECO_SPARE    = 16'h0023;

    localparam logic [31:0] ID_VALUE          = 32'h5254_4531;
    localparam logic [23:0] EPOCH_PERIOD_MIN  = 24'd1024;

    // Major in the upper byte, minor in the lower
    localparam logic [15:0] REVISION_VALUE    = 16'h0101;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic        is_kf_state;
    logic        is_tag;
    logic        is_channel;
    logic        is_history;
    logic [1:0]  channel_index;
    logic [2:0]  kf_index;

    assign is_kf_state   = (acc_addr[15:3] == 13'h0003);
    assign kf_index      = acc_addr[2:0];
    assign is_tag        = (acc_addr[15:9] == 7'h01);
    assign is_channel    = (acc_addr[15:12] >= 4'd1) && (acc_addr[15:12] <= 4'd4);
    assign channel_index = 2'(acc_addr[15:12] - 4'd1);
    assign is_history    = (acc_addr[11:10] == 2'b01);

    // ------------------------------------------------------------------------
    // Revision and spare registers
    // ------------------------------------------------------------------------

    // Every bit is a flop loaded from a pair of tie cells, so that its read is
    // timed and a metal-only change can set it. The spare bits use the same
    // pair held low, so that such a change can also give them a value.
    logic [15:0] revision_bit;
    logic [31:0] eco_spare_bit;
    logic [15:0] revision_q;
    logic [31:0] eco_spare_q;

    for (genvar i = 0; i < 16; i++) begin : g_revision
        rte_revision_bit #(
            .VALUE (REVISION_VALUE[i])
        ) u_revision_bit (
            .value (revision_bit[i])
        );
    end

    for (genvar i = 0; i < 32; i++) begin : g_eco_spare
        rte_revision_bit #(
            .VALUE (1'b0)
        ) u_revision_bit (
            .value (eco_spare_bit[i])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            revision_q  <= '0;
            eco_spare_q <= '0;
        end else begin
            revision_q  <= revision_bit;
            eco_spare_q <= eco_spare_bit;
        end
    end

    // ------------------------------------------------------------------------
    // Top register read
    // ------------------------------------------------------------------------

    logic        status_refused;
    logic [31:0] time_hi_latched;
    logic [31:0] top_read;

    always_comb begin
        top_read = '0;
        if (is_kf_state) begin
            top_read = kf_index[0] ? kf_x1[kf_index[2:1]] : kf_x0[kf_index[2:1]];
        end else begin
            case (acc_addr)
                ADDR_ID:           top_read = ID_VALUE;
                ADDR_CTRL:         top_read = {24'd0, link_en, 3'd0, ctrl_run};
                ADDR_EPOCH_PERIOD: top_read = {8'd0, epoch_period};
                ADDR_STATUS:       top_read = {28'd0, mbist_pass, mbist_done, mbist_busy, status_refused};
                ADDR_TIME_LO:      top_read = local_time[31:0];
                ADDR_TIME_HI:      top_read = time_hi_latched;
                ADDR_EPOCH:        top_read = {22'd0, epoch_number};
                ADDR_RES_DROP:     top_read = res_drop;
                ADDR_DROP_COUNT:   top_read = drop_count;
                ADDR_PAIR_COUNT:   top_read = pair_count;
                ADDR_KF_Q0:        top_read = kf_q0;
                ADDR_KF_Q1:        top_read = kf_q1;
                ADDR_KF_R:         top_read = kf_r;
                ADDR_KF_P_INIT:    top_read = kf_p_init;
                ADDR_MBIST_FAIL:   top_read = {22'd0, mbist_fail};
                ADDR_REVISION:     top_read = {16'd0, revision_q};
                ADDR_ECO_SPARE:    top_read = eco_spare_q;
                default:           top_read = '0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Channel answer capture
    // ------------------------------------------------------------------------

    // Each channel's answer is registered as it arrives, because the wire from
    // a partition pin leaves no room for the channel select in the same cycle.
    logic [3:0]       rb_ack_q;
    logic [3:0][31:0] rb_rdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack_q   <= '0;
            rb_rdata_q <= '0;
        end else begin
            rb_ack_q   <= rb_ack;
            rb_rdata_q <= rb_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Access sequencing
    // ------------------------------------------------------------------------

    logic       channel_wait;
    logic [1:0] channel_sel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_done         <= 1'b0;
            ctrl_run         <= 1'b0;
            link_en          <= '0;
            epoch_period     <= 24'd4096;
            kf_q0            <= 32'd16;
            kf_q1            <= 32'd1;
            kf_r             <= 32'd256;
            kf_p_init        <= 32'h0010_0000;
            kf_reset         <= '0;
            mbist_start      <= 1'b0;
            mbist_done_clear <= 1'b0;
            mbist_pass_clear <= 1'b0;
            res_drop_clear   <= 1'b0;
            drop_count_clear <= 1'b0;
            pair_count_clear <= 1'b0;
            status_refused   <= 1'b0;
            time_hi_latched  <= '0;
            tag_rd_req       <= 1'b0;
            tag_rd_remote    <= 1'b0;
            tag_rd_addr      <= '0;
            channel_wait     <= 1'b0;
            channel_sel      <= '0;
            rb_req           <= '0;
            rb_we            <= 1'b0;
            rb_addr          <= '0;
            rb_wdata         <= '0;
        end else begin
            acc_done         <= 1'b0;
            kf_reset         <= '0;
            mbist_start      <= 1'b0;
            mbist_done_clear <= 1'b0;
            mbist_pass_clear <= 1'b0;
            res_drop_clear   <= 1'b0;
            drop_count_clear <= 1'b0;
            pair_count_clear <= 1'b0;
            rb_req           <= '0;

            if (acc_start) begin
                if (is_channel) begin
                    if (is_history && mbist_busy) begin
                        acc_done <= 1'b1;
                    end else begin
                        channel_wait           <= 1'b1;
                        channel_sel            <= channel_index;
                        rb_req[channel_index]  <= 1'b1;
                        rb_we                  <= acc_we;
                        rb_addr                <= acc_addr[11:0];
                        rb_wdata               <= acc_wdata;
                    end
                end else if (is_tag && !acc_we && !mbist_busy) begin
                    tag_rd_req    <= 1'b1;
                    tag_rd_remote <= acc_addr[8];
                    tag_rd_addr   <= acc_addr[7:0];
                end else if (acc_we) begin
                    acc_done <= 1'b1;
                    case (acc_addr)
                        ADDR_CTRL: begin
                            ctrl_run <= acc_wdata[0];
                            link_en  <= acc_wdata[7:4];
                        end
                        ADDR_EPOCH_PERIOD: begin
                            if (acc_wdata[23:0] < EPOCH_PERIOD_MIN) begin
                                status_refused <= 1'b1;
                            end else begin
                                epoch_period <= acc_wdata[23:0];
                            end
                        end
                        ADDR_STATUS: begin
                            if (acc_wdata[0]) begin
                                status_refused <= 1'b0;
                            end
                            mbist_done_clear <= acc_wdata[2];
                            mbist_pass_clear <= acc_wdata[3];
                        end
                        ADDR_RES_DROP:   res_drop_clear   <= 1'b1;
                        ADDR_DROP_COUNT: drop_count_clear <= 1'b1;
                        ADDR_PAIR_COUNT: pair_count_clear <= 1'b1;
                        ADDR_KF_Q0:      kf_q0            <= acc_wdata;
                        ADDR_KF_Q1:      kf_q1            <= acc_wdata;
                        ADDR_KF_R: begin
                            if (acc_wdata == '0) begin
                                status_refused <= 1'b1;
                            end else begin
                                kf_r <= acc_wdata;
                            end
                        end
                        ADDR_KF_P_INIT:  kf_p_init        <= acc_wdata;
                        ADDR_KF_RESET:   kf_reset         <= acc_wdata[3:0];
                        ADDR_MBIST_CTRL: mbist_start      <= acc_wdata[0];
                        default: ;
                    endcase
                end else begin
                    acc_done <= 1'b1;
                    if (acc_addr == ADDR_TIME_LO) begin
                        time_hi_latched <= local_time[63:32];
                    end
                end
            end

            if (tag_rd_req && tag_rd_done) begin
                tag_rd_req <= 1'b0;
                acc_done   <= 1'b1;
            end

            if (channel_wait && rb_ack_q[channel_sel]) begin
                channel_wait <= 1'b0;
                acc_done     <= 1'b1;
            end
        end
    end

    // The read data has no reset: the register side samples it on the
    // acknowledge, and a sample reset must not change it while that may
    // happen. It is loaded in the cycle in which an access completes, with 0
    // for a write.
    always_ff @(posedge clk) begin
        if (acc_start) begin
            if (is_channel) begin
                if (is_history && mbist_busy) begin
                    acc_rdata <= '0;
                end
            end else if (is_tag && !acc_we && !mbist_busy) begin
                // Loaded when the tag read completes
            end else if (acc_we) begin
                acc_rdata <= '0;
            end else begin
                acc_rdata <= top_read;
            end
        end

        if (tag_rd_req && tag_rd_done) begin
            acc_rdata <= tag_rd_data;
        end

        if (channel_wait && rb_ack_q[channel_sel]) begin
            acc_rdata <= rb_we ? '0 : rb_rdata_q[channel_sel];
        end
    end

endmodule
