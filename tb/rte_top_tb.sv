// ============================================================================
// rte_top_tb.sv : self-checking testbench of rte_top
// ============================================================================

`timescale 1ns/1ps

module rte_top_tb;

    import rte_model_pkg::*;
    import rte_top_bench_pkg::*;

    rte_top_bench_if bus ();
    rte_top_bench    bench;
    string           test_name;
    real             smp_half_ns;

    logic            test_mode;
    logic            scan_en;
    logic [39:0]     scan_in;
    wire  [39:0]     scan_out;

    // ========================================================================
    // Design
    // ========================================================================
    rte_top dut (
        .clk_smp   (bus.clk_smp),
        .clk_reg   (bus.clk_reg),
        .rst_smp_n (bus.rst_smp_n),
        .rst_reg_n (bus.rst_reg_n),
        .smp_ch0_i (bus.smp_i[0]),
        .smp_ch0_q (bus.smp_q[0]),
        .smp_ch1_i (bus.smp_i[1]),
        .smp_ch1_q (bus.smp_q[1]),
        .smp_ch2_i (bus.smp_i[2]),
        .smp_ch2_q (bus.smp_q[2]),
        .smp_ch3_i (bus.smp_i[3]),
        .smp_ch3_q (bus.smp_q[3]),
        .rmt_data  (bus.rmt_data),
        .rmt_valid (bus.rmt_valid),
        .rmt_ready (bus.rmt_ready),
        .res_data  (bus.res_data),
        .res_valid (bus.res_valid),
        .res_last  (bus.res_last),
        .res_ready (bus.res_ready),
        .reg_req   (bus.reg_req),
        .reg_we    (bus.reg_we),
        .reg_addr  (bus.reg_addr),
        .reg_wdata (bus.reg_wdata),
        .reg_ack   (bus.reg_ack),
        .reg_rdata (bus.reg_rdata),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    initial begin
        real period_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.518;
        smp_half_ns = period_ns / 2.0;
        bus.clk_smp = 1'b0;
        forever #(smp_half_ns) bus.clk_smp = ~bus.clk_smp;
    end

    // clk_reg runs at 25 ns with a start phase unrelated to clk_smp
    initial begin
        bus.clk_reg = 1'b0;
        #(3.117);
        forever #(12.5) bus.clk_reg = ~bus.clk_reg;
    end

    always @(posedge bus.clk_smp)
        bus.cycle <= bus.cycle + 1;

    always @(posedge bus.clk_reg)
        bus.reg_edge <= bus.reg_edge + 1;

    initial begin
        do
            @(posedge bus.clk_smp);
        while (bench == null || bench.watchdog_cycles == 0 || bus.cycle < bench.watchdog_cycles);
        bench.fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    // ========================================================================
    // Register port checks
    // ========================================================================
    logic        reg_ack_seen;
    logic        reg_req_seen;
    logic [31:0] reg_rdata_seen;
    int          smp_low_edges;

    always @(posedge bus.clk_reg) begin
        if (bench != null && bench.checks_on) begin
            if (!bus.rst_reg_n && bus.reg_ack)
                bench.fail("reg_ack high during rst_reg_n");
            if (bus.rst_reg_n && bus.reg_ack && !reg_ack_seen && !reg_req_seen)
                bench.fail("reg_ack rose without a request");
            if (bus.rst_reg_n && !bus.reg_ack && reg_ack_seen && reg_req_seen)
                bench.fail("reg_ack fell while the request was held");
            if (bus.reg_ack && reg_ack_seen && bus.reg_rdata !== reg_rdata_seen)
                bench.fail("reg_rdata changed while reg_ack was high");
            if (bus.reg_ack && !reg_ack_seen && smp_low_edges >= 3)
                bench.fail($sformatf("reg_ack rose after %0d clk_reg edges of rst_smp_n", smp_low_edges));
            if ($isunknown(bus.reg_ack) || (bus.reg_ack && $isunknown(bus.reg_rdata)))
                bench.fail("unknown value on reg_ack or reg_rdata");
        end
        reg_ack_seen     <= bus.reg_ack;
        reg_req_seen     <= bus.reg_req;
        reg_rdata_seen   <= bus.reg_rdata;
        // Edges seen with rst_smp_n low, counting the edge where reg_ack last changed
        smp_low_edges <= bus.rst_smp_n ? 0 : smp_low_edges + 1;
    end

    // ========================================================================
    // Sample generators
    // ========================================================================
    function automatic real gauss();
        real u;
        u = 0.0;
        for (int n = 0; n < 3; n++)
            u += real'($urandom & 32'hFFFF) / 65536.0;
        return (u - 1.5) * 2.0;
    endfunction

    function automatic logic [3:0] quantize(input real value);
        int level;
        level = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
        if (level > 7)
            level = 7;
        if (level < -8)
            level = -8;
        return 4'(level);
    endfunction

    always @(negedge bus.clk_smp) begin
        for (int k = 0; k < 4 && bench != null; k++) begin
            case (bench.smp_mode[k])
                SMP_CONST: begin
                    bus.smp_i[k] <= bench.smp_const_i[k];
                    bus.smp_q[k] <= bench.smp_const_q[k];
                end
                SMP_NOISE: begin
                    bus.smp_i[k] <= 4'($urandom);
                    bus.smp_q[k] <= 4'($urandom);
                end
                SMP_SIGNAL: begin
                    real angle;
                    real chip;
                    int  index;
                    index = int'((bench.sig_code[k] >> 32) % 64'(bench.gold_len));
                    chip  = bench.gold_chip[index] ? -bench.sig_amp : bench.sig_amp;
                    angle = 2.0 * 3.14159265358979 * real'(bench.sig_theta[k]) / 4294967296.0;
                    bus.smp_i[k] <= quantize(chip * $cos(angle) + bench.sig_noise * gauss());
                    bus.smp_q[k] <= quantize(chip * $sin(angle) + bench.sig_noise * gauss());
                    bench.sig_theta[k] = bench.sig_theta[k] + bench.sig_carr[k];
                    bench.sig_code[k]  = bench.sig_code[k] + 64'(bench.sig_rate[k]);
                end
                default: begin
                    bus.smp_i[k] <= 4'd0;
                    bus.smp_q[k] <= 4'd0;
                end
            endcase
        end
    end

    // ========================================================================
    // Remote stream driver
    // ========================================================================
    bit remote_taken;
    bit ready_before;

    always @(posedge bus.clk_smp) begin
        remote_taken <= 1'b0;
        ready_before <= bus.rmt_ready;
        if (bench != null) begin
            if (bench.mbist_window && bus.rmt_ready && bench.mbist_ready_cycle == 0)
                bench.mbist_ready_cycle = bus.cycle;
            if (bus.rmt_ready && !ready_before)
                bench.remote_ready_cycle = bus.cycle;
            if (bus.rmt_valid && bus.rmt_ready) begin
                if (!bus.rst_smp_n)
                    bench.fail("remote record taken during rst_smp_n");
                if (bench.mbist_window && bench.mbist_transfer_cycle == 0)
                    bench.mbist_transfer_cycle = bus.cycle;
                remote_taken            <= 1'b1;
                bench.remote_last_cycle  = bus.cycle;
                // The model learns of the MBIST exit only after the status poll,
                // and of a run start only after the test has read the records
                // that met it
                if (bench.model.mbist_busy || bench.remote_held)
                    bench.remote_deferred.push_back(bus.rmt_data);
                else
                    bench.sb.remote_record(bus.rmt_data);
            end
        end
    end

    // Data is random while rmt_valid is low
    always @(negedge bus.clk_smp) begin
        if (bench == null) begin
            bus.rmt_valid <= 1'b0;
        end else begin
            if (remote_taken && bench.remote_queue.size() > 0)
                void'(bench.remote_queue.pop_front());
            if (bus.rmt_valid && !remote_taken) begin
                bus.rmt_valid <= 1'b1;
            end else if (bench.remote_queue.size() > 0 && bus.cycle >= bench.remote_queue[0].not_before
                         && !(bench.remote_gaps && ($urandom % 4) == 0)) begin
                bus.rmt_valid <= 1'b1;
                bus.rmt_data  <= bench.remote_queue[0].word;
            end else begin
                bus.rmt_valid <= 1'b0;
                bus.rmt_data  <= {$urandom, $urandom};
            end
        end
    end

    // ========================================================================
    // Result stream monitor
    // ========================================================================
    result_beats_t beats;
    bit            cut_allowed;
    logic [63:0]   held_data;
    logic          held_last;
    bit            held_pending;
    int            since_release;
    bit            was_in_reset;

    always @(negedge bus.clk_smp) begin
        if (bench == null)
            bus.res_ready <= 1'b0;
        else
            case (bench.ready_mode)
                READY_ALWAYS: bus.res_ready <= 1'b1;
                READY_RANDOM: bus.res_ready <= ($urandom % 3) != 0;
                READY_SPARSE: bus.res_ready <= ($urandom % 8) == 0;
                READY_ONE:    bus.res_ready <= 1'b1;
                default:      bus.res_ready <= 1'b0;
            endcase
    end

    always @(posedge bus.clk_smp) begin
        if (bench == null) begin
            held_pending <= 1'b0;
        end else if (!bus.rst_smp_n) begin
            since_release <= 0;
            was_in_reset  <= 1'b1;
            held_pending  <= 1'b0;
            if (bench.checks_on) begin
                cut_allowed = 1'b1;
                if (bus.res_valid)
                    bench.fail("res_valid high during rst_smp_n");
                if (bus.rmt_ready)
                    bench.fail("rmt_ready high during rst_smp_n");
            end
        end else begin
            if (was_in_reset)
                since_release <= since_release + 1;
            if (since_release >= 3)
                was_in_reset <= 1'b0;
            if (bench.checks_on && was_in_reset && since_release < 3) begin
                if (bus.res_valid)
                    bench.fail("res_valid high in the first cycles after rst_smp_n");
                if (bus.rmt_ready)
                    bench.fail("rmt_ready high in the first cycles after rst_smp_n");
            end

            if (bench.checks_on && ($isunknown(bus.res_valid) || $isunknown(bus.rmt_ready)
                              || (bus.res_valid && ($isunknown(bus.res_data) || $isunknown(bus.res_last)))))
                bench.fail("unknown value on the stream outputs");

            // Valid and ready rule
            if (bench.checks_on && held_pending) begin
                if (!bus.res_valid)
                    bench.fail("res_valid dropped before the beat was taken");
                else if (bus.res_data !== held_data || bus.res_last !== held_last)
                    bench.fail("res_data or res_last changed before the beat was taken");
            end
            held_pending <= bench.checks_on && bus.res_valid && !bus.res_ready;
            held_data    <= bus.res_data;
            held_last    <= bus.res_last;

            if (bench.checks_on && bus.res_valid && bus.res_ready) begin
                take_beat(bus.res_data, bus.res_last);
                if (bench.ready_mode == READY_ONE)
                    bench.ready_mode = READY_HOLD;
            end
        end
    end

    function automatic void take_beat(input logic [63:0] data, input logic last);
        if (data[63]) begin
            if (bench.beat != 0) begin
                if (cut_allowed)
                    bench.records_cut++;
                else
                    bench.fail($sformatf("start bit on beat %0d", bench.beat));
            end
            bench.beat  = 0;
            cut_allowed = 1'b0;
        end else if (bench.beat == 0) begin
            bench.fail("first beat of a record without its start bit");
            return;
        end
        if (last !== (bench.beat == 3))
            bench.fail($sformatf("res_last is %0b on beat %0d", last, bench.beat));
        beats[bench.beat] = data;
        if (bench.beat == 3) begin
            bench.beat = 0;
            bench.sb.record(beats);
        end else begin
            bench.beat++;
        end
    endfunction

    // ========================================================================
    // Main
    // ========================================================================
    initial begin
        bus.cycle     = 0;
        bus.reg_edge  = 0;
        bus.rst_smp_n = 1'b1;
        bus.rst_reg_n = 1'b1;
        bus.rmt_valid = 1'b0;
        bus.rmt_data  = '0;
        bus.res_ready = 1'b0;
        bus.reg_req   = 1'b0;
        bus.reg_we    = 1'b0;
        bus.reg_addr  = '0;
        bus.reg_wdata = '0;
        for (int k = 0; k < 4; k++) begin
            bus.smp_i[k] = 4'd0;
            bus.smp_q[k] = 4'd0;
        end
        test_mode      = 1'b0;
        scan_en        = 1'b0;
        scan_in        = '0;
        remote_taken   = 1'b0;
        ready_before   = 1'b0;
        cut_allowed    = 1'b0;
        held_pending   = 1'b0;
        held_data      = '0;
        held_last      = 1'b0;
        since_release  = 0;
        was_in_reset   = 1'b0;
        reg_ack_seen   = 1'b0;
        reg_req_seen   = 1'b0;
        reg_rdata_seen = '0;
        smp_low_edges  = 0;

        // Both resets fall before the first clock edge, so that every
        // asynchronous clear acts whatever state the simulation starts in
        #1;
        bus.rst_smp_n = 1'b0;
        bus.rst_reg_n = 1'b0;
        bench          = new(bus);

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        bench.run(test_name);

        bench.wait_cycles(20);
        $display("%s: %0d register accesses, %0d results checked, %0d cycles", test_name, bench.accesses,
                 bench.sb.results_checked, bus.cycle);
        if (bench.errors == 0 && bench.sb.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule

