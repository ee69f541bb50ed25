// ============================================================================
// rte_channel.sv : ranging channel partition
// ============================================================================

module rte_channel #(
    parameter int TAPS = 21
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [3:0]  smp_i,
    input  logic [3:0]  smp_q,

    input  logic        rb_req,
    input  logic        rb_we,
    input  logic [11:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,

    input  logic        ep_strobe,
    input  logic [9:0]  ep_number,
    output logic        ms_valid,
    output logic [63:0] ms_data,

    input  logic        mb_active,
    input  logic        mb_bist_en,
    input  logic        mb_men,
    input  logic        mb_wen,
    input  logic        mb_ren,
    input  logic [7:0]  mb_addr,
    input  logic        mb_din,
    input  logic        mb_check,
    input  logic        mb_expect,
    input  logic        mb_clear,
    output logic [1:0]  mb_fail
);

    logic               rst_sync_n;

    // Settings and strobes
    logic               enable;
    logic               enable_rise;
    logic               carrier_closed;
    logic               code_closed;
    logic [15:0]        coh_len;
    logic [9:0]         code_len;
    logic [9:0]         g2_init;
    logic [31:0]        code_rate_nom;
    logic [15:0]        code_aid;
    logic [3:0]         gain_k1;
    logic [3:0]         gain_k2;
    logic [3:0]         gain_kc;
    logic [4:0]         prompt;
    logic [1:0]         spacing;
    logic [23:0]        chip_init;
    logic               rate_write;
    logic [31:0]        write_data;

    // Front end and NCOs
    logic signed [3:0]  sample_i;
    logic signed [3:0]  sample_q;
    logic [11:0]        carrier_phase;
    logic [15:0]        code_phase;
    logic signed [7:0]  wipe_i;
    logic signed [7:0]  wipe_q;
    logic signed [7:0]  wipe_i_neg;
    logic signed [7:0]  wipe_q_neg;
    logic               chip_step;
    logic [23:0]        chips;
    logic [TAPS-1:0]    replica;

    // Correlator and history
    logic               running;
    logic               start;
    logic               tap0_close;
    logic               dump_write;
    logic [3:0]         pair;
    logic               last_pair;
    logic               odd_present;
    logic [47:0]        dump_even;
    logic [47:0]        dump_odd;
    logic [3:0]         newest_slot;
    logic               history_valid;
    logic               read_start;
    logic [3:0]         read_slot;
    logic [4:0]         read_tap;
    logic               read_done;
    logic [63:0]        read_word;
    logic [63:0]        data_even;
    logic [63:0]        data_odd;

    // Discriminators and loops
    logic               early_capture;
    logic [23:0]        epl_value;
    logic               epl_valid;
    logic [2:0]         epl_index;
    logic               prompt_i_negative;
    logic               prompt_q_negative;
    logic [12:0]        lg;
    logic               lg_zero;
    logic               lg_valid;
    logic [2:0]         lg_index;
    logic [13:0]        mag_early;
    logic               mag_early_zero;
    logic [13:0]        mag_late;
    logic               mag_late_zero;
    logic               mag_valid;
    logic signed [15:0] code_error;
    logic               code_error_valid;
    logic [15:0]        carrier_error;
    logic [31:0]        disc;
    logic [31:0]        carr_rate;
    logic [31:0]        code_rate;
    logic [31:0]        carr_rate_nco;
    logic [31:0]        code_rate_nco;
    logic               rates_applied;

    // MBIST
    logic               mb_active_reg;
    logic               bist_en;
    logic               bist_men;
    logic               bist_wen;
    logic               bist_ren;
    logic [7:0]         bist_addr;
    logic [63:0]        bist_din;

    // Chains are stitched after placement
    assign scan_out = '0;

    rte_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Register slave
    // ------------------------------------------------------------------------

    rte_ch_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .rb_req         (rb_req),
        .rb_we          (rb_we),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (rb_ack),
        .rb_rdata       (rb_rdata),
        .enable         (enable),
        .enable_rise    (enable_rise),
        .carrier_closed (carrier_closed),
        .code_closed    (code_closed),
        .coh_len        (coh_len),
        .code_len       (code_len),
        .g2_init        (g2_init),
        .code_rate_nom  (code_rate_nom),
        .code_aid       (code_aid),
        .gain_k1        (gain_k1),
        .gain_k2        (gain_k2),
        .gain_kc        (gain_kc),
        .prompt         (prompt),
        .spacing        (spacing),
        .chip_init      (chip_init),
        .rate_write     (rate_write),
        .write_data     (write_data),
        .mb_active      (mb_active_reg),
        .newest_slot    (newest_slot),
        .history_valid  (history_valid),
        .carr_rate      (carr_rate),
        .code_rate      (code_rate),
        .disc           (disc),
        .record         (ms_data),
        .running        (running),
        .tap0_close     (tap0_close),
        .read_start     (read_start),
        .read_slot      (read_slot),
        .read_tap       (read_tap),
        .read_done      (read_done),
        .read_word      (read_word)
    );

    // ------------------------------------------------------------------------
    // Samples, carrier and code
    // ------------------------------------------------------------------------

    rte_ch_sample_in u_sample_in (
        .clk      (clk),
        .rst_n    (rst_sync_n),
        .smp_i    (smp_i),
        .smp_q    (smp_q),
        .sample_i (sample_i),
        .sample_q (sample_q)
    );

    rte_ch_carrier u_carrier (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .enable     (enable),
        .restart    (enable_rise),
        .carr_rate  (carr_rate_nco),
        .sample_i   (sample_i),
        .sample_q   (sample_q),
        .phase_high (carrier_phase),
        .wipe_i     (wipe_i),
        .wipe_q     (wipe_q),
        .wipe_i_neg (wipe_i_neg),
        .wipe_q_neg (wipe_q_neg)
    );

    rte_ch_code_nco u_code_nco (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .enable     (enable),
        .restart    (enable_rise),
        .code_rate  (code_rate_nco),
        .phase_high (code_phase),
        .chip_step  (chip_step)
    );

    rte_ch_code_gen #(
        .TAPS (TAPS)
    ) u_code_gen (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .restart   (enable_rise),
        .chip_step (chip_step),
        .code_len  (code_len),
        .g2_init   (g2_init),
        .chip_init (chip_init),
        .chips     (chips),
        .replica   (replica)
    );

    // ------------------------------------------------------------------------
    // Correlator and history
    // ------------------------------------------------------------------------

    rte_ch_correlator #(
        .TAPS (TAPS)
    ) u_correlator (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .scan_en     (scan_en),
        .enable      (enable),
        .mb_active   (mb_active_reg),
        .coh_len     (coh_len),
        .wipe_i      (wipe_i),
        .wipe_q      (wipe_q),
        .wipe_i_neg  (wipe_i_neg),
        .wipe_q_neg  (wipe_q_neg),
        .replica     (replica),
        .running     (running),
        .start       (start),
        .tap0_close  (tap0_close),
        .dump_write  (dump_write),
        .pair        (pair),
        .last_pair   (last_pair),
        .odd_present (odd_present),
        .dump_even   (dump_even),
        .dump_odd    (dump_odd)
    );

    rte_ch_history u_history (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .start         (start),
        .mb_active     (mb_active_reg),
        .dump_write    (dump_write),
        .pair          (pair),
        .last_pair     (last_pair),
        .odd_present   (odd_present),
        .dump_even     (dump_even),
        .dump_odd      (dump_odd),
        .newest_slot   (newest_slot),
        .history_valid (history_valid),
        .read_start    (read_start),
        .read_slot     (read_slot),
        .read_tap      (read_tap),
        .read_done     (read_done),
        .read_word     (read_word),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .data_even     (data_even),
        .data_odd      (data_odd)
    );

    // ------------------------------------------------------------------------
    // Discriminators and loop filters
    // ------------------------------------------------------------------------

    rte_ch_epl u_epl (
        .clk               (clk),
        .rst_n             (rst_sync_n),
        .prompt            (prompt),
        .spacing           (spacing),
        .dump_write        (dump_write),
        .pair              (pair),
        .dump_even         (dump_even),
        .dump_odd          (dump_odd),
        .early_capture     (early_capture),
        .value             (epl_value),
        .value_valid       (epl_valid),
        .value_index       (epl_index),
        .prompt_i_negative (prompt_i_negative),
        .prompt_q_negative (prompt_q_negative)
    );

    rte_ch_log2 u_log2 (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .value       (epl_value),
        .value_valid (epl_valid),
        .value_index (epl_index),
        .lg          (lg),
        .lg_zero     (lg_zero),
        .lg_valid    (lg_valid),
        .lg_index    (lg_index)
    );

    rte_ch_magnitude u_magnitude (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .lg             (lg),
        .lg_zero        (lg_zero),
        .lg_valid       (lg_valid),
        .lg_index       (lg_index),
        .mag_early      (mag_early),
        .mag_early_zero (mag_early_zero),
        .mag_late       (mag_late),
        .mag_late_zero  (mag_late_zero),
        .mag_valid      (mag_valid)
    );

    rte_ch_code_disc u_code_disc (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .mag_early        (mag_early),
        .mag_early_zero   (mag_early_zero),
        .mag_late         (mag_late),
        .mag_late_zero    (mag_late_zero),
        .mag_valid        (mag_valid),
        .code_error       (code_error),
        .code_error_valid (code_error_valid)
    );

    rte_ch_carrier_disc u_carrier_disc (
        .clk               (clk),
        .rst_n             (rst_sync_n),
        .lg                (lg),
        .lg_zero           (lg_zero),
        .lg_valid          (lg_valid),
        .lg_index          (lg_index),
        .prompt_i_negative (prompt_i_negative),
        .prompt_q_negative (prompt_q_negative),
        .carrier_error     (carrier_error)
    );

    rte_ch_loop u_loop (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .carrier_closed   (carrier_closed),
        .code_closed      (code_closed),
        .gain_k1          (gain_k1),
        .gain_k2          (gain_k2),
        .gain_kc          (gain_kc),
        .code_rate_nom    (code_rate_nom),
        .code_aid         (code_aid),
        .rate_write       (rate_write),
        .write_data       (write_data),
        .code_error       (code_error),
        .code_error_valid (code_error_valid),
        .carrier_error    (carrier_error),
        .disc             (disc),
        .carr_rate        (carr_rate),
        .code_rate        (code_rate),
        .carr_rate_nco    (carr_rate_nco),
        .code_rate_nco    (code_rate_nco),
        .rates_applied    (rates_applied)
    );

    // The assertion checks only that the code rate's retiming register loads
    // 24 to 26 cycles after the early tap closes, inside the 40-cycle bound,
    // and neither the carrier rate nor the NCOs' own registers. It is armed
    // only when the correlator ran in every cycle it looks back on, so that a
    // stop, a reset or a restart within the window abandons the check. The
    // delays are nested to keep each $past to 10 cycles.
    assert property (@(posedge clk) disable iff (!running)
        ($past(running, 1) && $past(running, 2) && $past(running, 3) && $past(running, 4) && $past(running, 5) &&
         $past(running, 6) && $past(running, 7) && $past(running, 8) && $past(running, 9) && $past(running, 10) &&
         $past($past(running, 1) && $past(running, 2) && $past(running, 3) && $past(running, 4) && $past(running, 5) &&
              $past(running, 6) && $past(running, 7) && $past(running, 8) && $past(running, 9) && $past(running, 10), 10) &&
         $past($past($past(running, 1) && $past(running, 2) && $past(running, 3) && $past(running, 4) && $past(running, 5) &&
                    $past(running, 6), 10), 10) &&
         $past($past($past(early_capture, 10), 10), 6)) |->
            (rates_applied || $past(rates_applied, 1) || $past(rates_applied, 2)));

    // ------------------------------------------------------------------------
    // Measurement and MBIST
    // ------------------------------------------------------------------------

    rte_ch_measure u_measure (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .enable        (enable),
        .ep_strobe     (ep_strobe),
        .ep_number     (ep_number),
        .chips         (chips),
        .code_phase    (code_phase),
        .carrier_phase (carrier_phase),
        .ms_valid      (ms_valid),
        .ms_data       (ms_data)
    );

    rte_ch_mbist u_mbist (
        .clk        (clk),
        .rst_n      (rst_sync_n),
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
        .data_even  (data_even),
        .data_odd   (data_odd),
        .active     (mb_active_reg),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .mb_fail    (mb_fail)
    );

endmodule
