// ============================================================================
// rte_top_bench_pkg.sv : scoreboard and test procedures of the top testbench
// ============================================================================

package rte_top_bench_pkg;

    import rte_model_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================
    localparam logic [31:0] ID_VALUE         = 32'h5254_4531;
    localparam logic [31:0] REVISION_VALUE   = 32'h0000_0101;

    localparam logic [15:0] TOP_ID           = 16'h0000;
    localparam logic [15:0] TOP_CTRL         = 16'h0001;
    localparam logic [15:0] TOP_EPOCH_PERIOD = 16'h0002;
    localparam logic [15:0] TOP_STATUS       = 16'h0003;
    localparam logic [15:0] TOP_TIME_LO      = 16'h0004;
    localparam logic [15:0] TOP_TIME_HI      = 16'h0005;
    localparam logic [15:0] TOP_EPOCH        = 16'h0006;
    localparam logic [15:0] TOP_RES_DROP     = 16'h0007;
    localparam logic [15:0] TOP_DROP_COUNT   = 16'h0008;
    localparam logic [15:0] TOP_PAIR_COUNT   = 16'h0009;
    localparam logic [15:0] TOP_KF_Q0        = 16'h0010;
    localparam logic [15:0] TOP_KF_Q1        = 16'h0011;
    localparam logic [15:0] TOP_KF_R         = 16'h0012;
    localparam logic [15:0] TOP_KF_P_INIT    = 16'h0013;
    localparam logic [15:0] TOP_KF_RESET     = 16'h0014;
    localparam logic [15:0] TOP_KF_X0        = 16'h0018;
    localparam logic [15:0] TOP_MBIST_CTRL   = 16'h0020;
    localparam logic [15:0] TOP_MBIST_FAIL   = 16'h0021;
    localparam logic [15:0] TOP_REVISION     = 16'h0022;
    localparam logic [15:0] TOP_ECO_SPARE    = 16'h0023;
    localparam logic [15:0] TOP_LOCAL_TAG    = 16'h0200;
    localparam logic [15:0] TOP_REMOTE_TAG   = 16'h0300;

    localparam logic [11:0] CH_CTRL          = 12'h000;
    localparam logic [11:0] CH_STATUS        = 12'h001;
    localparam logic [11:0] CH_COH_LEN       = 12'h002;
    localparam logic [11:0] CH_CODE_LEN      = 12'h003;
    localparam logic [11:0] CH_CODE_G2_INIT  = 12'h004;
    localparam logic [11:0] CH_CARR_RATE     = 12'h005;
    localparam logic [11:0] CH_CODE_RATE_NOM = 12'h006;
    localparam logic [11:0] CH_CODE_AID      = 12'h007;
    localparam logic [11:0] CH_GAINS         = 12'h008;
    localparam logic [11:0] CH_EPL           = 12'h009;
    localparam logic [11:0] CH_CHIP_INIT     = 12'h00A;
    localparam logic [11:0] CH_CODE_RATE     = 12'h00B;
    localparam logic [11:0] CH_DISC          = 12'h00C;
    localparam logic [11:0] CH_MEAS_LO       = 12'h00D;
    localparam logic [11:0] CH_MEAS_HI       = 12'h00E;
    localparam logic [11:0] CH_DUMP_COUNT    = 12'h00F;
    localparam logic [11:0] CH_SAMPLE_COUNT  = 12'h010;
    localparam logic [11:0] CH_TAPS          = 12'h011;
    localparam logic [11:0] CH_HISTORY       = 12'h400;

    localparam int REG_TIMEOUT   = 400;
    localparam int ACT_DELAY     = 64;
    localparam int RESULT_QUIET  = 4000;

    typedef enum int { SMP_ZERO, SMP_CONST, SMP_NOISE, SMP_SIGNAL } sample_mode_t;
    typedef enum int { READY_ALWAYS, READY_RANDOM, READY_HOLD, READY_SPARSE, READY_ONE } ready_mode_t;

    typedef struct {
        logic [63:0] word;
        longint      not_before;
    } remote_item_t;

    // ========================================================================
    // Scoreboard
    // ========================================================================
    // Results of each link are compared in their own order, because the
    // order between links is not fixed
    class rte_top_scoreboard;
        rte_pairing  model;
        result_rec_t expected [4][$];
        result_rec_t received [4][$];
        result_rec_t last_received [4];
        int          drops_inferred;
        bit          drops_allowed;
        int          results_checked;
        int          errors;
        longint      records_received;

        function new();
            model            = new();
            drops_inferred   = 0;
            drops_allowed    = 1'b0;
            results_checked  = 0;
            errors           = 0;
            records_received = 0;
        endfunction

        function void error(input string message);
            errors++;
            $error("%s", message);
        endfunction

        function void drain();
            result_rec_t result;
            while (model.result_pending()) begin
                result = model.next_result();
                expected[result.link].push_back(result);
                match_link(int'(result.link));
            end
        endfunction

        function void match_link(input int l);
            result_rec_t got;
            result_rec_t want;
            int          found;
            while (received[l].size() > 0) begin
                got   = received[l][0];
                found = -1;
                for (int n = 0; n < expected[l].size(); n++) begin
                    if (expected[l][n].epoch == got.epoch) begin
                        found = n;
                        break;
                    end
                end
                if (found < 0)
                    return;
                for (int n = 0; n < found; n++) begin
                    if (!drops_allowed)
                        error($sformatf("result of link %0d epoch %0d missing", l, expected[l][0].epoch));
                    drops_inferred++;
                    void'(expected[l].pop_front());
                end
                want = expected[l].pop_front();
                void'(received[l].pop_front());
                results_checked++;
                if (got !== want)
                    error($sformatf("result link %0d epoch %0d: S %h D %h x0 %h x1 %h, expected S %h D %h x0 %h x1 %h",
                                    l, got.epoch, got.s, got.d, got.x0, got.x1,
                                    want.s, want.d, want.x0, want.x1));
            end
        endfunction

        function void record(input result_beats_t beats);
            result_rec_t result;
            records_received++;
            if (!result_well_formed(beats))
                error($sformatf("result record badly formed: %h %h %h %h",
                                beats[0], beats[1], beats[2], beats[3]));
            result = unpack_result(beats);
            last_received[result.link] = result;
            received[result.link].push_back(result);
            match_link(int'(result.link));
        endfunction

        function void local_record(input int link, input logic [63:0] word);
            void'(model.local_record(2'(link), word));
            drain();
        endfunction

        function void remote_record(input logic [63:0] word);
            void'(model.remote_record(word));
            drain();
        endfunction

        function void write_register(input logic [15:0] address, input logic [31:0] data);
            model.write_register(address, data);
            drain();
        endfunction

        function int pending();
            int count;
            count = 0;
            for (int l = 0; l < 4; l++)
                count += expected[l].size() + received[l].size();
            return count;
        endfunction

        // Anything left is reported, then counted as dropped
        function void close(input string where);
            for (int l = 0; l < 4; l++) begin
                if (received[l].size() > 0)
                    error($sformatf("%s: unexpected result link %0d epoch %0d", where, l, received[l][0].epoch));
                if (expected[l].size() > 0 && !drops_allowed)
                    error($sformatf("%s: result link %0d epoch %0d never sent", where, l, expected[l][0].epoch));
                drops_inferred += expected[l].size();
                expected[l].delete();
                received[l].delete();
            end
        endfunction

        function void reset();
            model.reset();
            for (int l = 0; l < 4; l++) begin
                expected[l].delete();
                received[l].delete();
            end
        endfunction
    endclass

    // ========================================================================
    // Bench procedures
    // ========================================================================
    // Every procedure is a method, so that the simulator compiles each of
    // them once instead of at every call site
    class rte_top_bench;
        virtual rte_top_bench_if vif;

        int          errors;
        longint      watchdog_cycles;
        bit          checks_on;

        rte_top_scoreboard sb;
        rte_pairing        model;

        int          taps;
        int          period;
        longint      run_req_cycle;
        longint      run_ack_cycle;
        int          epoch_now;
        logic [31:0] top_ctrl;

        bit          ch_on        [4];
        longint      ch_on_cycle  [4];
        logic [31:0] ch_ctrl      [4];
        logic [31:0] ch_coh       [4];
        logic [31:0] ch_carr      [4];
        logic [31:0] ch_nom       [4];
        logic [31:0] ch_aid       [4];
        logic [31:0] ch_gains     [4];
        logic [31:0] ch_epl       [4];
        bit          ch_exact     [4];
        logic [63:0] meas_last    [4];
        int          meas_epoch   [4];
        logic [63:0] local_word   [4][int];

        longint      req_cycle;
        longint      accesses;
        longint      ack_cycle;
        longint      ack_edge;

        sample_mode_t smp_mode    [4];
        logic [3:0]   smp_const_i [4];
        logic [3:0]   smp_const_q [4];
        logic [31:0]  sig_theta   [4];
        logic [31:0]  sig_carr    [4];
        logic [63:0]  sig_code    [4];
        logic [31:0]  sig_rate    [4];
        real          sig_amp;
        real          sig_noise;
        bit           gold_chip   [1023];
        int           gold_len;

        remote_item_t remote_queue [$];
        logic [63:0]  remote_deferred [$];
        bit           remote_held;
        bit           remote_gaps;
        longint       remote_last_cycle;
        longint       remote_ready_cycle;
        bit           mbist_window;
        longint       mbist_transfer_cycle;
        longint       mbist_ready_cycle;

        ready_mode_t  ready_mode;
        int           beat;
        int           records_cut;

        function new(virtual rte_top_bench_if bus);
            vif                  = bus;
            errors               = 0;
            watchdog_cycles      = 0;
            checks_on            = 1'b0;
            sb                   = new();
            model                = sb.model;
            taps                 = 24;
            period               = 4096;
            run_req_cycle        = 0;
            run_ack_cycle        = 0;
            epoch_now            = 0;
            top_ctrl             = 32'd0;
            req_cycle            = 0;
            accesses             = 0;
            ack_cycle            = 0;
            ack_edge             = 0;
            mbist_cycles         = 0;
            records_at_last_busy = 0;
            mbist_window         = 1'b0;
            mbist_transfer_cycle = 0;
            mbist_ready_cycle    = 0;
            remote_held          = 1'b0;
            remote_gaps          = 1'b0;
            remote_last_cycle    = 0;
            remote_ready_cycle   = 0;
            ready_mode           = READY_ALWAYS;
            beat                 = 0;
            records_cut          = 0;
            gold_len             = 1023;
            sig_amp              = 2.0;
            sig_noise            = 1.0;
            for (int k = 0; k < 4; k++) begin
                smp_mode[k]    = SMP_ZERO;
                smp_const_i[k] = 4'd0;
                smp_const_q[k] = 4'd0;
                sig_theta[k]   = '0;
                sig_carr[k]    = '0;
                sig_code[k]    = '0;
                sig_rate[k]    = '0;
                ch_on[k]       = 1'b0;
                ch_on_cycle[k] = 0;
                ch_ctrl[k]     = '0;
                ch_coh[k]      = 32'd1000;
                ch_carr[k]     = '0;
                ch_nom[k]      = '0;
                ch_aid[k]      = '0;
                ch_gains[k]    = '0;
                ch_epl[k]      = 32'h100 | 32'(taps / 2);
                ch_exact[k]    = 1'b0;
                meas_last[k]   = '0;
                meas_epoch[k]  = -1;
            end
        endfunction

        function void fail(input string message);
            errors++;
            $error("%s (cycle %0d)", message, vif.cycle);
        endfunction

        function logic [15:0] ch_address(input int k, input logic [11:0] offset);
            return 16'(16'h1000 * (k + 1)) | {4'd0, offset};
        endfunction

        function logic [15:0] history_address(input int slot, input int tap, input bit half);
            return {4'd0, CH_HISTORY[11:10], slot[3:0], tap[4:0], half};
        endfunction

        task wait_cycles(input int count);
            repeat (count) @(negedge vif.clk_smp);
        endtask

        task wait_until(input longint target);
            while (vif.cycle < target)
                @(negedge vif.clk_smp);
        endtask

        task reg_access(input bit we, input logic [15:0] address,
                        input logic [31:0] wdata, output logic [31:0] rdata);
            int waited;
            @(negedge vif.clk_reg);
            while (vif.reg_ack)
                @(negedge vif.clk_reg);
            vif.reg_req   = 1'b1;
            vif.reg_we    = we;
            vif.reg_addr  = address;
            vif.reg_wdata = wdata;
            req_cycle     = vif.cycle;
            waited        = 0;
            do begin
                @(negedge vif.clk_reg);
                waited++;
                if (waited > REG_TIMEOUT) begin
                    fail($sformatf("no acknowledge for %s of 0x%04h", we ? "write" : "read", address));
                    $display("BENCH FAIL");
                    $finish;
                end
            end while (!vif.reg_ack);
            rdata     = vif.reg_rdata;
            ack_cycle = vif.cycle;
            ack_edge  = vif.reg_edge;
            accesses++;
            if (we && rdata !== 32'd0)
                fail($sformatf("write of 0x%04h acknowledged with read data 0x%08h", address, rdata));
            vif.reg_req   = 1'b0;
            vif.reg_we    = 1'($urandom);
            vif.reg_addr  = 16'($urandom);
            vif.reg_wdata = $urandom;
            do
                @(negedge vif.clk_reg);
            while (vif.reg_ack);
        endtask

        task reg_write(input logic [15:0] address, input logic [31:0] data);
            logic [31:0] unused;
            reg_access(1'b1, address, data, unused);
            if (address == TOP_CTRL)
                top_ctrl = data;
            if (address < 16'h0100)
                sb.write_register(address, data);
        endtask

        // Reads carry random write data, which the design must ignore
        task reg_read(input logic [15:0] address, output logic [31:0] data);
            reg_access(1'b0, address, $urandom, data);
        endtask

        task reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
            logic [31:0] data;
            reg_read(address, data);
            if (data !== value)
                fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", what, data, address, value));
        endtask

        task ch_write(input int k, input logic [11:0] offset, input logic [31:0] data);
            reg_write(ch_address(k, offset), data);
            case (offset)
                CH_CTRL: begin
                    if (data[0] && !ch_ctrl[k][0]) begin
                        ch_on_cycle[k] = ack_cycle;
                        meas_epoch[k]  = -1;
                    end
                    ch_ctrl[k] = data;
                    ch_on[k]   = data[0];
                end
                CH_COH_LEN:       ch_coh[k]   = (data[15:0] >= 16'd64) ? {16'd0, data[15:0]} : ch_coh[k];
                CH_CARR_RATE:     ch_carr[k]  = data;
                CH_CODE_RATE_NOM: ch_nom[k]   = data;
                CH_CODE_AID:      ch_aid[k]   = data;
                CH_GAINS:         ch_gains[k] = data;
                CH_EPL:           ch_epl[k]   = data;
                default: ;
            endcase
        endtask

        task ch_read(input int k, input logic [11:0] offset, output logic [31:0] data);
            reg_read(ch_address(k, offset), data);
        endtask

        task ch_expect(input int k, input logic [11:0] offset, input logic [31:0] value, input string what);
            reg_expect(ch_address(k, offset), value, $sformatf("channel %0d %s", k, what));
        endtask

        task history_word(input int k, input int slot, input int tap,
                                    output logic signed [31:0] i_sum, output logic signed [31:0] q_sum);
            logic [31:0] data;
            reg_read(ch_address(k, 12'(history_address(slot, tap, 1'b0))), data);
            i_sum = data;
            reg_read(ch_address(k, 12'(history_address(slot, tap, 1'b1))), data);
            q_sum = data;
        endtask

        task build_gold(input int code_len, input logic [9:0] g2_init);
            rte_gold_code gold;
            gold     = new(10'(code_len), g2_init);
            gold_len = code_len;
            for (int n = 0; n < code_len; n++) begin
                gold_chip[n] = gold.chip();
                gold.next_chip();
            end
        endtask

        task send_remote(input logic [1:0] link, input int epoch, input logic [39:0] phase,
                                   input longint not_before = 0);
            remote_item_t item;
            item.word       = {link, 10'(epoch), phase, 12'($urandom)};
            item.not_before = not_before;
            remote_queue.push_back(item);
        endtask

        // Also lets the arbiter take the last record and act on it
        task wait_remote_idle();
            longint limit;
            limit = vif.cycle + 4000;
            while ((remote_queue.size() > 0 || vif.rmt_valid) && vif.cycle < limit)
                @(negedge vif.clk_smp);
            if (remote_queue.size() > 0)
                fail("remote records not taken");
            // rmt_ready rises once the arbiter has taken the held record
            while (!vif.rmt_ready && vif.cycle < limit)
                @(negedge vif.clk_smp);
            wait_cycles(24);
        endtask

        // Wait for every expected result, then compare the counters
        task settle_results(input string where, input int extra_drops = 0);
            longint      limit;
            logic [31:0] data;
            limit = vif.cycle + RESULT_QUIET;
            while (sb.pending() > 0 && vif.cycle < limit)
                @(negedge vif.clk_smp);
            sb.close(where);
            reg_read(TOP_RES_DROP, data);
            if (data != 32'(sb.drops_inferred + extra_drops))
                fail($sformatf("%s: RES_DROP %0d, expected %0d", where, data, sb.drops_inferred + extra_drops));
            reg_expect(TOP_PAIR_COUNT, model.pair_count, {where, ": PAIR_COUNT"});
            reg_expect(TOP_DROP_COUNT, model.drop_count, {where, ": DROP_COUNT"});
            for (int l = 0; l < 4; l++) begin
                reg_expect(16'(TOP_KF_X0 + 2 * l), model.kalman[l].x0, $sformatf("%s: KF_X0 of link %0d", where, l));
                reg_expect(16'(TOP_KF_X0 + 2 * l + 1), model.kalman[l].x1, $sformatf("%s: KF_X1 of link %0d", where, l));
            end
        endtask

        // Three paired epochs on every link from a fresh run
        task track_three_epochs(input string where);
            exact_channels(256);
            start_run(1024, 4'hF);
            for (int e = 1; e <= 3; e++) begin
                next_epoch();
                pair_epoch(e, 4'hF);
            end
            wait_remote_idle();
            settle_results(where);
        endtask

        // ========================================================================
        // Resets
        // ========================================================================
        task smp_reset_begin();
            @(negedge vif.clk_smp);
            smp_reset_now();
        endtask

        // rst_smp_n falls at once, wherever the clocks stand
        function void smp_reset_now();
            vif.rst_smp_n = 1'b0;
            sb.reset();
            for (int k = 0; k < 4; k++) begin
                ch_on[k]   = 1'b0;
                ch_ctrl[k] = 32'd0;
                ch_coh[k]  = 32'd1000;
                ch_carr[k] = 32'd0;
                ch_nom[k]  = 32'd0;
                ch_aid[k]  = 32'd0;
                ch_gains[k] = 32'd0;
                ch_epl[k]   = 32'h100 | 32'(taps / 2);
                ch_exact[k] = 1'b0;
                meas_epoch[k] = -1;
                local_word[k].delete();
            end
            top_ctrl  = 32'd0;
            epoch_now = 0;
            period    = 4096;
        endfunction

        task smp_reset_end();
            @(negedge vif.clk_smp);
            vif.rst_smp_n = 1'b1;
        endtask

        task initial_reset();
            vif.rst_smp_n = 1'b0;
            vif.rst_reg_n = 1'b0;
            repeat (6) @(negedge vif.clk_reg);
            checks_on = 1'b1;
            @(negedge vif.clk_smp);
            vif.rst_smp_n = 1'b1;
            @(negedge vif.clk_reg);
            vif.rst_reg_n = 1'b1;
            repeat (4) @(negedge vif.clk_reg);
        endtask

        // ========================================================================
        // Epochs and local records
        // ========================================================================
        task start_run(input int epoch_period, input logic [3:0] link_en);
            reg_write(TOP_EPOCH_PERIOD, epoch_period);
            reg_write(TOP_CTRL, {24'd0, link_en, 4'd0});
            period = epoch_period;
            reg_write(TOP_CTRL, {24'd0, link_en, 4'd1});
            run_started(req_cycle, ack_cycle);
        endtask

        // Run rising, written between request_cycle and ack_cycle, starts the
        // epochs again and clears every tag valid bit
        task run_started(input longint request_cycle, input longint acknowledge_cycle);
            run_req_cycle = request_cycle;
            run_ack_cycle = acknowledge_cycle;
            epoch_now     = 0;
            for (int k = 0; k < 4; k++)
                meas_epoch[k] = -1;
            foreach (model.local_valid[slot]) begin
                model.local_valid[slot]  = 1'b0;
                model.remote_valid[slot] = 1'b0;
            end
        endtask

        function longint strobe_earliest(input int n);
            return run_req_cycle + longint'(n) * period;
        endfunction

        function longint strobe_latest(input int n);
            return run_ack_cycle + longint'(n) * period + 4;
        endfunction

        // Act on the next epoch once its local records are in
        task next_epoch();
            int          n;
            logic [63:0] word;
            n = epoch_now + 1;
            if (vif.cycle > strobe_earliest(n + 1) - 500)
                fail($sformatf("bench fell behind epoch %0d", n));
            wait_until(strobe_latest(n) + ACT_DELAY);
            model.epoch_strobe(10'(n));
            epoch_now = n;
            for (int k = 0; k < 4; k++) begin
                if (!ch_on[k] || ch_on_cycle[k] > strobe_earliest(n) - 8)
                    continue;
                read_meas(k, n, word);
                sb.local_record(k, word);
            end
            if (vif.cycle > strobe_earliest(n + 1) - 16)
                fail($sformatf("bench fell behind in epoch %0d", n));
        endtask

        // Channel k's record of epoch n, read back from MEAS
        task read_meas(input int k, input int n, output logic [63:0] word);
            logic [31:0] lo;
            logic [31:0] hi;
            ch_read(k, CH_MEAS_LO, lo);
            ch_read(k, CH_MEAS_HI, hi);
            word = {hi, lo};
            if (word[63:62] != 2'd0 || word[61:52] != 10'(n))
                fail($sformatf("channel %0d MEAS is link %0d epoch %0d, expected link 0 epoch %0d",
                               k, word[63:62], word[61:52], n & 1023));
            if (ch_exact[k] && meas_epoch[k] > 0
                && strobe_earliest(meas_epoch[k]) > ch_on_cycle[k] + 2 * longint'(ch_coh[k]) + 100)
                check_increment(k, meas_last[k], word, n - meas_epoch[k]);
            meas_last[k]     = word;
            meas_epoch[k]    = n;
            local_word[k][n] = {2'(k), word[61:0]};
        endtask

        // Open loops with rates whose low bits are 0 advance exactly
        function void check_increment(input int k, input logic [63:0] earlier, input logic [63:0] later,
                                      input int epochs);
            logic [39:0] code_step;
            logic [11:0] carrier_step;
            code_step    = 40'((64'(ch_nom[k]) * 64'(period) * 64'(epochs)) >> 16);
            carrier_step = 12'((64'(ch_carr[k]) * 64'(period) * 64'(epochs)) >> 20);
            if (code_phase(later) - code_phase(earlier) != code_step)
                fail($sformatf("channel %0d code phase moved %0d in an epoch, expected %0d", k,
                               code_phase(later) - code_phase(earlier), code_step));
            if (later[11:0] - earlier[11:0] != carrier_step)
                fail($sformatf("channel %0d carrier phase moved %0d in an epoch, expected %0d", k,
                               later[11:0] - earlier[11:0], carrier_step));
        endfunction

        // Local code phase expected at epoch n of an exact channel
        function logic [39:0] predicted_phase(input int k, input int n);
            logic [39:0] step;
            step = 40'((64'(ch_nom[k]) * 64'(period)) >> 16);
            return code_phase(meas_last[k]) + 40'(n - meas_epoch[k]) * step;
        endfunction

        // ========================================================================
        // Channel set-up
        // ========================================================================
        task channel_open_loop(input int k, input int coh_len, input logic [31:0] carr,
                                         input logic [31:0] nom, input logic [31:0] ctrl);
            ch_write(k, CH_CTRL, 32'd0);
            ch_write(k, CH_COH_LEN, coh_len);
            ch_write(k, CH_CODE_LEN, 32'd1023);
            ch_write(k, CH_CODE_G2_INIT, 32'h3FF);
            ch_write(k, CH_CARR_RATE, carr);
            ch_write(k, CH_CODE_RATE_NOM, nom);
            ch_write(k, CH_CODE_AID, 32'd0);
            ch_write(k, CH_GAINS, 32'd0);
            ch_write(k, CH_CHIP_INIT, 32'(k * 1000));
            ch_write(k, CH_CTRL, ctrl);
            ch_exact[k] = (ctrl[2:1] == 2'b00) && nom[15:0] == 16'd0 && carr[19:0] == 20'd0;
        endtask

        task read_taps();
            logic [31:0] data;
            ch_read(0, CH_TAPS, data);
            taps = int'(data);
            if (taps < 16 || taps > 32)
                fail($sformatf("TAPS reads %0d", taps));
            for (int k = 1; k < 4; k++)
                ch_expect(k, CH_TAPS, taps, "TAPS");
            for (int k = 0; k < 4; k++)
                ch_epl[k] = 32'h100 | 32'(taps / 2);
        endtask

        // Discriminators and rates of one dump, read while no dump intervenes
        task sample_loop(input int k, output logic [31:0] dump, output logic [31:0] disc,
                                   output logic [31:0] carr, output logic [31:0] code, output epl_t epl,
                                   input bit with_taps, input bit need_quiet = 1'b1);
            logic [31:0] status;
            logic [31:0] dump_after;
            logic [31:0] disc_after;
            logic [31:0] status_after;
            int          p;
            int          s;
            int          slot;
            for (int attempt = 0; attempt < 12; attempt++) begin
                ch_read(k, CH_DUMP_COUNT, dump);
                ch_read(k, CH_DISC, disc);
                ch_read(k, CH_STATUS, status);
                slot = int'(status[7:4]);
                p    = int'(ch_epl[k][4:0]);
                s    = int'(ch_epl[k][9:8]);
                if (with_taps) begin
                    history_word(k, slot, p - s, epl.ei, epl.eq);
                    history_word(k, slot, p, epl.pi, epl.pq);
                    history_word(k, slot, p + s, epl.li, epl.lq);
                end
                ch_read(k, CH_CARR_RATE, carr);
                ch_read(k, CH_CODE_RATE, code);
                ch_read(k, CH_STATUS, status_after);
                ch_read(k, CH_DISC, disc_after);
                ch_read(k, CH_DUMP_COUNT, dump_after);
                if ((!need_quiet || (dump == dump_after && status == status_after)) && disc == disc_after && status[8])
                    return;
            end
            fail($sformatf("channel %0d: no quiet window between dumps", k));
        endtask

        // DISC against the model on the history words of the same dump
        task check_discriminators(input int k, input bit need_quiet = 1'b1);
            logic [31:0] dump;
            logic [31:0] disc;
            logic [31:0] carr;
            logic [31:0] code;
            epl_t        epl;
            disc_t       want;
            loop_settings_t settings;
            logic signed [48:0] aid_product;
            logic [31:0] code_want;
            sample_loop(k, dump, disc, carr, code, epl, 1'b1, need_quiet);
            want = discriminate(epl);
            if (disc !== {want.e_c, want.e_p})
                fail($sformatf("channel %0d DISC 0x%08h, model 0x%04h%04h from E %0d,%0d P %0d,%0d L %0d,%0d",
                               k, disc, want.e_c, want.e_p, epl.ei, epl.eq, epl.pi, epl.pq, epl.li, epl.lq));
            settings    = loop_settings(ch_ctrl[k], ch_gains[k], ch_nom[k], ch_aid[k]);
            aid_product = 49'(signed'(carr)) * signed'({33'd0, settings.code_aid});
            code_want   = settings.code_rate_nom + 32'(aid_product >>> 16);
            if (settings.code_closed)
                code_want = code_want + (32'(signed'(disc[31:16])) << settings.kc);
            if (code !== code_want)
                fail($sformatf("channel %0d CODE_RATE 0x%08h, expected 0x%08h", k, code, code_want));
            if (!settings.carrier_closed && carr !== ch_carr[k])
                fail($sformatf("channel %0d CARR_RATE 0x%08h moved with its loop open", k, carr));
        endtask

        // ========================================================================
        // Closed carrier loop
        // ========================================================================
        localparam int LOOP_SETTLE = 64;

        task wait_dump_count(input int k, input logic [31:0] target, output logic [31:0] count);
            longint limit;
            limit = vif.cycle + 4 * longint'(ch_coh[k]) + 1000;
            do
                ch_read(k, CH_DUMP_COUNT, count);
            while (count != target && 32'(count - target) > 32'h8000_0000 && vif.cycle < limit);
            if (count != target)
                fail($sformatf("channel %0d DUMP_COUNT %0d while waiting for %0d", k, count, target));
        endtask

        // CARR_RATE and CODE_RATE after each of a run of dumps, from a written
        // rate and the DISC of every dump, so the integrator and both gains
        // are followed bit for bit. A run goes on past its length until an
        // odd e_p has been seen, which a K1 of 0 needs.
        task check_carrier_loop(input int k, input int updates, input logic [31:0] rate);
            rte_loop_filter filter;
            loop_settings_t settings;
            logic [31:0]    first;
            logic [31:0]    count;
            logic [31:0]    seen;
            logic [31:0]    disc;
            logic [31:0]    carr;
            logic [31:0]    code;
            bit             odd;
            bit             placed;

            filter   = new();
            settings = loop_settings(ch_ctrl[k], ch_gains[k], ch_nom[k], ch_aid[k]);

            // Write the rate just after a dump's update, with no dump in between
            placed = 1'b0;
            for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
                ch_read(k, CH_DUMP_COUNT, first);
                wait_dump_count(k, first + 32'd1, count);
                wait_cycles(LOOP_SETTLE);
                ch_write(k, CH_CARR_RATE, rate);
                ch_read(k, CH_DUMP_COUNT, seen);
                placed = (seen == count);
            end
            if (!placed) begin
                fail($sformatf("channel %0d: no window to write CARR_RATE between dumps", k));
                return;
            end
            filter.write_carr_rate(rate);

            odd = 1'b0;
            for (int n = 1; n <= updates || (!odd && n <= updates + 6); n++) begin
                wait_dump_count(k, count + 32'(n), seen);
                wait_cycles(LOOP_SETTLE);
                ch_read(k, CH_DISC, disc);
                ch_read(k, CH_CARR_RATE, carr);
                ch_read(k, CH_CODE_RATE, code);
                ch_read(k, CH_DUMP_COUNT, seen);
                if (seen != count + 32'(n)) begin
                    fail($sformatf("channel %0d: dump %0d came before the loop registers were read", k, seen));
                    return;
                end
                filter.update(disc[31:16], disc[15:0], settings);
                odd = odd || disc[0];
                if (carr !== filter.carr_rate)
                    fail($sformatf("channel %0d CARR_RATE 0x%08h after update %0d, expected 0x%08h (DISC 0x%08h, gains 0x%05h)",
                                   k, carr, n, filter.carr_rate, disc, ch_gains[k]));
                if (code !== filter.code_rate)
                    fail($sformatf("channel %0d CODE_RATE 0x%08h after update %0d, expected 0x%08h (DISC 0x%08h, gains 0x%05h)",
                                   k, code, n, filter.code_rate, disc, ch_gains[k]));
            end
            if (!odd)
                $display("channel %0d: no odd e_p in the closed-loop run", k);
        endtask

        // ========================================================================
        // MBIST
        // ========================================================================
        longint mbist_cycles;
        longint records_at_last_busy;

        // Start, poll to the end and account for the epochs that struck while busy
        task mbist_run(output longint busy_until, input bit with_checks);
            logic [31:0] status;
            logic [31:0] data;
            longint      start_req;
            longint      start_ack;
            longint      snapshot;
            int          n;
            mbist_transfer_cycle = 0;
            mbist_ready_cycle    = 0;
            reg_write(TOP_MBIST_CTRL, 32'd1);
            start_req    = req_cycle;
            start_ack    = ack_cycle;
            mbist_window = 1'b1;
            model.mbist_start();
            if (with_checks) begin
                reg_expect(TOP_STATUS, 32'd2, "STATUS during MBIST");
                reg_expect(TOP_LOCAL_TAG + 16'd5, 32'd0, "LOCAL_TAG during MBIST");
                reg_expect(TOP_REMOTE_TAG + 16'd9, 32'd0, "REMOTE_TAG during MBIST");
                ch_expect(1, 12'(history_address(3, 2, 1'b0)), 32'd0, "HISTORY during MBIST");
                ch_read(2, CH_STATUS, data);
                if (!data[1])
                    fail("channel STATUS.mbist_active low during MBIST");
                ch_read(0, CH_SAMPLE_COUNT, data);
                ch_expect(0, CH_SAMPLE_COUNT, data, "SAMPLE_COUNT moved during MBIST");
                ch_read(3, CH_DUMP_COUNT, data);
                ch_expect(3, CH_DUMP_COUNT, data, "DUMP_COUNT moved during MBIST");
                reg_write(TOP_MBIST_CTRL, 32'd1);
            end
            busy_until = start_ack;
            forever begin
                snapshot = sb.records_received;
                reg_read(TOP_STATUS, status);
                if (!status[1])
                    break;
                busy_until           = req_cycle;
                records_at_last_busy = snapshot;
                if (vif.cycle - start_ack > 40000) begin
                    fail("MBIST never finished");
                    break;
                end
            end
            mbist_window = 1'b0;
            if (mbist_transfer_cycle != 0 && mbist_transfer_cycle <= busy_until)
                fail("remote record taken while MBIST was busy");
            if (mbist_ready_cycle != 0 && mbist_ready_cycle <= busy_until)
                fail("rmt_ready high while MBIST was busy");

            // Strobes inside the session drop every local record
            while (top_ctrl[0] && strobe_latest(epoch_now + 1) + ACT_DELAY < vif.cycle) begin
                n = epoch_now + 1;
                if (strobe_earliest(n) > start_ack && strobe_latest(n) + 12 < busy_until) begin
                    model.epoch_strobe(10'(n));
                    for (int k = 0; k < 4; k++)
                        if (ch_on[k])
                            sb.local_record(k, 64'd0);
                end else begin
                    fail($sformatf("epoch %0d struck too close to the MBIST bounds: strobe %0d to %0d, busy %0d to %0d",
                                   n, strobe_earliest(n), strobe_latest(n), start_ack, busy_until));
                    model.epoch_strobe(10'(n));
                end
                epoch_now = n;
            end
            model.mbist_done();
            while (remote_deferred.size() > 0) begin
                sb.remote_record(remote_deferred.pop_front());
            end

            mbist_cycles = busy_until - start_ack;
            if (status[3:2] != 2'b11)
                fail($sformatf("MBIST STATUS 0x%08h: done or pass missing", status));
            reg_expect(TOP_MBIST_FAIL, 32'd0, "MBIST_FAIL");
        endtask

        // ========================================================================
        // Test: registers, reset values and refusals
        // ========================================================================
        task test_regs();
            logic [31:0] data;
            logic [31:0] earlier;
            logic [31:0] bad_epl [6];
            logic [15:0] swept [14];
            longint      c0;
            longint      c1;

            swept = '{16'h000A, 16'h000F, 16'h0015, 16'h0017, TOP_REVISION, TOP_ECO_SPARE, 16'h0024,
                      16'h00FF, 16'h0100, 16'h0400, 16'h0FFF, 16'h5000, 16'h8000, 16'hFFFF};
            watchdog_cycles = 200000;

            // Top reset values
            reg_expect(TOP_ID, ID_VALUE, "ID");
            reg_expect(TOP_CTRL, 32'd0, "CTRL reset");
            reg_expect(TOP_EPOCH_PERIOD, 32'd4096, "EPOCH_PERIOD reset");
            reg_expect(TOP_STATUS, 32'd0, "STATUS reset");
            reg_expect(TOP_TIME_LO, 32'd0, "TIME_LO reset");
            reg_expect(TOP_TIME_HI, 32'd0, "TIME_HI reset");
            reg_expect(TOP_EPOCH, 32'd0, "EPOCH reset");
            reg_expect(TOP_RES_DROP, 32'd0, "RES_DROP reset");
            reg_expect(TOP_DROP_COUNT, 32'd0, "DROP_COUNT reset");
            reg_expect(TOP_PAIR_COUNT, 32'd0, "PAIR_COUNT reset");
            reg_expect(TOP_KF_Q0, 32'd16, "KF_Q0 reset");
            reg_expect(TOP_KF_Q1, 32'd1, "KF_Q1 reset");
            reg_expect(TOP_KF_R, 32'd256, "KF_R reset");
            reg_expect(TOP_KF_P_INIT, 32'h0010_0000, "KF_P_INIT reset");
            for (int a = 0; a < 8; a++)
                reg_expect(16'(TOP_KF_X0 + a), 32'd0, "KF_X reset");
            reg_expect(TOP_MBIST_FAIL, 32'd0, "MBIST_FAIL reset");
            reg_expect(TOP_REVISION, REVISION_VALUE, "REVISION reset");
            reg_expect(TOP_ECO_SPARE, 32'd0, "ECO_SPARE reset");

            // Unlisted and read-only addresses under writes of ones
            foreach (swept[n]) begin
                logic [31:0] value;
                value = (swept[n] == TOP_REVISION) ? REVISION_VALUE : 32'd0;
                reg_write(swept[n], 32'hFFFF_FFFF);
                reg_expect(swept[n], value, "unlisted or read-only address after a write");
            end
            reg_expect(TOP_CTRL, 32'd0, "CTRL after unlisted writes");
            reg_expect(TOP_EPOCH_PERIOD, 32'd4096, "EPOCH_PERIOD after unlisted writes");
            reg_expect(TOP_KF_Q0, 32'd16, "KF_Q0 after unlisted writes");
            reg_expect(TOP_STATUS, 32'd0, "STATUS after unlisted writes");

            // Channel reset values
            read_taps();
            for (int k = 0; k < 4; k++) begin
                ch_expect(k, CH_CTRL, 32'd0, "CTRL reset");
                ch_expect(k, CH_STATUS, 32'd0, "STATUS reset");
                ch_expect(k, CH_COH_LEN, 32'd1000, "COH_LEN reset");
                ch_expect(k, CH_CODE_LEN, 32'd1023, "CODE_LEN reset");
                ch_expect(k, CH_CODE_G2_INIT, 32'h3FF, "CODE_G2_INIT reset");
                ch_expect(k, CH_CARR_RATE, 32'd0, "CARR_RATE reset");
                ch_expect(k, CH_CODE_RATE_NOM, 32'd0, "CODE_RATE_NOM reset");
                ch_expect(k, CH_CODE_AID, 32'd0, "CODE_AID reset");
                ch_expect(k, CH_GAINS, 32'd0, "GAINS reset");
                ch_expect(k, CH_EPL, 32'h100 | 32'(taps / 2), "EPL reset");
                ch_expect(k, CH_CHIP_INIT, 32'd0, "CHIP_INIT reset");
                ch_expect(k, CH_CODE_RATE, 32'd0, "CODE_RATE reset");
                ch_expect(k, CH_DISC, 32'd0, "DISC reset");
                ch_expect(k, CH_MEAS_LO, 32'd0, "MEAS_LO reset");
                ch_expect(k, CH_MEAS_HI, 32'd0, "MEAS_HI reset");
                ch_expect(k, CH_DUMP_COUNT, 32'd0, "DUMP_COUNT reset");
                ch_expect(k, CH_SAMPLE_COUNT, 32'd0, "SAMPLE_COUNT reset");
                ch_expect(k, 12'h012, 32'd0, "unlisted channel offset");
                ch_expect(k, 12'h3FF, 32'd0, "unlisted channel offset");
                ch_expect(k, 12'h800, 32'd0, "unlisted channel offset");
                ch_expect(k, 12'hFFF, 32'd0, "unlisted channel offset");
                ch_expect(k, 12'(history_address(5, taps, 1'b0)), 32'd0, "HISTORY tap above TAPS");
            end

            // Top read and write fields
            reg_write(TOP_CTRL, 32'h0000_00A0);
            reg_expect(TOP_CTRL, 32'h0000_00A0, "CTRL link_en");
            reg_write(TOP_CTRL, 32'h0000_0050);
            reg_expect(TOP_CTRL, 32'h0000_0050, "CTRL link_en");
            reg_write(TOP_KF_Q0, 32'h8765_4321);
            reg_write(TOP_KF_Q1, 32'h0BAD_F00D);
            reg_write(TOP_KF_R, 32'h0000_0001);
            reg_write(TOP_KF_P_INIT, 32'h7FFF_0001);
            reg_expect(TOP_KF_Q0, 32'h8765_4321, "KF_Q0");
            reg_expect(TOP_KF_Q1, 32'h0BAD_F00D, "KF_Q1");
            reg_expect(TOP_KF_R, 32'h0000_0001, "KF_R");
            reg_expect(TOP_KF_P_INIT, 32'h7FFF_0001, "KF_P_INIT");

            // Refusals at the top
            reg_write(TOP_EPOCH_PERIOD, 32'd1024);
            reg_expect(TOP_EPOCH_PERIOD, 32'd1024, "EPOCH_PERIOD 1024");
            reg_expect(TOP_STATUS, 32'd0, "STATUS after an accepted write");
            reg_write(TOP_EPOCH_PERIOD, 32'd1023);
            reg_expect(TOP_EPOCH_PERIOD, 32'd1024, "EPOCH_PERIOD after 1023");
            reg_expect(TOP_STATUS, 32'd1, "STATUS.refused after EPOCH_PERIOD 1023");
            reg_write(TOP_STATUS, 32'd0);
            reg_expect(TOP_STATUS, 32'd1, "STATUS.refused after writing 0");
            reg_write(TOP_STATUS, 32'd1);
            reg_expect(TOP_STATUS, 32'd0, "STATUS.refused after writing 1");
            reg_write(TOP_EPOCH_PERIOD, 32'd0);
            reg_expect(TOP_EPOCH_PERIOD, 32'd1024, "EPOCH_PERIOD after 0");
            reg_write(TOP_STATUS, 32'd1);
            reg_write(TOP_EPOCH_PERIOD, 32'h00FF_FFFF);
            reg_expect(TOP_EPOCH_PERIOD, 32'h00FF_FFFF, "EPOCH_PERIOD maximum");
            reg_expect(TOP_STATUS, 32'd0, "STATUS after the maximum period");
            reg_write(TOP_EPOCH_PERIOD, 32'd1025);
            reg_expect(TOP_EPOCH_PERIOD, 32'd1025, "EPOCH_PERIOD 1025");
            reg_write(TOP_KF_R, 32'd0);
            reg_expect(TOP_KF_R, 32'd1, "KF_R after 0");
            reg_expect(TOP_STATUS, 32'd1, "STATUS.refused after KF_R 0");
            reg_write(TOP_STATUS, 32'hFFFF_FFFF);
            reg_expect(TOP_STATUS, 32'd0, "STATUS after clearing");

            // Counters clear on any write
            reg_write(TOP_RES_DROP, 32'h1234);
            reg_write(TOP_DROP_COUNT, 32'h1234);
            reg_write(TOP_PAIR_COUNT, 32'h1234);
            reg_expect(TOP_RES_DROP, 32'd0, "RES_DROP after a write");
            reg_expect(TOP_DROP_COUNT, 32'd0, "DROP_COUNT after a write");
            reg_expect(TOP_PAIR_COUNT, 32'd0, "PAIR_COUNT after a write");

            // Channel fields and refusals
            for (int k = 0; k < 4; k++) begin
                logic [31:0] pattern;
                pattern = 32'h1357_9BDF ^ (32'h1111_1111 * k);
                ch_write(k, CH_CARR_RATE, pattern);
                ch_expect(k, CH_CARR_RATE, pattern, "CARR_RATE");
                ch_write(k, CH_CODE_RATE_NOM, ~pattern);
                ch_expect(k, CH_CODE_RATE_NOM, ~pattern, "CODE_RATE_NOM");
                ch_write(k, CH_CODE_AID, 32'h0000_A5C3 ^ k);
                ch_expect(k, CH_CODE_AID, 32'h0000_A5C3 ^ k, "CODE_AID");
                ch_write(k, CH_GAINS, 32'h000F_0F0F ^ (32'h0001_0203 * k));
                ch_expect(k, CH_GAINS, 32'h000F_0F0F ^ (32'h0001_0203 * k), "GAINS");
                ch_write(k, CH_CHIP_INIT, 32'h00AB_CDEF ^ k);
                ch_expect(k, CH_CHIP_INIT, 32'h00AB_CDEF ^ k, "CHIP_INIT");
                ch_write(k, CH_CODE_G2_INIT, 32'h0000_0155 + k);
                ch_expect(k, CH_CODE_G2_INIT, 32'h0000_0155 + k, "CODE_G2_INIT");

                // Second reads, after the first ones offered their noise as write data
                ch_expect(k, CH_CARR_RATE, pattern, "CARR_RATE read again");
                ch_expect(k, CH_CODE_RATE_NOM, ~pattern, "CODE_RATE_NOM read again");
                ch_expect(k, CH_CODE_AID, 32'h0000_A5C3 ^ k, "CODE_AID read again");
                ch_expect(k, CH_GAINS, 32'h000F_0F0F ^ (32'h0001_0203 * k), "GAINS read again");
                ch_expect(k, CH_CHIP_INIT, 32'h00AB_CDEF ^ k, "CHIP_INIT read again");
                ch_expect(k, CH_CODE_G2_INIT, 32'h0000_0155 + k, "CODE_G2_INIT read again");

                ch_write(k, CH_COH_LEN, 32'd64);
                ch_expect(k, CH_COH_LEN, 32'd64, "COH_LEN 64");
                ch_expect(k, CH_STATUS, 32'd0, "STATUS after COH_LEN 64");
                ch_write(k, CH_COH_LEN, 32'd63);
                ch_expect(k, CH_COH_LEN, 32'd64, "COH_LEN after 63");
                ch_expect(k, CH_STATUS, 32'd1, "STATUS.refused after COH_LEN 63");
                ch_write(k, CH_STATUS, 32'd1);
                ch_expect(k, CH_STATUS, 32'd0, "STATUS after clearing");
                ch_write(k, CH_COH_LEN, 32'd65535);
                ch_expect(k, CH_COH_LEN, 32'd65535, "COH_LEN maximum");

                ch_write(k, CH_CODE_LEN, 32'd2);
                ch_expect(k, CH_CODE_LEN, 32'd2, "CODE_LEN 2");
                ch_write(k, CH_CODE_LEN, 32'd1);
                ch_expect(k, CH_CODE_LEN, 32'd2, "CODE_LEN after 1");
                ch_expect(k, CH_STATUS, 32'd1, "STATUS.refused after CODE_LEN 1");
                ch_write(k, CH_STATUS, 32'd1);
                ch_write(k, CH_CODE_LEN, 32'd1023);
                ch_expect(k, CH_CODE_LEN, 32'd1023, "CODE_LEN 1023");

                ch_write(k, CH_EPL, 32'h101);
                ch_expect(k, CH_EPL, 32'h101, "EPL p 1 s 1");
                bad_epl = '{32'h000 | 32'(taps / 2), 32'h300 | 32'(taps / 2), 32'h100, 32'h201,
                            32'h100 | 32'(taps - 1), 32'h200 | 32'(taps - 2)};
                foreach (bad_epl[n]) begin
                    ch_write(k, CH_EPL, bad_epl[n]);
                    ch_expect(k, CH_EPL, 32'h101, $sformatf("EPL after 0x%03h", bad_epl[n]));
                    ch_expect(k, CH_STATUS, 32'd1, $sformatf("STATUS.refused after EPL 0x%03h", bad_epl[n]));
                    ch_write(k, CH_STATUS, 32'd1);
                end
                ch_write(k, CH_EPL, 32'h200 | 32'(taps - 3));
                ch_expect(k, CH_EPL, 32'h200 | 32'(taps - 3), "EPL p TAPS-3 s 2");
                ch_write(k, CH_EPL, 32'h100 | 32'(taps - 2));
                ch_expect(k, CH_EPL, 32'h100 | 32'(taps - 2), "EPL p TAPS-2 s 1");
                ch_expect(k, CH_STATUS, 32'd0, "STATUS after accepted writes");
                ch_write(k, CH_CTRL, 32'd6);
                ch_expect(k, CH_CTRL, 32'd6, "CTRL loops");
                ch_write(k, CH_CTRL, 32'd0);
            end
            reg_expect(TOP_STATUS, 32'd0, "top STATUS after channel refusals");

            // Time base
            reg_read(TOP_TIME_LO, earlier);
            wait_cycles(300);
            reg_expect(TOP_TIME_LO, earlier, "TIME_LO with run low");
            reg_write(TOP_EPOCH_PERIOD, 32'd1024);
            reg_write(TOP_CTRL, 32'h0000_0001);
            c0 = req_cycle;
            c1 = ack_cycle;
            wait_cycles(200);
            reg_read(TOP_TIME_LO, data);
            if (longint'(data) > ack_cycle - c0 || longint'(data) < req_cycle - c1)
                fail($sformatf("TIME_LO %0d between %0d and %0d cycles after run rose", data,
                               req_cycle - c1, ack_cycle - c0));
            earlier = data;
            c0     = req_cycle;
            wait_cycles(3000);
            reg_read(TOP_TIME_LO, data);
            if (longint'(data - earlier) > req_cycle - c0 + 6 || longint'(data - earlier) < req_cycle - c0 - 6)
                fail($sformatf("TIME_LO advanced %0d over %0d cycles", data - earlier, req_cycle - c0));
            reg_expect(TOP_TIME_HI, 32'd0, "TIME_HI");
            earlier = data;
            reg_read(TOP_EPOCH, data);
            if (data != earlier / 1024 && data != (earlier + 80) / 1024)
                fail($sformatf("EPOCH %0d at local time %0d", data, earlier));

            // Run rising clears the time and the epoch
            reg_write(TOP_CTRL, 32'h0000_0000);
            reg_read(TOP_TIME_LO, earlier);
            wait_cycles(100);
            reg_expect(TOP_TIME_LO, earlier, "TIME_LO stopped");
            reg_expect(TOP_EPOCH, earlier / 1024, "EPOCH held with run low");
            reg_write(TOP_CTRL, 32'h0000_0001);
            c0 = req_cycle;
            reg_read(TOP_EPOCH, data);
            if (data != 0)
                fail($sformatf("EPOCH %0d just after run rose", data));
            reg_read(TOP_TIME_LO, data);
            if (longint'(data) > vif.cycle - c0)
                fail($sformatf("TIME_LO %0d just after run rose", data));
            wait_until(c0 + 1024 + 200);
            reg_expect(TOP_EPOCH, 32'd1, "EPOCH after one period");
            reg_write(TOP_CTRL, 32'd0);

            // Unused bits read 0 and read-only registers ignore writes
            reg_write(TOP_CTRL, 32'hFFFF_FF0E);
            reg_expect(TOP_CTRL, 32'h0000_0000, "CTRL unused bits");
            reg_write(TOP_EPOCH_PERIOD, 32'hFF00_0800);
            reg_expect(TOP_EPOCH_PERIOD, 32'h0000_0800, "EPOCH_PERIOD field");
            reg_write(TOP_STATUS, 32'hFFFF_FFF0);
            reg_expect(TOP_STATUS, 32'd0, "STATUS unused bits");
            reg_write(TOP_ID, 32'h0);
            reg_expect(TOP_ID, ID_VALUE, "ID after a write");
            reg_read(TOP_EPOCH, earlier);
            reg_write(TOP_EPOCH, 32'h3FF);
            reg_write(TOP_MBIST_FAIL, 32'h3FF);
            reg_expect(TOP_MBIST_FAIL, 32'd0, "MBIST_FAIL after a write");
            reg_write(TOP_KF_X0 + 16'd3, 32'h1234);
            reg_expect(TOP_KF_X0 + 16'd3, 32'd0, "KF_X1 after a write");
            reg_write(TOP_REVISION, 32'h0000_0000);
            reg_expect(TOP_REVISION, REVISION_VALUE, "REVISION after a write of zeros");
            reg_write(TOP_ECO_SPARE, 32'hA5A5_A5A5);
            reg_expect(TOP_ECO_SPARE, 32'd0, "ECO_SPARE after a write");
            reg_expect(TOP_STATUS, 32'd0, "STATUS after the read-only writes");
            for (int k = 0; k < 4; k += 3) begin
                ch_write(k, CH_CTRL, 32'hFFFF_FFF8);
                ch_expect(k, CH_CTRL, 32'd0, "CTRL unused bits");
                ch_write(k, CH_COH_LEN, 32'hFFFF_0040);
                ch_expect(k, CH_COH_LEN, 32'h0000_0040, "COH_LEN field");
                ch_write(k, CH_CODE_LEN, 32'hFFFF_FC05);
                ch_expect(k, CH_CODE_LEN, 32'd5, "CODE_LEN field");
                ch_write(k, CH_CODE_G2_INIT, 32'hFFFF_FD11);
                ch_expect(k, CH_CODE_G2_INIT, 32'h111, "CODE_G2_INIT field");
                ch_write(k, CH_CODE_AID, 32'hFFFF_1234);
                ch_expect(k, CH_CODE_AID, 32'h1234, "CODE_AID field");
                ch_write(k, CH_GAINS, 32'hFFFF_FFFF);
                ch_expect(k, CH_GAINS, 32'h000F_0F0F, "GAINS fields");
                ch_write(k, CH_EPL, 32'hFFFF_F105);
                ch_expect(k, CH_EPL, 32'h105, "EPL fields");
                ch_write(k, CH_CHIP_INIT, 32'hFFFF_FFFF);
                ch_expect(k, CH_CHIP_INIT, 32'h00FF_FFFF, "CHIP_INIT field");
                ch_write(k, CH_STATUS, 32'hFFFF_FFFE);
                ch_expect(k, CH_STATUS, 32'd0, "STATUS after writing read-only bits");
                ch_write(k, CH_TAPS, 32'd3);
                ch_expect(k, CH_TAPS, taps, "TAPS after a write");
                ch_write(k, CH_CODE_RATE, 32'h55);
                ch_write(k, CH_DISC, 32'h55);
                ch_write(k, CH_MEAS_LO, 32'h55);
                ch_write(k, CH_DUMP_COUNT, 32'h55);
                ch_write(k, CH_SAMPLE_COUNT, 32'h55);
                ch_expect(k, CH_CODE_RATE, 32'd0, "CODE_RATE after a write");
                ch_expect(k, CH_DISC, 32'd0, "DISC after a write");
                ch_expect(k, CH_MEAS_LO, 32'd0, "MEAS_LO after a write");
                ch_expect(k, CH_DUMP_COUNT, 32'd0, "DUMP_COUNT after a write");
                ch_expect(k, CH_SAMPLE_COUNT, 32'd0, "SAMPLE_COUNT after a write");
            end
            reg_expect(TOP_EPOCH, earlier, "EPOCH after a write");

            // KF_RESET
            reg_write(TOP_KF_RESET, 32'hF);
            for (int a = 0; a < 8; a++)
                reg_expect(16'(TOP_KF_X0 + a), 32'd0, "KF_X after KF_RESET");
        endtask

        // ========================================================================
        // Test: sustained tracking workload
        // ========================================================================
        localparam int WL_COH    = 1024;
        localparam int WL_PERIOD = 2048;

        task calibrate_channel(input int k, input int coh = WL_COH);
            logic signed [31:0] i_sum;
            logic signed [31:0] q_sum;
            logic [31:0] status;
            real         magnitude;
            real         best;
            int          best_tap;
            int          p;
            p = int'(ch_epl[k][4:0]);
            for (int attempt = 0; attempt < 6; attempt++) begin
                ch_read(k, CH_STATUS, status);
                if (!status[8])
                    fail($sformatf("channel %0d history not valid after two periods", k));
                best     = 0.0;
                best_tap = 0;
                for (int t = 0; t < taps; t++) begin
                    history_word(k, int'(status[7:4]), t, i_sum, q_sum);
                    magnitude = $sqrt(real'(i_sum) * real'(i_sum) + real'(q_sum) * real'(q_sum));
                    if (magnitude > best) begin
                        best     = magnitude;
                        best_tap = t;
                    end
                end
                if (best > 0.4 * 7.0 * sig_amp * coh) begin
                    sig_code[k] = sig_code[k] - 64'(longint'(p - best_tap) * longint'(sig_rate[k]));
                    return;
                end
                // No peak in the taps: step the signal alternately later and earlier
                sig_code[k] = sig_code[k] + 64'(longint'((attempt % 2) ? (attempt + 1) : -(attempt + 1))
                                                * longint'(taps - 4) * longint'(sig_rate[k]));
                wait_cycles(2 * coh + 100);
            end
            fail($sformatf("channel %0d: no correlation peak found", k));
        endtask

        // Samples taken per cycle over whole coherent periods since the start counts
        task measure_sample_rate(input int coh, input logic [31:0] sample_start [4],
                                 input logic [31:0] dump_start [4], input longint cycle_start [4],
                                 output real slowest);
            logic [31:0] sample_end;
            logic [31:0] dump_end;
            longint      cycle_end;
            slowest = 2.0;
            for (int k = 0; k < 4; k++) begin
                longint periods;
                ch_read(k, CH_SAMPLE_COUNT, sample_end);
                cycle_end = req_cycle;
                ch_read(k, CH_DUMP_COUNT, dump_end);
                periods = (cycle_end - cycle_start[k] + coh / 2) / coh;
                if (longint'(sample_end - sample_start[k]) > cycle_end - cycle_start[k] + 4
                    || longint'(sample_end - sample_start[k]) < cycle_end - cycle_start[k] - 4)
                    fail($sformatf("channel %0d took %0d samples in %0d cycles", k,
                                   sample_end - sample_start[k], cycle_end - cycle_start[k]));
                if (longint'(dump_end - dump_start[k]) > periods + 1 || longint'(dump_end - dump_start[k]) < periods - 1)
                    fail($sformatf("channel %0d made %0d dumps in %0d periods", k, dump_end - dump_start[k], periods));
                if (real'((longint'(sample_end - sample_start[k]) + coh / 2) / coh) / real'(periods) < slowest)
                    slowest = real'((longint'(sample_end - sample_start[k]) + coh / 2) / coh) / real'(periods);
            end
        endtask

        // Discriminators against the model and the link still locked to its signal
        task check_tracking(input int k);
            logic [31:0] dump;
            logic [31:0] disc;
            logic [31:0] carr;
            logic [31:0] code;
            epl_t        epl;
            disc_t       final_disc;
            lns_t        early;
            lns_t        prompt;
            lns_t        late;
            check_discriminators(k);
            sample_loop(k, dump, disc, carr, code, epl, 1'b1);
            early  = magnitude(epl.ei, epl.eq);
            prompt = magnitude(epl.pi, epl.pq);
            late   = magnitude(epl.li, epl.lq);
            final_disc = discriminate(epl);
            if (disc !== {final_disc.e_c, final_disc.e_p})
                fail($sformatf("channel %0d DISC 0x%08h against model 0x%04h%04h", k, disc,
                               final_disc.e_c, final_disc.e_p));
            if (prompt.value < early.value || prompt.value < late.value)
                fail($sformatf("channel %0d lost code lock: E %0d P %0d L %0d", k,
                               early.value, prompt.value, late.value));
            if (final_disc.e_p > 16'sd4096 || final_disc.e_p < -16'sd4096)
                fail($sformatf("channel %0d lost carrier lock: e_p %0d", k, final_disc.e_p));
            // The proportional term alone moves the rate by up to 4096 << K1
            // at the e_p bound above
            if (32'(carr - sig_carr[k]) > 32'd140000 && 32'(sig_carr[k] - carr) > 32'd140000)
                fail($sformatf("channel %0d carrier rate %0d, signal %0d", k, carr, sig_carr[k]));
        endtask

        task test_workload();
            logic [31:0] data;
            logic [31:0] sample_start [4];
            logic [31:0] dump_start   [4];
            longint      cycle_start  [4];
            real         slowest;
            logic [39:0] offset [4];

            watchdog_cycles = 200000;
            read_taps();
            build_gold(1023, 10'h3FF);
            sig_amp   = 2.5;
            sig_noise = 1.5;

            // Link set-up: 8 samples a chip, aided code, a Doppler and delay a link
            for (int k = 0; k < 4; k++) begin
                logic [31:0] aid_term;
                sig_carr[k]  = 32'(int'(120000 + 90000 * k) * ((k % 2) ? -1 : 1));
                aid_term     = 32'((49'(signed'(sig_carr[k])) * 49'sd4096) >>> 16);
                sig_rate[k]  = 32'h2000_0000 + aid_term;
                sig_theta[k] = 32'h1000_0000 * k;
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_COH_LEN, WL_COH);
                ch_write(k, CH_CARR_RATE, sig_carr[k]);
                ch_write(k, CH_CODE_RATE_NOM, 32'h2000_0000);
                ch_write(k, CH_CODE_AID, 32'd4096);
                ch_write(k, CH_GAINS, 32'h0006_0105);
                ch_write(k, CH_EPL, 32'h200 | 32'(taps / 2));
                ch_write(k, CH_CHIP_INIT, 32'(k * 5000));
                ch_write(k, CH_CTRL, 32'd1);
            end

            // The code rate only takes its value at the first dump used, and
            // keeps it over a new enable
            wait_cycles(2 * WL_COH + 200);
            for (int k = 0; k < 4; k++) begin
                ch_expect(k, CH_CODE_RATE, sig_rate[k], "CODE_RATE after the first dump");
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_CTRL, 32'd1);
                ch_read(k, CH_SAMPLE_COUNT, data);
                // Signal code phase that puts the peak near the prompt tap, from
                // the enable vif.cycle estimated with the sample count
                sig_code[k] = {32'd16368, 32'd0}
                              + 64'(longint'(vif.cycle - (req_cycle + 6 - longint'(data)) + 3 - taps / 2))
                                * 64'(sig_rate[k])
                              + 64'(sig_rate[k] / 3 * k);
                smp_mode[k] = SMP_SIGNAL;
            end
            wait_cycles(2 * WL_COH + 200);
            for (int k = 0; k < 4; k++)
                calibrate_channel(k);
            wait_cycles(2 * WL_COH);
            for (int k = 0; k < 4; k++) begin
                check_discriminators(k);
                ch_write(k, CH_CTRL, 32'd7);
            end

            // Epochs with a remote record for every local one
            start_run(WL_PERIOD, 4'hF);
            for (int k = 0; k < 4; k++) begin
                ch_read(k, CH_SAMPLE_COUNT, sample_start[k]);
                cycle_start[k] = req_cycle;
                ch_read(k, CH_DUMP_COUNT, dump_start[k]);
                offset[k] = 40'(5000 * 512 + 40000 * k);
            end
            for (int e = 1; e <= 7; e++) begin
                next_epoch();
                for (int k = 0; k < 4; k++)
                    send_remote(2'(k), e, code_phase(local_word[k][e]) - offset[k] - 40'(e * 700 * (k + 1)));
            end

            measure_sample_rate(WL_COH, sample_start, dump_start, cycle_start, slowest);
            $display("FIGURE samples_per_cycle %0.4f", slowest);
            if (slowest != 1.0)
                fail("samples lost under the workload");
            wait_remote_idle();
            reg_write(TOP_CTRL, 32'h0000_00F0);

            // Every link still tracking
            for (int k = 0; k < 4; k++)
                check_tracking(k);
            settle_results("workload");
            if (sb.results_checked < 20)
                fail($sformatf("only %0d results checked", sb.results_checked));
        endtask

        // ========================================================================
        // Test: tracking workload at the shortest coherent period
        // ========================================================================
        localparam int PEAK_COH    = 64;
        localparam int PEAK_PERIOD = 1024;

        // Lock of a channel from the history words of its newest dumps, read
        // while the loops run at the shortest period. The carrier error of one
        // such dump is about 1,200 rms, so each reading gets a wide bound and
        // the readings together a bound on their rms. The prompt tap must
        // stand above both neighbours over all readings.
        task check_history_lock(input int k, input int readings);
            logic [31:0] status;
            epl_t        epl;
            disc_t       disc;
            longint      started;
            real         early;
            real         prompt;
            real         late;
            real         square;
            int          p;
            int          s;
            p      = int'(ch_epl[k][4:0]);
            s      = int'(ch_epl[k][9:8]);
            early  = 0.0;
            prompt = 0.0;
            late   = 0.0;
            square = 0.0;
            for (int n = 0; n < readings; n++) begin
                ch_read(k, CH_STATUS, status);
                started = req_cycle;
                history_word(k, int'(status[7:4]), p - s, epl.ei, epl.eq);
                history_word(k, int'(status[7:4]), p, epl.pi, epl.pq);
                history_word(k, int'(status[7:4]), p + s, epl.li, epl.lq);
                // Sixteen dumps later the slot is written again
                if (ack_cycle - started > 15 * longint'(ch_coh[k]))
                    fail($sformatf("channel %0d: history words of slot %0d read too late", k, status[7:4]));
                disc = discriminate(epl);
                if (disc.e_p > 16'sd6144 || disc.e_p < -16'sd6144)
                    fail($sformatf("channel %0d lost carrier lock at COH_LEN %0d: e_p %0d", k, ch_coh[k], disc.e_p));
                square += real'(disc.e_p) * real'(disc.e_p);
                if (disc.e_c > 16'sd8192 || disc.e_c < -16'sd8192)
                    fail($sformatf("channel %0d lost code lock at COH_LEN %0d: e_c %0d", k, ch_coh[k], disc.e_c));
                early  += $sqrt(real'(epl.ei) * real'(epl.ei) + real'(epl.eq) * real'(epl.eq));
                prompt += $sqrt(real'(epl.pi) * real'(epl.pi) + real'(epl.pq) * real'(epl.pq));
                late   += $sqrt(real'(epl.li) * real'(epl.li) + real'(epl.lq) * real'(epl.lq));
            end
            if ($sqrt(square / readings) > 3000.0)
                fail($sformatf("channel %0d lost carrier lock at COH_LEN %0d: e_p %0.0f rms over %0d dumps",
                               k, ch_coh[k], $sqrt(square / readings), readings));
            if (prompt < early || prompt < late)
                fail($sformatf("channel %0d lost code lock at COH_LEN %0d: E %0.0f P %0.0f L %0.0f over %0d dumps",
                               k, ch_coh[k], early, prompt, late, readings));
        endtask

        task test_workload_peak();
            logic [31:0] data;
            logic [31:0] sample_start [4];
            logic [31:0] dump_start   [4];
            longint      cycle_start  [4];
            real         slowest;
            logic [39:0] offset [4];

            watchdog_cycles = 200000;
            read_taps();
            build_gold(1023, 10'h3FF);
            sig_amp   = 2.5;
            sig_noise = 1.5;

            // The workload's links at a period 16 times shorter, so every gain
            // is four steps higher
            for (int k = 0; k < 4; k++) begin
                logic [31:0] aid_term;
                sig_carr[k]  = 32'(int'(120000 + 90000 * k) * ((k % 2) ? -1 : 1));
                aid_term     = 32'((49'(signed'(sig_carr[k])) * 49'sd4096) >>> 16);
                sig_rate[k]  = 32'h2000_0000 + aid_term;
                sig_theta[k] = 32'h1000_0000 * k;
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_COH_LEN, PEAK_COH);
                ch_write(k, CH_CARR_RATE, sig_carr[k]);
                ch_write(k, CH_CODE_RATE_NOM, 32'h2000_0000);
                ch_write(k, CH_CODE_AID, 32'd4096);
                ch_write(k, CH_GAINS, 32'h000A_0509);
                ch_write(k, CH_EPL, 32'h200 | 32'(taps / 2));
                ch_write(k, CH_CHIP_INIT, 32'(k * 5000));
                ch_write(k, CH_CTRL, 32'd1);
            end

            wait_cycles(2 * PEAK_COH + 200);
            for (int k = 0; k < 4; k++) begin
                ch_expect(k, CH_CODE_RATE, sig_rate[k], "CODE_RATE after the first dump");
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_CTRL, 32'd1);
                ch_read(k, CH_SAMPLE_COUNT, data);
                sig_code[k] = {32'd16368, 32'd0}
                              + 64'(longint'(vif.cycle - (req_cycle + 6 - longint'(data)) + 3 - taps / 2))
                                * 64'(sig_rate[k])
                              + 64'(sig_rate[k] / 3 * k);
                smp_mode[k] = SMP_SIGNAL;
            end
            wait_cycles(2 * PEAK_COH + 200);
            for (int k = 0; k < 4; k++)
                calibrate_channel(k, PEAK_COH);
            wait_cycles(2 * PEAK_COH);
            for (int k = 0; k < 4; k++)
                ch_write(k, CH_CTRL, 32'd7);
            wait_cycles(40 * PEAK_COH);

            // Epochs at the shortest period, with a remote record for every local one
            start_run(PEAK_PERIOD, 4'hF);
            for (int k = 0; k < 4; k++) begin
                ch_read(k, CH_SAMPLE_COUNT, sample_start[k]);
                cycle_start[k] = req_cycle;
                ch_read(k, CH_DUMP_COUNT, dump_start[k]);
                offset[k] = 40'(5000 * 512 + 40000 * k);
            end
            for (int e = 1; e <= 12; e++) begin
                next_epoch();
                for (int k = 0; k < 4; k++)
                    send_remote(2'(k), e, code_phase(local_word[k][e]) - offset[k] - 40'(e * 700 * (k + 1)));
            end
            measure_sample_rate(PEAK_COH, sample_start, dump_start, cycle_start, slowest);
            $display("samples per cycle %0.4f at COH_LEN %0d", slowest, PEAK_COH);
            if (slowest != 1.0)
                fail("samples lost under the workload");
            wait_remote_idle();
            reg_write(TOP_CTRL, 32'h0000_00F0);

            for (int k = 0; k < 4; k++)
                check_history_lock(k, 4);

            // The loop registers can be read between two dumps only at a longer
            // period, so the links go on at the workload's period and gains
            for (int k = 0; k < 4; k++) begin
                ch_write(k, CH_GAINS, 32'h0006_0105);
                ch_write(k, CH_COH_LEN, WL_COH);
            end
            wait_cycles(2 * WL_COH + 200);
            for (int k = 0; k < 4; k++)
                check_tracking(k);
            settle_results("workload_peak");
            if (sb.results_checked < 40)
                fail($sformatf("only %0d results checked", sb.results_checked));
        endtask

        // ========================================================================
        // Test: history, minimum coherent period and discriminators
        // ========================================================================
        task test_history();
            logic [31:0] data;
            logic [31:0] status;
            logic signed [31:0] i_sum;
            logic signed [31:0] q_sum;
            logic signed [31:0] i_old;
            logic signed [31:0] q_old;
            logic signed [31:0] i_new;
            logic signed [31:0] q_new;
            int          slot;
            int          target;
            logic [31:0] d0;
            logic [31:0] d1;
            longint      c0;
            bit          done;

            watchdog_cycles = 200000;
            read_taps();

            // Constant samples: every used dump is COH_LEN times the wiped sample
            for (int k = 0; k < 4; k++) begin
                smp_mode[k]    = SMP_CONST;
                smp_const_i[k] = 4'(3 - 2 * k);
                smp_const_q[k] = 4'(-5 + 3 * k);
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_COH_LEN, 32'd256);
                ch_write(k, CH_CARR_RATE, 32'd0);
                ch_write(k, CH_CODE_RATE_NOM, 32'd0);
                ch_write(k, CH_CODE_G2_INIT, (k % 2) ? 32'h1FF : 32'h3FF);
            end
            for (int k = 0; k < 4; k++)
                ch_write(k, CH_CTRL, 32'd1);
            for (int k = 0; k < 4; k++) begin
                int sign;
                sign = (k % 2) ? -1 : 1;
                if (k == 0) begin
                    ch_read(k, CH_STATUS, status);
                    if (status != 32'd0)
                        fail($sformatf("channel 0 STATUS 0x%08h just after enable", status));
                end
                // The first written dump must already be a whole one
                done = 1'b0;
                while (!done) begin
                    ch_read(k, CH_STATUS, status);
                    done = status[8];
                    if (vif.cycle - ch_on_cycle[k] > 5000) begin
                        fail($sformatf("channel %0d history never valid", k));
                        done = 1'b1;
                    end
                end
                for (int t = 0; t < taps; t += (k == 0) ? 1 : 5) begin
                    history_word(k, int'(status[7:4]), t, i_sum, q_sum);
                    if (i_sum != sign * 256 * 7 * int'(signed'(smp_const_i[k]))
                        || q_sum != sign * 256 * 7 * int'(signed'(smp_const_q[k])))
                        fail($sformatf("channel %0d tap %0d sums %0d,%0d, expected %0d,%0d", k, t, i_sum, q_sum,
                                       sign * 256 * 7 * int'(signed'(smp_const_i[k])),
                                       sign * 256 * 7 * int'(signed'(smp_const_q[k]))));
                end
            end

            // DUMP_COUNT counts the discarded first dump too
            for (int k = 0; k < 4; k++) begin
                ch_read(k, CH_SAMPLE_COUNT, d0);
                ch_read(k, CH_DUMP_COUNT, d1);
                if (d1 != d0 / 256 && d1 != (d0 + 80) / 256)
                    fail($sformatf("channel %0d DUMP_COUNT %0d after %0d samples", k, d1, d0));
            end

            // Status cleared by a new enable
            ch_write(2, CH_CTRL, 32'd0);
            ch_write(2, CH_CTRL, 32'd1);
            ch_expect(2, CH_STATUS, 32'd0, "STATUS after a new enable");

            // Minimum coherent period, and 63 refused while running. The
            // samples turn to their complements, so every input bit of every
            // channel has now been seen both high and low.
            for (int k = 0; k < 4; k++) begin
                smp_const_i[k] = ~smp_const_i[k];
                smp_const_q[k] = ~smp_const_q[k];
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_COH_LEN, 32'd64);
                ch_write(k, CH_COH_LEN, 32'd63);
                ch_expect(k, CH_COH_LEN, 32'd64, "COH_LEN after 63");
                ch_read(k, CH_STATUS, data);
                if (!data[0])
                    fail($sformatf("channel %0d STATUS 0x%08h: refused not set after COH_LEN 63", k, data));
                ch_write(k, CH_STATUS, 32'd1);
                ch_read(k, CH_STATUS, data);
                if (data[0])
                    fail($sformatf("channel %0d STATUS 0x%08h: refused not cleared", k, data));
                ch_write(k, CH_CTRL, 32'd1);
            end
            wait_cycles(400);
            for (int k = 0; k < 4; k++) begin
                int sign;
                sign = (k % 2) ? -1 : 1;
                ch_read(k, CH_DUMP_COUNT, d0);
                c0 = req_cycle;
                ch_read(k, CH_STATUS, status);
                for (int t = 0; t < taps; t += 3) begin
                    history_word(k, int'(status[7:4]), t, i_sum, q_sum);
                    if (i_sum != sign * 64 * 7 * int'(signed'(smp_const_i[k]))
                        || q_sum != sign * 64 * 7 * int'(signed'(smp_const_q[k])))
                        fail($sformatf("channel %0d tap %0d sums %0d,%0d at COH_LEN 64", k, t, i_sum, q_sum));
                end
                ch_read(k, CH_DUMP_COUNT, d1);
                if (longint'(d1 - d0) > (req_cycle - c0) / 64 + 1 || longint'(d1 - d0) < (req_cycle - c0) / 64 - 1)
                    fail($sformatf("channel %0d made %0d dumps in %0d cycles at COH_LEN 64", k, d1 - d0, req_cycle - c0));
                check_discriminators(k, 1'b0);
            end

            // Noise samples, open loops: discriminators against the model
            for (int k = 0; k < 4; k++) begin
                smp_mode[k] = SMP_NOISE;
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_COH_LEN, 32'd512);
                ch_write(k, CH_CARR_RATE, 32'h0123_4567 * (k + 1));
                ch_write(k, CH_CODE_RATE_NOM, 32'h2345_6789 + k);
                ch_write(k, CH_CODE_AID, 32'h0000_8000 >> k);
                ch_write(k, CH_GAINS, 32'h0003_0000 * k);
                ch_write(k, CH_EPL, (k < 2) ? (32'h100 | 32'(2 + k)) : (32'h200 | 32'(taps - 3)));
                ch_write(k, CH_CTRL, (k >= 2) ? 32'd5 : 32'd1);
            end
            wait_cycles(1400);
            for (int k = 0; k < 4; k++) begin
                check_discriminators(k);
                check_discriminators(k);
            end

            // A word read across an overwriting dump
            for (int k = 0; k < 4; k += 3) begin
                done = 1'b0;
                for (int attempt = 0; attempt < 10 && !done; attempt++) begin
                    ch_read(k, CH_STATUS, status);
                    slot   = int'(status[7:4]);
                    target = (slot + 1) % 16;
                    history_word(k, target, 5, i_old, q_old);
                    reg_read(ch_address(k, 12'(history_address(target, 5, 1'b0))), data);
                    i_sum = data;
                    ch_read(k, CH_STATUS, data);
                    if (data[7:4] != status[7:4] || i_sum != i_old)
                        continue;
                    // Q half of another word returns the latched word, and a
                    // tap beyond the last reads 0 without touching the latch
                    reg_read(ch_address(k, 12'(history_address(slot, 9, 1'b1))), data);
                    if (data != q_old)
                        fail($sformatf("channel %0d Q half of another word 0x%08h, latched 0x%08h", k, data, q_old));
                    if (taps < 32) begin
                        reg_read(ch_address(k, 12'(history_address(slot, taps, 1'b0))), data);
                        if (data != 32'd0)
                            fail($sformatf("channel %0d I half of tap %0d reads 0x%08h", k, taps, data));
                        reg_read(ch_address(k, 12'(history_address(slot, 2, 1'b1))), data);
                        if (data != q_old)
                            fail($sformatf("channel %0d latch changed by a read of a tap beyond the last", k));
                    end
                    do
                        ch_read(k, CH_STATUS, data);
                    while (data[7:4] == status[7:4]);
                    reg_read(ch_address(k, 12'(history_address(target, 5, 1'b1))), data);
                    if (data != q_old)
                        fail($sformatf("channel %0d Q half 0x%08h after the overwrite, I half was of 0x%08h",
                                       k, data, q_old));
                    history_word(k, target, 5, i_new, q_new);
                    if (i_new == i_old && q_new == q_old)
                        fail($sformatf("channel %0d slot %0d not overwritten", k, target));
                    done = 1'b1;
                end
                if (!done)
                    fail("no clean window for the split history read");
            end

            // Closed carrier loop on noise: a K1 of 0, then a K1 of 8 or more,
            // with aiding and, in the second setting, the code loop closed
            for (int k = 0; k < 4; k++) begin
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_COH_LEN, 32'd1024);
                ch_write(k, CH_CODE_RATE_NOM, 32'h1C00_0000 + 32'h0013_5790 * k);
                ch_write(k, CH_CODE_AID, 32'h0000_4321 + 32'h0000_2222 * k);
                ch_write(k, CH_GAINS, {12'd0, 4'(k), 4'd0, 4'(3 + k), 8'd0});
                ch_write(k, CH_CTRL, 32'd3);
            end
            for (int k = 0; k < 4; k++) begin
                check_carrier_loop(k, 2, 32'h0234_5678 * (k + 1));
                ch_write(k, CH_GAINS, {12'd0, 4'd2, 4'd0, 4'(k), 4'd0, 4'(8 + 2 * k + k % 2)});
                ch_write(k, CH_CTRL, 32'd7);
                check_carrier_loop(k, 2, 32'hFF00_0000 - 32'h0011_0000 * k);
                ch_write(k, CH_CTRL, 32'd0);
            end
        endtask

        // ========================================================================
        // Traffic used by several tests
        // ========================================================================
        task exact_channels(input int coh_len);
            for (int k = 0; k < 4; k++) begin
                smp_mode[k] = SMP_NOISE;
                channel_open_loop(k, coh_len, 32'h0010_0000 * (3 + 5 * k), 32'h0004_0000 + 32'h0001_0000 * (7 * k),
                                  32'd1);
            end
        endtask

        // Remote after local for every enabled link
        task pair_epoch(input int e, input logic [3:0] links);
            for (int k = 0; k < 4; k++)
                if (links[k] && local_word[k].exists(e))
                    send_remote(2'(k), e, code_phase(local_word[k][e]) - 40'(3000 + 17 * e + 1000 * k));
        endtask

        // ========================================================================
        // Test: remote stream ordering and pairing
        // ========================================================================
        task test_remote();
            logic [31:0] data;
            longint      t0;
            int          sweep;

            watchdog_cycles = 400000;
            read_taps();
            exact_channels(256);
            start_run(1024, 4'hF);

            // Local first, then remote first
            next_epoch();
            pair_epoch(1, 4'hF);
            next_epoch();
            pair_epoch(2, 4'hF);
            for (int k = 0; k < 4; k++)
                send_remote(2'(k), 3, predicted_phase(k, 3) - 40'(200 * k));
            wait_remote_idle();

            // One remote record, once the pairs of epoch 3 are through the filter
            next_epoch();
            wait_until(strobe_latest(epoch_now) + 650);
            t0 = vif.cycle;
            send_remote(2'd1, 30, 40'h12_3456_789A);
            while (remote_queue.size() > 0)
                @(negedge vif.clk_smp);
            if (remote_last_cycle - t0 > 4)
                fail("remote record not taken at once with rmt_ready high");
            while (!vif.rmt_ready && vif.cycle < remote_last_cycle + 40)
                @(negedge vif.clk_smp);
            if (vif.cycle > remote_last_cycle + 18)
                fail($sformatf("rmt_ready low %0d cycles after a record with the arbiter idle",
                               vif.cycle - remote_last_cycle));
            wait_cycles(20);

            // The stored remote record reads back from the tag window
            reg_read(TOP_REMOTE_TAG + 16'({2'd1, 5'd30, 1'b0}), data);
            if (data != model.tag_word(1'b1, {2'd1, 5'd30, 1'b0}))
                fail($sformatf("REMOTE_TAG word 0 0x%08h", data));
            reg_read(TOP_REMOTE_TAG + 16'({2'd1, 5'd30, 1'b1}), data);
            if (data != model.tag_word(1'b1, {2'd1, 5'd30, 1'b1}))
                fail($sformatf("REMOTE_TAG word 1 0x%08h", data));
            settle_results("local and remote first");

            // Epoch 4: lost remote on link 1, gaps on rmt_valid, random res_ready
            next_epoch();
            remote_gaps = 1'b1;
            ready_mode  = READY_RANDOM;
            pair_epoch(4, 4'b1101);
            reg_read(TOP_LOCAL_TAG + 16'({2'd1, 5'd4, 1'b1}), data);
            if (data != model.tag_word(1'b0, {2'd1, 5'd4, 1'b1}))
                fail($sformatf("LOCAL_TAG word 1 0x%08h, model 0x%08h", data, model.tag_word(1'b0, {2'd1, 5'd4, 1'b1})));
            reg_read(TOP_LOCAL_TAG + 16'({2'd1, 5'd4, 1'b0}), data);
            if (data != model.tag_word(1'b0, {2'd1, 5'd4, 1'b0}))
                fail($sformatf("LOCAL_TAG word 0 0x%08h", data));

            // Epoch 5: early remotes 16 ahead (kept) and 17 ahead (aged out)
            next_epoch();
            pair_epoch(5, 4'hF);
            send_remote(2'd2, 21, 40'h00_1111_2222);
            send_remote(2'd1, 22, 40'h00_3333_4444);

            // Link 2 disabled for epoch 7: its records are dropped
            next_epoch();
            pair_epoch(6, 4'hF);
            wait_remote_idle();
            reg_write(TOP_CTRL, 32'h0000_00B1);
            next_epoch();
            pair_epoch(7, 4'hF);
            send_remote(2'd2, 9, 40'h00_5555_6666);
            wait_remote_idle();
            reg_expect(TOP_DROP_COUNT, model.drop_count, "DROP_COUNT with link 2 disabled");
            reg_write(TOP_CTRL, 32'h0000_00F1);
            next_epoch();
            pair_epoch(8, 4'hF);

            // Link 3 silent from epoch 9: its remote records stay unpaired
            wait_remote_idle();
            ch_write(3, CH_CTRL, 32'd0);
            send_remote(2'd3, 12, 40'h00_7777_8888);

            // Link 0 offered at a stepped offset around the strobe of its own epoch
            sweep = 0;
            for (int e = 9; e <= 40; e++) begin
                next_epoch();
                if (e == 12) begin
                    ready_mode    = READY_HOLD;
                    sb.drops_allowed = 1'b1;
                end
                if (e == 15)
                    ready_mode = READY_ALWAYS;
                if (e == 17)
                    ready_mode = READY_SPARSE;
                if (e == 19)
                    ready_mode = READY_ALWAYS;
                pair_epoch(e, (e >= 26) ? 4'b1110 : 4'b0110);

                // Silent link 3: 16 ahead is kept, 17 ahead is aged out
                if (e == 11) begin
                    send_remote(2'd3, 27, 40'h00_2727_2727);
                    send_remote(2'd3, 28, 40'h00_2828_2828);
                end
                if (e == 25) begin
                    wait_remote_idle();
                    ch_write(3, CH_CTRL, 32'd1);
                end
                if (e <= 38) begin
                    send_remote(2'd0, e + 1, predicted_phase(0, e + 1) - 40'd999,
                                strobe_earliest(e + 1) - 20 + sweep);
                    sweep += 4;
                end
            end
            remote_gaps = 1'b0;
            wait_remote_idle();
            settle_results("remote stream");
            reg_write(TOP_RES_DROP, 32'd0);
            sb.drops_inferred = 0;
            sb.drops_allowed  = 1'b0;
        endtask

        // Epoch with no local records expected from any channel
        task next_epoch_quiet();
            int n;
            n = epoch_now + 1;
            wait_until(strobe_latest(n) + ACT_DELAY);
            model.epoch_strobe(10'(n));
            epoch_now = n;
            for (int k = 0; k < 4; k++)
                if (ch_on[k])
                    fail("quiet epoch with a channel enabled");
        endtask

        // ========================================================================
        // Test: aging across a wrap of the 10-bit epoch number
        // ========================================================================
        task test_aging();
            watchdog_cycles = 1200000;
            read_taps();
            exact_channels(1024);
            for (int k = 1; k < 4; k++)
                ch_write(k, CH_CTRL, 32'd0);
            start_run(1024, 4'hF);
            next_epoch();
            pair_epoch(1, 4'h1);

            // Remote records stored for links 0 and 2, which then stay silent
            next_epoch();
            send_remote(2'd0, 3, predicted_phase(0, 3) - 40'd77);
            send_remote(2'd2, 4, 40'h00_2468_ACE0);
            wait_remote_idle();
            ch_write(0, CH_CTRL, 32'd0);

            // 256 epochs later the epoch number differs, 1024 later it is the same
            while (epoch_now < 256 + 2)
                next_epoch_quiet();
            ch_write(0, CH_CTRL, 32'd1);
            ch_write(2, CH_CTRL, 32'd1);
            for (int e = 0; e < 3; e++)
                next_epoch();
            ch_write(0, CH_CTRL, 32'd0);
            ch_write(2, CH_CTRL, 32'd0);
            while (epoch_now < 1024 + 2)
                next_epoch_quiet();
            ch_write(0, CH_CTRL, 32'd1);
            ch_write(2, CH_CTRL, 32'd1);
            for (int e = 0; e < 4; e++) begin
                next_epoch();
                pair_epoch(epoch_now, 4'h5);
            end
            wait_remote_idle();

            // A remote record stored ahead of its local one, in the slot that
            // the last pair emptied 32 epochs before, once that slot has aged
            ch_write(1, CH_CTRL, 32'd1);
            while (epoch_now < 1053)
                next_epoch();
            pair_epoch(1053, 4'b0010);
            wait_remote_idle();
            while (epoch_now < 1053 + 17)
                next_epoch();
            send_remote(2'd1, 1053 + 32, predicted_phase(1, 1053 + 32) - 40'd400);
            wait_remote_idle();
            while (epoch_now < 1053 + 32)
                next_epoch();
            settle_results("aging");
            if (sb.results_checked < 10)
                fail($sformatf("aging: only %0d results checked", sb.results_checked));
        endtask

        // ========================================================================
        // Test: MBIST in mid-traffic
        // ========================================================================
        task test_mbist();
            longint      busy_until;
            longint      start_at;
            longint      first_duration;
            longint      released_at;
            logic [31:0] data;
            logic [31:0] carr_before [4];
            longint      records_before;

            watchdog_cycles = 200000;
            read_taps();

            // Alone, from reset, to time the run
            mbist_run(busy_until, 1'b0);
            first_duration = mbist_cycles;
            if (mbist_cycles < 2560 - 200 || mbist_cycles > 20000)
                fail($sformatf("MBIST took %0d cycles", mbist_cycles));
            reg_write(TOP_STATUS, 32'h4);
            reg_expect(TOP_STATUS, 32'h8, "STATUS after clearing done");
            reg_write(TOP_STATUS, 32'h8);
            reg_expect(TOP_STATUS, 32'h0, "STATUS after clearing pass");
            // March C- ends on a write of 0 to every word
            for (int a = 0; a < 8; a++) begin
                reg_expect(TOP_LOCAL_TAG + 16'(37 * a), 32'd0, "LOCAL_TAG after MBIST");
                reg_expect(TOP_REMOTE_TAG + 16'(255 - 29 * a), 32'd0, "REMOTE_TAG after MBIST");
            end
            for (int k = 0; k < 4; k++)
                for (int a = 0; a < 3; a++)
                    ch_expect(k, 12'(history_address(5 * a + k, 7 * a + k, 1'(a))), 32'd0, "HISTORY after MBIST");

            // Traffic with pairs
            exact_channels(1024);
            start_run(2048, 4'hF);
            next_epoch();
            pair_epoch(1, 4'hF);
            next_epoch();
            pair_epoch(2, 4'hF);
            next_epoch();
            wait_remote_idle();
            settle_results("before MBIST");
            for (int k = 0; k < 4; k++)
                ch_read(k, CH_CARR_RATE, carr_before[k]);

            // Two records left in the result FIFO across the start
            ready_mode = READY_HOLD;
            pair_epoch(3, 4'b0011);
            wait_remote_idle();

            // Start within this epoch, so that the end falls away from a strobe too
            start_at = vif.cycle + 20;
            while (((start_at + first_duration - run_req_cycle) % period) < 250
                   || ((start_at + first_duration - run_req_cycle) % period) > period - 250)
                start_at += 25;
            if (start_at > strobe_earliest(epoch_now + 1) - 200)
                fail("no room for the MBIST start in this epoch");
            wait_until(start_at);
            records_before = sb.records_received;
            released_at    = 0;
            fork
                mbist_run(busy_until, 1'b1);
                begin
                    // Remote records of epoch 3 offered while busy stay pending
                    wait (mbist_window);
                    @(negedge vif.clk_smp);
                    pair_epoch(3, 4'b1100);
                    wait_cycles(200);
                    ready_mode  = READY_ALWAYS;
                    released_at = vif.cycle;
                end
            join
            if (mbist_cycles > first_duration + 120 || mbist_cycles < first_duration - 120)
                fail($sformatf("MBIST with a second start took %0d cycles, alone %0d", mbist_cycles, first_duration));
            if (released_at == 0 || released_at > busy_until || records_at_last_busy < records_before + 2)
                fail("result FIFO not drained while MBIST was busy");

            // Just after the exit
            for (int k = 0; k < 4; k++) begin
                ch_read(k, CH_STATUS, data);
                if (data[8])
                    fail($sformatf("channel %0d history valid just after MBIST", k));
                if (data[1])
                    fail($sformatf("channel %0d mbist_active after MBIST", k));
            end
            for (int k = 0; k < 4; k++)
                ch_expect(k, CH_CARR_RATE, carr_before[k], "CARR_RATE across MBIST");
            reg_expect(TOP_LOCAL_TAG + 16'({2'd2, 5'd3, 1'b0}), 32'd0, "LOCAL_TAG of a pre-MBIST record");
            reg_expect(TOP_REMOTE_TAG + 16'({2'd2, 5'd3, 1'b1}), model.tag_word(1'b1, {2'd2, 5'd3, 1'b1}),
                       "REMOTE_TAG of a record taken after MBIST");

            // Tracking resumes and pairs form again
            for (int n = 0; n < 4; n++) begin
                next_epoch();
                pair_epoch(epoch_now, 4'hF);
            end
            wait_remote_idle();
            check_discriminators(1);
            settle_results("after MBIST");
        endtask

        // ========================================================================
        // Test: vif.rst_smp_n alone
        // ========================================================================
        task test_reset_smp();
            logic [31:0] data;
            logic [31:0] rdata;
            longint      reset_cycle;
            longint      reset_edge;
            int          hold;

            watchdog_cycles = 400000;
            read_taps();

            // A read and a write caught by the reset at each handshake phase
            for (int step = 0; step < 28; step++) begin
                bit write;
                write = step % 2;
                hold  = (step % 4 < 2) ? 3 : 40;
                reg_write(TOP_KF_Q0, 32'h1234_5678);
                reg_write(TOP_KF_Q1, 32'h0000_0055);
                fork
                    reg_access(write, write ? TOP_KF_Q1 : TOP_KF_Q0, 32'h0000_0AAA, rdata);
                    begin
                        wait (vif.reg_req);
                        repeat (step * 3) @(negedge vif.clk_smp);
                        smp_reset_begin();
                        reset_cycle = vif.cycle;
                        reset_edge  = vif.reg_edge;
                        wait_cycles(hold);
                        smp_reset_end();
                    end
                join
                if (ack_edge > reset_edge + 2 && ack_cycle > reset_cycle) begin
                    // served after the reset
                    if (!write && rdata != 32'd16)
                        fail($sformatf("step %0d: read served after rst_smp_n returned 0x%08h", step, rdata));
                    reg_expect(TOP_KF_Q1, write ? 32'h0AAA : 32'd1, $sformatf("step %0d: KF_Q1 after the reset", step));
                end else if (ack_cycle <= reset_cycle) begin
                    if (!write && rdata != 32'h1234_5678)
                        fail($sformatf("step %0d: read before rst_smp_n returned 0x%08h", step, rdata));
                    reg_read(TOP_KF_Q1, data);
                    if (data != 32'd1 && !(write && data == 32'h0AAA))
                        fail($sformatf("step %0d: KF_Q1 0x%08h after the reset", step, data));
                end else begin
                    if (!write && rdata != 32'h1234_5678 && rdata != 32'd16)
                        fail($sformatf("step %0d: read across rst_smp_n returned 0x%08h", step, rdata));
                    reg_read(TOP_KF_Q1, data);
                    if (data != 32'd1 && !(write && data == 32'h0AAA))
                        fail($sformatf("step %0d: KF_Q1 0x%08h after the reset", step, data));
                end
                reg_expect(TOP_KF_Q0, 32'd16, $sformatf("step %0d: KF_Q0 reset value", step));
            end

            // An access in the first vif.cycle after the reset ends
            for (int phase = 0; phase < 4; phase++) begin
                reg_write(TOP_KF_Q0, 32'hCAFE_0000 + phase);
                smp_reset_begin();
                wait_cycles(20 + phase * 5);
                fork
                    smp_reset_end();
                    begin
                        @(negedge vif.clk_smp);
                        if (phase % 2)
                            reg_access(1'b1, TOP_KF_R, 32'h0000_0777, rdata);
                        else
                            reg_access(1'b0, TOP_KF_Q0, 32'd0, rdata);
                    end
                join
                if (phase % 2) begin
                    model.write_register(TOP_KF_R, 32'h777);
                    reg_expect(TOP_KF_R, 32'h777, "KF_R written in the first cycle after rst_smp_n");
                end else if (rdata != 32'd16) begin
                    fail($sformatf("KF_Q0 read in the first cycle after rst_smp_n returned 0x%08h", rdata));
                end
            end

            // Mid-traffic reset, with a record cut after its first beat
            traffic_reset_cycle(1'b1);
            traffic_reset_cycle(1'b0);
        endtask

        // Pairs flowing, then vif.rst_smp_n; the next records must be whole and correct
        task traffic_reset_cycle(input bit cut_record);
            longint limit;
            int     cut_before;
            exact_channels(256);
            start_run(1024, 4'hF);
            next_epoch();
            pair_epoch(1, 4'hF);
            next_epoch();
            cut_before = records_cut;
            if (cut_record) begin
                // Let exactly one beat through, then stop the receiver
                ready_mode = READY_HOLD;
                pair_epoch(2, 4'b0011);
                wait_remote_idle();
                limit = vif.cycle + 3000;
                while (!vif.res_valid && vif.cycle < limit)
                    @(negedge vif.clk_smp);
                ready_mode = READY_ONE;
                while (beat != 1 && vif.cycle < limit)
                    @(negedge vif.clk_smp);
                if (beat != 1)
                    fail("could not stop the receiver after the first beat");
                wait_cycles(5);
            end else begin
                pair_epoch(2, 4'b0011);
                wait_remote_idle();
            end
            send_remote(2'd2, 2, 40'h00_0F0F_0F0F);
            wait_cycles(2);
            smp_reset_begin();
            wait_cycles(7);
            smp_reset_end();
            ready_mode = READY_ALWAYS;
            wait_cycles(4);
            if (!vif.rmt_ready && remote_queue.size() == 0)
                fail("rmt_ready low after rst_smp_n with nothing pending");
            wait_remote_idle();

            // Fresh set-up: records of epoch 2 must not pair with those before the reset
            reg_expect(TOP_PAIR_COUNT, 32'd0, "PAIR_COUNT after rst_smp_n");
            for (int l = 0; l < 4; l++)
                reg_expect(16'(TOP_KF_X0 + 2 * l), 32'd0, "KF_X0 after rst_smp_n");
            ch_expect(0, CH_CTRL, 32'd0, "channel CTRL after rst_smp_n");
            ch_expect(0, CH_MEAS_LO, 32'd0, "channel MEAS_LO after rst_smp_n");
            ch_expect(1, CH_DUMP_COUNT, 32'd0, "channel DUMP_COUNT after rst_smp_n");
            reg_expect(TOP_CTRL, 32'd0, "CTRL after rst_smp_n");
            track_three_epochs("after rst_smp_n");
            if (cut_record && records_cut != cut_before + 1)
                fail($sformatf("%0d records cut by the reset, expected one", records_cut - cut_before));
        endtask

        // ========================================================================
        // Test: vif.rst_reg_n alone
        // ========================================================================
        // Raise a request in the first vif.clk_reg vif.cycle after a release and see it through
        task first_access(input bit we, input logic [15:0] address, input logic [31:0] wdata,
                                    output logic [31:0] rdata);
            int waited;
            vif.rst_reg_n = 1'b1;
            vif.reg_req   = 1'b1;
            vif.reg_we    = we;
            vif.reg_addr  = address;
            vif.reg_wdata = wdata;
            waited    = 0;
            do begin
                @(negedge vif.clk_reg);
                waited++;
            end while (!vif.reg_ack && waited < REG_TIMEOUT);
            if (!vif.reg_ack)
                fail($sformatf("first request after rst_reg_n (0x%04h) never acknowledged", address));
            rdata   = vif.reg_rdata;
            vif.reg_req = 1'b0;
            do
                @(negedge vif.clk_reg);
            while (vif.reg_ack);
            if (we && rdata != 32'd0)
                fail($sformatf("write of 0x%04h after rst_reg_n acknowledged with 0x%08h", address, rdata));
        endtask

        task test_reset_reg();
            logic [31:0] rdata;
            logic [31:0] data;
            longint      results_before;

            watchdog_cycles = 400000;
            read_taps();
            exact_channels(64);
            start_run(4096, 4'hF);
            next_epoch();

            // Requests dropped by the reset at each phase; the next request is served alone
            for (int step = 0; step < 24; step++) begin
                bit          write;
                logic [15:0] dropped;
                write   = (step % 3) == 1;
                dropped = (step % 3 == 2) ? ch_address(step % 4, 12'(history_address(step % 16, 3, 1'b0)))
                                          : TOP_KF_Q1;
                reg_write(TOP_KF_Q1, 32'h0000_0100 + step);
                @(negedge vif.clk_reg);
                vif.reg_req   = 1'b1;
                vif.reg_we    = write;
                vif.reg_addr  = dropped;
                vif.reg_wdata = 32'h0000_0EEE;
                repeat (step % 14) @(negedge vif.clk_reg);
                vif.rst_reg_n = 1'b0;
                vif.reg_req   = 1'b0;
                repeat (1 + step % 3) @(negedge vif.clk_reg);
                if ((step % 2) == 0) begin
                    first_access(1'b1, TOP_KF_Q0, 32'h5A5A_0000 + step, rdata);
                    model.write_register(TOP_KF_Q0, 32'h5A5A_0000 + step);
                    reg_expect(TOP_KF_Q0, 32'h5A5A_0000 + step, $sformatf("step %0d: write after rst_reg_n", step));
                end else begin
                    first_access(1'b0, TOP_KF_Q1, 32'd0, rdata);
                end
                reg_read(TOP_KF_Q1, data);
                if ((step % 2) == 1 && rdata != data)
                    fail($sformatf("step %0d: read after rst_reg_n returned 0x%08h, register holds 0x%08h",
                                   step, rdata, data));
                if (data != 32'h0000_0100 + step && !(write && data == 32'h0EEE))
                    fail($sformatf("step %0d: KF_Q1 0x%08h", step, data));
                model.write_register(TOP_KF_Q1, data);
                if ((step % 6) == 5) begin
                    pair_epoch(epoch_now, 4'hF);
                    wait_remote_idle();
                    next_epoch();
                end
            end

            // A history read held back by dumps is dropped; a write follows at once
            for (int step = 0; step < 16; step++) begin
                @(negedge vif.clk_reg);
                vif.reg_req  = 1'b1;
                vif.reg_we   = 1'b0;
                vif.reg_addr = ch_address(step % 4, 12'(history_address(step, 7, 1'b1)));
                repeat (2 + step % 6) @(negedge vif.clk_reg);
                vif.rst_reg_n = 1'b0;
                vif.reg_req   = 1'b0;
                @(negedge vif.clk_reg);
                first_access(1'b1, TOP_KF_P_INIT, 32'h0000_3000 + step, rdata);
                model.write_register(TOP_KF_P_INIT, 32'h0000_3000 + step);
                reg_expect(TOP_KF_P_INIT, 32'h0000_3000 + step, "KF_P_INIT written after a dropped history read");
            end

            // Streams go on while the register side is in reset
            results_before = sb.records_received;
            pair_epoch(epoch_now, 4'hF);
            @(negedge vif.clk_reg);
            vif.rst_reg_n = 1'b0;
            wait_remote_idle();
            wait_cycles(600);
            @(negedge vif.clk_reg);
            vif.rst_reg_n = 1'b1;
            if (sb.records_received == results_before)
                fail("no result while rst_reg_n was low");
            next_epoch();
            pair_epoch(epoch_now, 4'hF);
            wait_remote_idle();
            settle_results("rst_reg_n");
        endtask

        // ========================================================================
        // Test: records of two runs of the time base
        // ========================================================================
        // One result since records_before, the last of the link, with the
        // sum and difference of the two code phases
        function void expect_one_result(input int link, input int epoch, input logic [39:0] local_phase,
                                        input logic [39:0] remote_phase, input longint records_before);
            result_rec_t result;
            logic [39:0] phase_sum;
            logic [39:0] phase_diff;
            result     = sb.last_received[link];
            phase_sum  = local_phase + remote_phase;
            phase_diff = local_phase - remote_phase;
            if (sb.records_received != records_before + 1 || result.epoch != 10'(epoch)
                || result.s != {1'b0, phase_sum} || result.d != {phase_diff[39], phase_diff})
                fail($sformatf("%0d results, the last of link %0d epoch %0d with S %h D %h, expected one of epoch %0d with S %h D %h",
                               sb.records_received - records_before, link, result.epoch, result.s, result.d,
                               epoch, {1'b0, phase_sum}, {phase_diff[39], phase_diff}));
        endfunction

        // Run falls and rises after strobe n, from cycle write_at on, with a
        // remote record transferred before and waiting in the receiver. Of
        // the records of epoch n, those of the links in taken reached the
        // arbiter, and the others waited in their holders. Every record of
        // the earlier run that still waits at the rise is dropped, and the
        // emptied receiver raises rmt_ready within the CTRL write.
        task restart_in_flight(input int n, input logic [3:0] taken, input logic [1:0] link, input int epoch,
                               input logic [39:0] phase, input longint write_at = 0);
            logic [63:0] word;
            longint      request_cycle;
            longint      acknowledge_cycle;
            remote_held = 1'b1;
            send_remote(link, epoch, phase);
            wait_until(write_at);
            reg_write(TOP_CTRL, 32'h0000_00F0);
            if (remote_deferred.size() != 1 || vif.rmt_ready)
                fail("remote record not waiting in the receiver before run rose");
            reg_write(TOP_CTRL, 32'h0000_00F1);
            request_cycle     = req_cycle;
            acknowledge_cycle = ack_cycle;
            if (remote_ready_cycle < request_cycle || remote_ready_cycle > acknowledge_cycle)
                fail($sformatf("rmt_ready last rose in cycle %0d, not at the run start written in cycles %0d to %0d",
                               remote_ready_cycle, request_cycle, acknowledge_cycle));

            model.epoch_strobe(10'(n));
            epoch_now = n;
            for (int k = 0; k < 4; k++) begin
                read_meas(k, n, word);
                if (taken[k])
                    sb.local_record(k, word);
                else
                    model.drop_count = model.drop_count + 32'd1;
            end
            model.drop_count = model.drop_count + 32'(remote_deferred.size());
            remote_deferred.delete();
            remote_held = 1'b0;
            run_started(request_cycle, acknowledge_cycle);
        endtask

        task test_run_restart();
            logic [39:0] remote_phase;
            longint      records_before;
            result_rec_t result;

            watchdog_cycles = 200000;
            read_taps();

            // Channel 0 alone, with no remote record: six local records stored
            ch_write(0, CH_CHIP_INIT, 32'h0011_1111);
            ch_write(0, CH_CTRL, 32'd1);
            reg_write(TOP_EPOCH_PERIOD, 32'd1024);
            period = 1024;
            reg_write(TOP_CTRL, 32'h0000_0011);
            run_started(req_cycle, ack_cycle);
            for (int e = 1; e <= 6; e++)
                next_epoch();
            if (code_phase(local_word[0][3]) != 40'h11_1111_0000)
                fail($sformatf("code phase of epoch 3 is 0x%010h, expected CHIP_INIT 0x111111", code_phase(local_word[0][3])));

            // Run stopped, a new CHIP_INIT, run started again
            reg_write(TOP_CTRL, 32'h0000_0010);
            ch_write(0, CH_CTRL, 32'd0);
            ch_write(0, CH_CHIP_INIT, 32'h0022_2222);
            ch_write(0, CH_CTRL, 32'd1);
            reg_write(TOP_CTRL, 32'h0000_0011);
            run_started(req_cycle, ack_cycle);

            // A remote record of epoch 3 after the new run's first strobe finds no partner
            next_epoch();
            records_before = sb.records_received;
            remote_phase   = 40'h01_2345_6789;
            send_remote(2'd0, 3, remote_phase);
            wait_remote_idle();
            wait_cycles(400);
            if (sb.records_received != records_before)
                fail("remote record of the new run paired with a local record of the previous run");
            reg_expect(TOP_PAIR_COUNT, model.pair_count, "PAIR_COUNT after a remote record with no partner in its run");
            reg_expect(TOP_REMOTE_TAG + 16'({2'd0, 5'd3, 1'b0}), model.tag_word(1'b1, {2'd0, 5'd3, 1'b0}),
                       "REMOTE_TAG word 0 of the stored remote record");
            reg_expect(TOP_REMOTE_TAG + 16'({2'd0, 5'd3, 1'b1}), model.tag_word(1'b1, {2'd0, 5'd3, 1'b1}),
                       "REMOTE_TAG word 1 of the stored remote record");

            // The new run's own record of epoch 3 pairs with it
            next_epoch();
            next_epoch();
            if (code_phase(local_word[0][3]) != 40'h22_2222_0000)
                fail($sformatf("code phase of epoch 3 is 0x%010h, expected CHIP_INIT 0x222222", code_phase(local_word[0][3])));
            settle_results("remote record of a new run");
            expect_one_result(0, 3, 40'h22_2222_0000, remote_phase, records_before);

            // A remote record stored while run is low belongs to the stopped run.
            // Epochs are longer from here, so that the checks of an epoch
            // end before the next strobe.
            exact_channels(256);
            start_run(4096, 4'hF);
            for (int e = 1; e <= 3; e++) begin
                next_epoch();
                pair_epoch(e, 4'hF);
            end
            wait_remote_idle();
            reg_write(TOP_CTRL, 32'h0000_00F0);
            send_remote(2'd1, 6, 40'h00_0606_0606);
            wait_remote_idle();
            reg_expect(TOP_REMOTE_TAG + 16'({2'd1, 5'd6, 1'b1}), model.tag_word(1'b1, {2'd1, 5'd6, 1'b1}),
                       "REMOTE_TAG of a record stored while run is low");
            reg_write(TOP_CTRL, 32'h0000_00F1);
            run_started(req_cycle, ack_cycle);
            for (int e = 1; e <= 6; e++) begin
                next_epoch();
                pair_epoch(e, (e == 6) ? 4'b1101 : 4'hF);
            end
            wait_remote_idle();
            wait_cycles(600);
            reg_expect(TOP_PAIR_COUNT, model.pair_count, "PAIR_COUNT after the new run's record of a stored epoch");
            reg_expect(TOP_LOCAL_TAG + 16'({2'd1, 5'd6, 1'b1}), model.tag_word(1'b0, {2'd1, 5'd6, 1'b1}),
                       "LOCAL_TAG of the new run's record of a stored epoch");
            pair_epoch(6, 4'b0010);
            wait_remote_idle();
            settle_results("remote record stored while run was low");

            // Records in flight at a restart. Links 0 and 1 pair at the last
            // strobe and hold the Kalman filter for about 260 cycles, so the
            // records of links 2 and 3 still wait in their holders, and a
            // remote record waits in the receiver, when run falls and rises.
            if (vif.cycle > strobe_earliest(7) - 200)
                fail("bench fell behind epoch 7");
            for (int k = 0; k < 3; k++)
                send_remote(2'(k), 7, predicted_phase(k, 7) - 40'(500 * (k + 1)));
            wait_remote_idle();
            wait_until(strobe_latest(7));
            restart_in_flight(7, 4'b0011, 2'd3, 7, 40'h00_3377_3377);

            // Remote records of epoch 7 in the new run are stored, not paired
            send_remote(2'd2, 7, 40'h00_2277_2277);
            send_remote(2'd3, 7, 40'h00_3777_3777);
            wait_remote_idle();
            wait_cycles(400);
            reg_expect(TOP_DROP_COUNT, model.drop_count, "DROP_COUNT after a restart with records waiting");
            reg_expect(TOP_PAIR_COUNT, model.pair_count, "PAIR_COUNT after a restart with records waiting");
            for (int k = 2; k < 4; k++)
                reg_expect(TOP_REMOTE_TAG + 16'({2'(k), 5'd7, 1'b0}), model.tag_word(1'b1, {2'(k), 5'd7, 1'b0}),
                           $sformatf("REMOTE_TAG of link %0d epoch 7 in the new run", k));

            // The new run's records of epoch 7 pair with them
            for (int e = 1; e <= 7; e++) begin
                next_epoch();
                pair_epoch(e, (e == 7) ? 4'b0011 : 4'hF);
            end
            wait_remote_idle();
            settle_results("records in flight at a restart");
            if (sb.last_received[3].epoch != 10'd7 || sb.last_received[2].epoch != 10'd7)
                fail("no result of links 2 and 3 for epoch 7 of the new run");

            // A remote record of epoch 5 waits in the receiver at a restart,
            // behind link 0's pair of epoch 3, which the arbiter holds while
            // the filter takes the pairs of links 2 and 3 of epoch 2. Links 1
            // to 3 wait in their holders. The code loops stand still, so each
            // local code phase is CHIP_INIT. A rate written while enabled
            // takes effect at the next dump and holds over a new enable.
            if (vif.cycle > strobe_earliest(epoch_now + 1) - 100)
                fail("bench fell behind the last epoch of the run");
            reg_write(TOP_CTRL, 32'h0000_00F0);
            for (int k = 0; k < 4; k++) begin
                ch_write(k, CH_CARR_RATE, 32'd0);
                ch_write(k, CH_CODE_RATE_NOM, 32'd0);
            end
            wait_cycles(2 * 256 + 100);
            for (int k = 0; k < 4; k++) begin
                ch_write(k, CH_CTRL, 32'd0);
                ch_write(k, CH_CHIP_INIT, 32'h0010_0000 * (k + 1));
                ch_write(k, CH_CTRL, 32'd1);
            end
            start_run(1024, 4'hF);
            next_epoch();
            for (int k = 0; k < 4; k++)
                send_remote(2'(k), 3, 40'h03_0303_0000 + 40'(k * 32'h1111));
            wait_remote_idle();
            next_epoch();
            for (int k = 2; k < 4; k++)
                send_remote(2'(k), 2, 40'h02_0202_0000 + 40'(k), strobe_earliest(3) - 80);
            wait_until(strobe_earliest(3) + 35);
            restart_in_flight(3, 4'b0001, 2'd0, 5, 40'h0A_5A5A_5A5A, strobe_earliest(3) + 57);
            for (int k = 0; k < 4; k++)
                if (code_phase(local_word[k][3]) != 40'(k + 1) << 36)
                    fail($sformatf("channel %0d code phase of epoch 3 is 0x%010h, expected CHIP_INIT 0x%0h00000",
                                   k, code_phase(local_word[k][3]), k + 1));
            settle_results("remote record waiting in the receiver at a restart");

            // Channel 0's record of the new run's epoch 5 is stored
            records_before = sb.records_received;
            for (int e = 1; e <= 5; e++)
                next_epoch();
            wait_cycles(300);
            result = sb.last_received[0];
            if (sb.records_received != records_before)
                fail($sformatf("result of link %0d epoch %0d with S %h in the new run, paired with a remote record of the earlier run",
                               result.link, result.epoch, result.s));
            reg_expect(TOP_PAIR_COUNT, model.pair_count, "PAIR_COUNT after the new run's epoch 5");
            for (int w = 0; w < 2; w++)
                reg_expect(TOP_LOCAL_TAG + 16'({2'd0, 5'd5, 1'(w)}), model.tag_word(1'b0, {2'd0, 5'd5, 1'(w)}),
                           $sformatf("LOCAL_TAG word %0d of link 0 epoch 5 in the new run", w));

            // It pairs with the new run's own remote record
            remote_phase = 40'h05_0505_0505;
            send_remote(2'd0, 5, remote_phase);
            wait_remote_idle();
            settle_results("remote record of epoch 5 in the new run");
            expect_one_result(0, 5, 40'h10_0000_0000, remote_phase, records_before);
        endtask

        // ========================================================================
        // Test: a reset of one domain while the other samples the crossing
        // ========================================================================
        // The reset is timed from the clocks: the request rises on the first
        // clk_reg edge after it is raised, the sample side sees it two clk_smp
        // edges later and takes it on the third. A top register read is done
        // two clk_smp edges after that, and the clk_reg side takes its data on
        // the third clk_reg edge after the acknowledge rises.
        //
        // The sweeps time their pulses from the rise of reg_req, at a falling
        // clk_reg edge. The request level rises 12.5 ns later and the sample
        // side takes it 15 to 23 ns after that. The acknowledge of a top
        // register read reaches the first synchronizer stage at 62.5 ns, and
        // its data is taken at 112.5 ns. Pulses run from under one to three
        // clk_smp cycles, and from under one to two clk_reg cycles.
        //
        // With the bench's clocks every rising edge, and every falling clk_reg
        // edge where a request rises, lies on an odd picosecond. The grids
        // start 1 ps off the whole nanosecond and the widths are even, so
        // that each pulse edge lies on an even picosecond and never meets a
        // rising clock edge, where the bench's checks would race the reset.
        localparam int  SMP_PULSE_STARTS  = 72;
        localparam real SMP_PULSE_FROM_NS = 50.001;
        localparam real SMP_PULSE_NS [4]  = '{3.0, 7.518, 15.036, 22.554};
        localparam int  REG_PULSE_STARTS  = 41;
        localparam real REG_PULSE_FROM_NS = 10.001;
        localparam real REG_PULSE_NS [4]  = '{5.0, 15.0, 25.0, 50.0};

        // KF_Q0 written, then read across a rst_smp_n pulse. A clocked pulse
        // falls at the falling clk_reg edge before the take of the read data
        // and lasts 40 cycles, and any other falls start_ns after the request
        // rises and lasts width_ns. The read returns the written value or the
        // reset value, which KF_Q0 then holds.
        task read_across_smp_reset(input string what, input logic [31:0] written, input bit clocked,
                                   input real start_ns, input real width_ns, output bit served);
            logic [31:0] rdata;
            reg_write(TOP_KF_Q0, written);
            repeat (4) @(negedge vif.clk_reg);
            fork
                reg_access(1'b0, TOP_KF_Q0, 32'd0, rdata);
                begin
                    wait (vif.reg_req);
                    if (clocked) begin
                        @(posedge vif.clk_reg);
                        repeat (5) @(posedge vif.clk_smp);
                        repeat (2) @(posedge vif.clk_reg);
                        @(negedge vif.clk_reg);
                        smp_reset_begin();
                        wait_cycles(40);
                        smp_reset_end();
                    end else begin
                        #(start_ns);
                        smp_reset_now();
                        #(width_ns);
                        vif.rst_smp_n = 1'b1;
                    end
                end
            join
            served = (rdata == written);
            if (!served && rdata != 32'd16)
                fail($sformatf("%s: read across rst_smp_n returned 0x%08h, written 0x%08h", what, rdata, written));
            reg_expect(TOP_KF_Q0, 32'd16, {what, ": KF_Q0 after rst_smp_n"});
        endtask

        task test_reset_reg_race();
            logic [31:0] data;
            logic [31:0] earlier;
            logic [15:0] address;
            logic [31:0] wdata;
            int          served;
            bit          taken;

            watchdog_cycles = 200000;
            read_taps();

            // rst_reg_n in the clk_smp cycle before the sample side takes a write
            for (int step = 0; step < 8; step++) begin
                bit to_status;
                to_status = (step % 2) == 0;
                address   = to_status ? ch_address(step % 4, CH_STATUS) : TOP_KF_Q1;
                wdata     = to_status ? 32'hC3A5_0001 + 32'(step << 8) : 32'h0000_0200 + step;
                reg_write(TOP_KF_Q1, 32'h0000_0100 + step);
                repeat (4) @(negedge vif.clk_reg);
                vif.reg_req   = 1'b1;
                vif.reg_we    = 1'b1;
                vif.reg_addr  = address;
                vif.reg_wdata = wdata;
                @(posedge vif.clk_reg);
                repeat (2) @(posedge vif.clk_smp);
                @(negedge vif.clk_smp);
                vif.rst_reg_n = 1'b0;
                vif.reg_req   = 1'b0;
                repeat (2) @(negedge vif.clk_reg);
                vif.rst_reg_n = 1'b1;

                // Served as raised or not at all
                reg_read(TOP_KF_Q1, data);
                if (data != 32'h0000_0100 + step && !(!to_status && data == wdata))
                    fail($sformatf("step %0d: KF_Q1 0x%08h after a write of 0x%04h cut by rst_reg_n", step, data, address));
                model.write_register(TOP_KF_Q1, data);
                reg_expect(TOP_CTRL, 32'd0, $sformatf("step %0d: CTRL after a write cut by rst_reg_n", step));
                reg_expect(TOP_STATUS, 32'd0, $sformatf("step %0d: STATUS after a write cut by rst_reg_n", step));
                ch_expect(step % 4, CH_STATUS, 32'd0, $sformatf("step %0d: STATUS after a write cut by rst_reg_n", step));
            end

            // rst_smp_n just before the clk_reg edge that takes the read data
            for (int step = 0; step < 4; step++)
                read_across_smp_reset($sformatf("step %0d", step), 32'h1234_5678 + 32'h1111_0000 * step, 1'b1,
                                      0.0, 0.0, taken);

            // rst_smp_n pulses on a 1 ns grid across the acknowledge of a read
            served = 0;
            for (int step = 0; step < SMP_PULSE_STARTS * 4; step++) begin
                real start_ns;
                start_ns = SMP_PULSE_FROM_NS + real'(step / 4);
                read_across_smp_reset($sformatf("rst_smp_n low from %0.3f ns for %0.3f ns", start_ns, SMP_PULSE_NS[step % 4]),
                                      32'h1111_D7D3 + 32'(step << 20), 1'b0, start_ns, SMP_PULSE_NS[step % 4], taken);
                served += int'(taken);
            end
            if (served == 0 || served == SMP_PULSE_STARTS * 4)
                fail($sformatf("%0d of %0d reads across rst_smp_n returned the written value", served,
                               SMP_PULSE_STARTS * 4));

            // rst_reg_n pulses on a 1 ns grid across the sample side's take of a write
            served = 0;
            for (int step = 0; step < REG_PULSE_STARTS * 4; step++) begin
                real start_ns;
                start_ns = REG_PULSE_FROM_NS + real'(step / 4);
                earlier  = 32'h0000_0400 + 32'(step);
                wdata    = 32'h0005_0000 + 32'(step);
                reg_write(TOP_KF_Q1, earlier);
                repeat (4) @(negedge vif.clk_reg);
                vif.reg_req   = 1'b1;
                vif.reg_we    = 1'b1;
                vif.reg_addr  = TOP_KF_Q1;
                vif.reg_wdata = wdata;
                #(start_ns);
                vif.rst_reg_n = 1'b0;
                vif.reg_req   = 1'b0;
                #(REG_PULSE_NS[step % 4]);
                vif.rst_reg_n = 1'b1;
                reg_read(TOP_KF_Q1, data);
                if (data == wdata)
                    served++;
                else if (data != earlier)
                    fail($sformatf("KF_Q1 0x%08h after a write of 0x%08h over 0x%08h, rst_reg_n low from %0.3f ns for %0.1f ns",
                                   data, wdata, earlier, start_ns, REG_PULSE_NS[step % 4]));
                model.write_register(TOP_KF_Q1, data);
            end
            if (served == 0 || served == REG_PULSE_STARTS * 4)
                fail($sformatf("%0d of %0d writes across rst_reg_n took effect", served, REG_PULSE_STARTS * 4));

            // Traffic after both kinds of race
            track_three_epochs("after the reset races");
        endtask

        // ========================================================================
        // Test: rst_smp_n pulses of 1 to 3 cycles during MBIST
        // ========================================================================
        task test_mbist_short_reset();
            longint      busy_until;
            logic [31:0] data;

            watchdog_cycles = 200000;
            read_taps();
            for (int width = 1; width <= 3; width++) begin
                reg_write(TOP_MBIST_CTRL, 32'd1);
                model.mbist_start();
                reg_expect(TOP_STATUS, 32'd2, "STATUS before the reset pulse");
                wait_cycles(300 * width);
                smp_reset_begin();
                wait_cycles(width - 1);
                smp_reset_end();
                wait_cycles(40);

                reg_expect(TOP_STATUS, 32'd0, $sformatf("STATUS after a %0d-cycle reset in MBIST", width));
                reg_expect(TOP_MBIST_FAIL, 32'd0, $sformatf("MBIST_FAIL after a %0d-cycle reset in MBIST", width));
                for (int k = 0; k < 4; k++) begin
                    ch_read(k, CH_STATUS, data);
                    if (data[1])
                        fail($sformatf("channel %0d mbist_active after a %0d-cycle reset in MBIST", k, width));
                end

                // A whole run passes after it
                mbist_run(busy_until, 1'b0);
                reg_write(TOP_STATUS, 32'hC);
            end
        endtask

        task run(input string test_name);
            watchdog_cycles = 100000;
            initial_reset();
            case (test_name)
                "regs":      test_regs();
                "workload":  test_workload();
                "workload_peak": test_workload_peak();
                "history":   test_history();
                "remote":    test_remote();
                "aging":     test_aging();
                "mbist":     test_mbist();
                "reset_smp": test_reset_smp();
                "reset_reg": test_reset_reg();
                "run_restart": test_run_restart();
                "reset_reg_race": test_reset_reg_race();
                "mbist_short_reset": test_mbist_short_reset();
                default:     fail({"unknown test ", test_name});
            endcase
        endtask
    endclass

endpackage
