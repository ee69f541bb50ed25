// ============================================================================
// rte_channel_tb.sv : self-checking testbench of the channel partition
// ============================================================================

module rte_channel_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import rte_model_pkg::*;

    // ========================================================================
    // Register map and limits
    // ========================================================================

    localparam logic [11:0] REG_CTRL          = 12'h000;
    localparam logic [11:0] REG_STATUS        = 12'h001;
    localparam logic [11:0] REG_COH_LEN       = 12'h002;
    localparam logic [11:0] REG_CODE_LEN      = 12'h003;
    localparam logic [11:0] REG_CODE_G2_INIT  = 12'h004;
    localparam logic [11:0] REG_CARR_RATE     = 12'h005;
    localparam logic [11:0] REG_CODE_RATE_NOM = 12'h006;
    localparam logic [11:0] REG_CODE_AID      = 12'h007;
    localparam logic [11:0] REG_GAINS         = 12'h008;
    localparam logic [11:0] REG_EPL           = 12'h009;
    localparam logic [11:0] REG_CHIP_INIT     = 12'h00A;
    localparam logic [11:0] REG_CODE_RATE     = 12'h00B;
    localparam logic [11:0] REG_DISC          = 12'h00C;
    localparam logic [11:0] REG_MEAS_LO       = 12'h00D;
    localparam logic [11:0] REG_MEAS_HI       = 12'h00E;
    localparam logic [11:0] REG_DUMP_COUNT    = 12'h00F;
    localparam logic [11:0] REG_SAMPLE_COUNT  = 12'h010;
    localparam logic [11:0] REG_TAPS          = 12'h011;
    localparam logic [11:0] REG_HISTORY       = 12'h400;

    localparam int ACK_LIMIT    = 40;
    localparam int RECORD_LIMIT = 8;

    // The specification gives no exact latency from an mb_* command to
    // mb_fail, so a flag may take this many cycles to settle.
    localparam int FAIL_SETTLE  = 8;

    // Rates are in place 40 cycles after the first early, prompt or late tap
    // closes, and that tap closes at most 16 cycles after the dump is seen.
    localparam int UPDATE_WAIT  = 60;

    localparam int ERROR_LIMIT  = 20;

    localparam logic [31:0] TRACK_CODE_RATE = 32'h5A3C_B5E1;

    // ========================================================================
    // Clock, reset and ports
    // ========================================================================

    real period_ns = 7.518;

    logic        clk        = 1'b0;
    logic        rst_n      = 1'b1;
    logic        test_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic [7:0]  scan_in    = '0;
    logic [7:0]  scan_out;

    logic [3:0]  smp_i      = '0;
    logic [3:0]  smp_q      = '0;

    logic        rb_req     = 1'b0;
    logic        rb_we      = 1'b0;
    logic [11:0] rb_addr    = '0;
    logic [31:0] rb_wdata   = '0;
    logic        rb_ack;
    logic [31:0] rb_rdata;

    logic        ep_strobe  = 1'b0;
    logic [9:0]  ep_number  = '0;
    logic        ms_valid;
    logic [63:0] ms_data;

    logic        mb_active  = 1'b0;
    logic        mb_bist_en = 1'b0;
    logic        mb_men     = 1'b0;
    logic        mb_wen     = 1'b0;
    logic        mb_ren     = 1'b0;
    logic [7:0]  mb_addr    = '0;
    logic        mb_din     = 1'b0;
    logic        mb_check   = 1'b0;
    logic        mb_expect  = 1'b0;
    logic        mb_clear   = 1'b0;
    logic [1:0]  mb_fail;

    rte_channel dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .smp_i      (smp_i),
        .smp_q      (smp_q),
        .rb_req     (rb_req),
        .rb_we      (rb_we),
        .rb_addr    (rb_addr),
        .rb_wdata   (rb_wdata),
        .rb_ack     (rb_ack),
        .rb_rdata   (rb_rdata),
        .ep_strobe  (ep_strobe),
        .ep_number  (ep_number),
        .ms_valid   (ms_valid),
        .ms_data    (ms_data),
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
        .mb_fail    (mb_fail)
    );

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.518;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Rising edges so far; a value driven at a falling edge is sampled at edge cycle + 1
    longint unsigned cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Reporting
    // ========================================================================

    int          errors = 0;
    longint      checks = 0;
    string       test_name = "regs";

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL cycle %0d [%s]: %s", cycle, test_name, message);
    endfunction

    function automatic void check_equal(input string what,
                                        input logic [63:0] actual,
                                        input logic [63:0] expected);
        checks++;
        if (actual !== expected)
            fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
    endfunction

    function automatic void check_true(input string what, input bit condition);
        checks++;
        if (!condition)
            fail(what);
    endfunction

    task automatic finish_run();
        $display("FIGURE cycles %0d", cycle);
        $display("checks %0d, errors %0d", checks, errors);
        if (errors == 0 && checks > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    always @(negedge clk)
        if (errors >= ERROR_LIMIT) begin
            $display("stopping after %0d errors", errors);
            finish_run();
        end

    longint unsigned watchdog_cycles = 60000;
    always @(negedge clk)
        if (cycle > watchdog_cycles) begin
            fail("watchdog expired");
            finish_run();
        end

    // ========================================================================
    // Random numbers
    // ========================================================================

    logic [31:0] random_state = 32'h2545_F491;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic real uniform();
        return real'(random32()) / 4294967296.0;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function automatic real gaussian();
        real sum;
        sum = uniform() + uniform() + uniform() + uniform() - 2.0;
        return sum * 1.7320508;
    endfunction

    // Write data of reads comes from a generator of its own, so that the
    // stimulus of every test stays as it was
    logic [31:0] noise_state = 32'h6C07_8965;

    function automatic logic [31:0] bus_noise();
        noise_state = noise_state ^ (noise_state << 13);
        noise_state = noise_state ^ (noise_state >> 17);
        noise_state = noise_state ^ (noise_state << 5);
        return noise_state;
    endfunction

    // ========================================================================
    // Time helpers
    // ========================================================================

    task automatic tick(input int count = 1);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_until(input longint unsigned target);
        while (cycle < target)
            @(negedge clk);
    endtask

    // ========================================================================
    // Reset tracking
    // ========================================================================

    // Outputs are judged from the second falling edge after reset was first
    // asserted, and must read 0 while the reset or its synchronizer holds.
    int  reset_edges   = 0;
    bit  judged        = 1'b0;
    int  release_edges = 99;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            release_edges <= 0;
        else if (release_edges < 99)
            release_edges <= release_edges + 1;
    end

    function automatic bit in_reset();
        return !rst_n || release_edges < 2;
    endfunction

    // Release at a falling edge and return after the second rising edge, so
    // that the next falling edge starts the first cycle out of reset.
    task automatic release_reset();
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
    endtask

    // Reset pulse between two rising edges, never seen by an edge
    task automatic reset_pulse();
        @(posedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b0;
        #(period_ns * 0.1);
        rst_n = 1'b1;
        @(negedge clk);
        check_true("reset pulse cleared the outputs at once",
                   rb_ack === 1'b0 && ms_valid === 1'b0 && mb_fail === 2'b00);
        @(posedge clk);
        @(posedge clk);
    endtask

    // ========================================================================
    // Register bus
    // ========================================================================

    bit              rb_busy    = 1'b0;
    bit              rb_done    = 1'b0;
    bit              rb_aborted = 1'b0;
    longint unsigned rb_issued  = 0;
    logic [31:0]     rb_result  = '0;
    int              rb_worst   = 0;

    task automatic rb_access(input  bit          write,
                             input  logic [11:0] address,
                             input  logic [31:0] data,
                             output logic [31:0] result);
        @(negedge clk);
        rb_req     <= 1'b1;
        rb_we      <= write;
        rb_addr    <= address;
        rb_wdata   <= data;
        rb_busy    = 1'b1;
        rb_done    = 1'b0;
        rb_aborted = 1'b0;
        rb_issued  = cycle;

        @(negedge clk);
        rb_req <= 1'b0;
        while (!rb_done)
            @(negedge clk);
        result = rb_result;

        // Idle bus fields carry noise, the channel must take them with rb_req only
        rb_we    <= random32() & 1;
        rb_addr  <= random32();
        rb_wdata <= random32();
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        rb_access(1'b1, address, data, unused);
    endtask

    // A read carries noise on rb_wdata, which the channel must not take
    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        rb_access(1'b0, address, bus_noise(), data);
    endtask

    task automatic reg_read_with(input logic [11:0] address, input logic [31:0] noise,
                                 output logic [31:0] data);
        rb_access(1'b0, address, noise, data);
    endtask

    // Reset pulse between edges right after the channel took a request, and
    // a second one-cycle request that meets the second synchronizer edge,
    // the last one that holds the channel in reset. Returns the
    // acknowledges seen in the following cycles.
    task automatic reset_pulse_request(input logic [11:0] address, output int answers);
        fork
            begin
                logic [31:0] unused;
                reg_read(address, unused);
            end
            begin
                @(negedge clk);
                @(posedge clk);
                #(period_ns * 0.2);
                rst_n = 1'b0;
                #(period_ns * 0.1);
                rst_n = 1'b1;
            end
        join
        check_true("request cut by the reset pulse was not answered", rb_aborted);
        @(negedge clk);
        rb_req  <= 1'b1;
        rb_we   <= 1'b0;
        rb_addr <= address;
        @(negedge clk);
        rb_req  <= 1'b0;
        answers = 0;
        repeat (ACK_LIMIT) begin
            @(negedge clk);
            if (rb_ack === 1'b1)
                answers++;
        end
    endtask

    task automatic reg_check(input logic [11:0] address,
                             input logic [31:0] expected,
                             input string       name);
        logic [31:0] value;
        reg_read(address, value);
        check_equal(name, value, expected);
    endtask

    function automatic logic [11:0] history_address(input int slot, input int tap, input bit half);
        return REG_HISTORY | {2'b00, slot[3:0], tap[4:0], half};
    endfunction

    task automatic read_word(input int slot, input int tap,
                             output logic signed [31:0] word_i,
                             output logic signed [31:0] word_q);
        reg_read(history_address(slot, tap, 1'b0), word_i);
        reg_read(history_address(slot, tap, 1'b1), word_q);
    endtask

    // ========================================================================
    // Samples and epoch strobes
    // ========================================================================

    typedef enum int {
        SOURCE_CONST,
        SOURCE_PATTERN,
        SOURCE_SIGNAL
    } source_t;

    typedef struct {
        longint unsigned at;
        int              i;
        int              q;
    } change_t;

    source_t     source_mode = SOURCE_CONST;
    int          const_i     = 0;
    int          const_q     = 0;
    change_t     changes[$];

    // Periodic pattern: i = pattern_a * pattern[t], q = pattern_b * pattern[t]
    int          pattern_period = 64;
    int          pattern [64];
    int          pattern_a     = 0;
    int          pattern_b     = 0;
    int          pattern_shift = 0;

    // Transmitted signal: carrier, Gold code and noise
    int          code_table [1023];
    int          code_length   = 1023;
    real         tx_amplitude  = 0.0;
    real         tx_noise      = 0.0;
    logic [31:0] tx_phc        = '0;
    logic [31:0] tx_carr_rate  = '0;
    logic [63:0] tx_code       = '0;
    logic [31:0] tx_code_rate  = '0;
    logic [63:0] tx_code_shift = '0;
    bit          tx_shift_req  = 1'b0;

    // Strobe requests, driven by the sample process so that they line up with samples
    bit          strobe_req    = 1'b0;
    logic [9:0]  strobe_epoch  = '0;
    bit          channel_enabled = 1'b0;

    typedef struct {
        longint unsigned at;
        logic [9:0]      epoch;
        logic [63:0]     tx_code;
    } strobe_t;

    typedef struct {
        longint unsigned strobe_at;
        longint unsigned seen_at;
        logic [63:0]     data;
        logic [63:0]     tx_code;
    } record_t;

    strobe_t     strobes_pending[$];
    record_t     records[$];

    function automatic int clamp4(input int value);
        if (value > 7)
            return 7;
        if (value < -8)
            return -8;
        return value;
    endfunction

    function automatic void schedule(input longint unsigned at, input int i, input int q);
        change_t change;
        int      place;
        change.at = at;
        change.i  = i;
        change.q  = q;
        place = changes.size();
        while (place > 0 && changes[place - 1].at > at)
            place--;
        changes.insert(place, change);
    endfunction

    always @(negedge clk) begin : sample_source
        longint unsigned sample_time;
        int              value_i;
        int              value_q;
        int              chip;
        real             angle;
        sample_time = cycle + 1;

        while (changes.size() > 0 && changes[0].at <= sample_time) begin
            const_i = changes[0].i;
            const_q = changes[0].q;
            void'(changes.pop_front());
        end

        if (tx_shift_req) begin
            tx_code      = tx_code + tx_code_shift;
            tx_shift_req = 1'b0;
        end

        case (source_mode)
            SOURCE_PATTERN: begin
                value_i = pattern_a * pattern[(sample_time + pattern_shift) % 64];
                value_q = pattern_b * pattern[(sample_time + pattern_shift) % 64];
            end
            SOURCE_SIGNAL: begin
                chip    = int'(tx_code[63:32] % code_length);
                angle   = 2.0 * PI * real'(tx_phc) / 4294967296.0;
                value_i = clamp4(int'(tx_amplitude * code_table[chip] * $cos(angle) + tx_noise * gaussian()));
                value_q = clamp4(int'(tx_amplitude * code_table[chip] * $sin(angle) + tx_noise * gaussian()));
            end
            default: begin
                value_i = const_i;
                value_q = const_q;
            end
        endcase
        smp_i <= 4'(value_i);
        smp_q <= 4'(value_q);

        if (strobe_req) begin
            ep_strobe    <= 1'b1;
            ep_number    <= strobe_epoch;
            strobe_req   = 1'b0;
            if (channel_enabled && !in_reset())
                strobes_pending.push_back('{at: cycle, epoch: strobe_epoch, tx_code: tx_code});
        end else begin
            ep_strobe <= 1'b0;
            ep_number <= 10'(random32());
        end

        tx_phc  = tx_phc + tx_carr_rate;
        tx_code = tx_code + {32'd0, tx_code_rate};
    end

    task automatic strobe(input logic [9:0] epoch);
        strobe_epoch = epoch;
        strobe_req   = 1'b1;
        while (strobe_req)
            @(negedge clk);
    endtask

    // ========================================================================
    // MBIST port
    // ========================================================================

    logic [1:0]      fail_expected = 2'b00;
    logic [1:0]      fail_previous = 2'b00;
    longint unsigned fail_settle   = 0;

    function automatic void expect_fail(input logic [1:0] value);
        fail_previous = fail_expected;
        fail_expected = value;
        fail_settle   = cycle + FAIL_SETTLE;
    endfunction

    task automatic mb_command(input bit write, input logic [7:0] address, input bit data,
                              input bit check, input bit expect_value);
        mb_men    <= 1'b1;
        mb_wen    <= write;
        mb_ren    <= !write;
        mb_addr   <= address;
        mb_din    <= data;
        mb_check  <= check;
        mb_expect <= expect_value;
        @(negedge clk);
    endtask

    task automatic mb_idle(input int count);
        mb_men   <= 1'b0;
        mb_wen   <= 1'b0;
        mb_ren   <= 1'b0;
        mb_check <= 1'b0;
        repeat (count) begin
            mb_addr   <= random32();
            mb_din    <= random32() & 1;
            mb_expect <= random32() & 1;
            @(negedge clk);
        end
    endtask

    task automatic mb_enter();
        mb_active <= 1'b1;
        mb_idle(5);
        mb_bist_en <= 1'b1;
        mb_idle(5);
    endtask

    task automatic mb_leave();
        mb_idle(5);
        mb_bist_en <= 1'b0;
        mb_idle(5);
        mb_active <= 1'b0;
        @(negedge clk);
    endtask

    task automatic mb_clear_flags();
        mb_clear <= 1'b1;
        @(negedge clk);
        mb_clear <= 1'b0;
        expect_fail(2'b00);
    endtask

    // ========================================================================
    // Output monitor
    // ========================================================================

    // A reset cancels the request in flight, pending records and fail flags
    always @(negedge rst_n) begin
        if (rb_busy) begin
            rb_busy    = 1'b0;
            rb_done    = 1'b1;
            rb_aborted = 1'b1;
            rb_result  = 'x;
        end
        strobes_pending.delete();
        fail_expected = 2'b00;
        fail_previous = 2'b00;
        fail_settle   = 0;
    end

    always @(negedge clk) begin : monitor
        if (!rst_n) begin
            reset_edges++;
            if (reset_edges >= 2)
                judged = 1'b1;
        end

        if (judged && in_reset()) begin
            if (rb_ack !== 1'b0 || ms_valid !== 1'b0 || mb_fail !== 2'b00)
                fail($sformatf("outputs not cleared in reset: rb_ack %b ms_valid %b mb_fail %b",
                               rb_ack, ms_valid, mb_fail));
        end else if (judged) begin
            // Register bus
            if (rb_ack === 1'b1) begin
                if (!rb_busy) begin
                    fail("rb_ack without an outstanding request");
                end else begin
                    rb_busy   = 1'b0;
                    rb_done   = 1'b1;
                    rb_result = rb_rdata;
                    if (int'(cycle - rb_issued) > rb_worst)
                        rb_worst = int'(cycle - rb_issued);
                end
            end else if (rb_ack !== 1'b0) begin
                fail("rb_ack unknown");
            end
            if (rb_busy && cycle - rb_issued > ACK_LIMIT) begin
                fail($sformatf("no rb_ack within %0d cycles (address 0x%0h)", ACK_LIMIT, rb_addr));
                rb_busy    = 1'b0;
                rb_done    = 1'b1;
                rb_aborted = 1'b1;
                rb_result  = 'x;
            end

            // Measurement records
            if (ms_valid === 1'b1) begin
                if (strobes_pending.size() == 0) begin
                    fail("ms_valid without an epoch strobe to answer");
                end else begin
                    strobe_t pending;
                    pending = strobes_pending.pop_front();
                    check_equal("record link field", ms_data[63:62], 2'b00);
                    check_equal("record epoch field", ms_data[61:52], pending.epoch);
                    records.push_back('{strobe_at: pending.at, seen_at: cycle,
                                        data: ms_data, tx_code: pending.tx_code});
                end
            end else if (ms_valid !== 1'b0) begin
                fail("ms_valid unknown");
            end
            if (strobes_pending.size() > 0 && cycle - strobes_pending[0].at > RECORD_LIMIT) begin
                fail($sformatf("no record within %0d cycles of the strobe of epoch %0d",
                               RECORD_LIMIT, strobes_pending[0].epoch));
                void'(strobes_pending.pop_front());
            end

            // MBIST fail flags
            if (cycle >= fail_settle) begin
                if (mb_fail !== fail_expected)
                    fail($sformatf("mb_fail %b, expected %b", mb_fail, fail_expected));
            end else if (mb_fail !== fail_expected && mb_fail !== fail_previous) begin
                fail($sformatf("mb_fail %b while settling from %b to %b", mb_fail, fail_previous, fail_expected));
            end
        end
    end

    // ========================================================================
    // Channel state kept by the bench
    // ========================================================================

    int          taps      = 24;
    int          prompt    = 12;
    int          spacing   = 1;
    int          coh_len   = 1000;

    logic [31:0] ctrl_value = '0;
    logic [31:0] gains_value = '0;
    logic [31:0] nominal_value = '0;
    logic [31:0] aid_value = '0;

    rte_loop_filter loop_model = new();

    // Newest dump seen, and the last sample time of tap 0 in its window when known
    bit              history_known = 1'b0;
    logic [3:0]      newest_slot   = '0;
    bit              window_known  = 1'b0;
    longint          window_end    = 0;

    longint unsigned enable_issued = 0;
    longint unsigned enable_acked  = 0;

    task automatic set_ctrl(input logic [31:0] value);
        bit rising;
        rising = value[0] && !ctrl_value[0];
        if (!value[0])
            channel_enabled = 1'b0;
        enable_issued = cycle + 1;
        reg_write(REG_CTRL, value);
        enable_acked = cycle;
        ctrl_value = value;
        if (value[0])
            channel_enabled = 1'b1;
        if (rising) begin
            history_known = 1'b0;
            window_known  = 1'b0;
        end
    endtask

    task automatic set_epl(input int new_prompt, input int new_spacing);
        reg_write(REG_EPL, {22'd0, 2'(new_spacing), 3'd0, 5'(new_prompt)});
        prompt  = new_prompt;
        spacing = new_spacing;
    endtask

    task automatic set_coh(input int value);
        reg_write(REG_COH_LEN, value);
        coh_len = value;
    endtask

    task automatic set_carr_rate(input logic [31:0] value);
        reg_write(REG_CARR_RATE, value);
        loop_model.write_carr_rate(value);
    endtask

    task automatic set_gains(input int k1, input int k2, input int kc);
        gains_value = {12'd0, 4'(kc), 4'd0, 4'(k2), 4'd0, 4'(k1)};
        reg_write(REG_GAINS, gains_value);
    endtask

    task automatic set_nominal(input logic [31:0] value);
        nominal_value = value;
        reg_write(REG_CODE_RATE_NOM, value);
    endtask

    task automatic set_aid(input logic [31:0] value);
        aid_value = value;
        reg_write(REG_CODE_AID, value);
    endtask

    function automatic loop_settings_t current_settings();
        return loop_settings(ctrl_value, gains_value, nominal_value, aid_value);
    endfunction

    // ========================================================================
    // Dumps
    // ========================================================================

    // Takes the current newest slot as seen, so that wait_dump waits for the next one
    task automatic sync_dumps();
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        if (status[8]) begin
            if (history_known && window_known)
                window_end += longint'(coh_len) * longint'(4'(status[7:4] - newest_slot));
            newest_slot   = status[7:4];
            history_known = 1'b1;
        end
    endtask

    // Polls STATUS until a new dump is reported; consecutive demands the next slot
    task automatic wait_dump(input bit consecutive, output logic [3:0] slot);
        logic [31:0]     status;
        longint unsigned start;
        start = cycle;
        forever begin
            reg_read(REG_STATUS, status);
            if (status[8] && (!history_known || status[7:4] != newest_slot))
                break;
            if (cycle - start > 3 * coh_len + 200) begin
                fail($sformatf("no dump reported within %0d cycles", 3 * coh_len + 200));
                break;
            end
        end
        if (consecutive && history_known)
            check_equal("newest slot advances by one a dump", status[7:4], 4'(newest_slot + 1));
        if (history_known && window_known)
            window_end += longint'(coh_len) * longint'(4'(status[7:4] - newest_slot));
        newest_slot   = status[7:4];
        history_known = 1'b1;
        slot          = newest_slot;
    endtask

    task automatic read_slot(input int slot,
                             output logic signed [31:0] sums_i [32],
                             output logic signed [31:0] sums_q [32]);
        for (int tap = 0; tap < taps; tap++)
            read_word(slot, tap, sums_i[tap], sums_q[tap]);
    endtask

    // Sum of one tap over its window when its wiped input steps from
    // level_before to level_after at sample time step_at
    function automatic logic signed [31:0] step_sum(input longint tap_end, input longint step_at,
                                                    input int level_before, input int level_after,
                                                    input int replica);
        longint first;
        longint count_before;
        first        = tap_end - coh_len + 1;
        count_before = step_at - first;
        if (count_before < 0)
            count_before = 0;
        if (count_before > coh_len)
            count_before = coh_len;
        return 32'(replica * (level_before * count_before + level_after * (coh_len - count_before)));
    endfunction

    function automatic int wiped_i(input int i, input int q);
        wiped_t w;
        w = carrier_wipe(4'(i), 4'(q), 32'd0);
        return int'(w.wi);
    endfunction

    function automatic int wiped_q(input int i, input int q);
        wiped_t w;
        w = carrier_wipe(4'(i), 4'(q), 32'd0);
        return int'(w.wq);
    endfunction

    // Finds the window of tap 0 from a step of the I input, with zero
    // carrier and code rates and a constant replica of sign replica.
    // Every tap of the dump that holds the step is checked against the
    // staggered windows. Leaves the input at (-level_i, level_q).
    task automatic measure_window(input int level_i, input int level_q, input int replica);
        longint                   step_at;
        logic [31:0]              status;
        logic signed [31:0]       sums_i [32];
        logic signed [31:0]       sums_q [32];
        logic signed [31:0]       tap0 [4];
        int                       slots [4];
        int                       full;
        int                       found;
        longint                   end_found;
        int                       slot_found;
        int                       wi;
        int                       wq;

        wi = wiped_i(level_i, level_q);
        wq = wiped_q(level_i, level_q);
        full = replica * wi * coh_len;
        step_at = cycle + 2 * coh_len + 7;
        schedule(step_at, -level_i, level_q);
        wait_until(step_at + coh_len + 80);

        reg_read(REG_STATUS, status);
        for (int back = 0; back < 4; back++) begin
            slots[back] = 4'(status[7:4] - back);
            reg_read(history_address(slots[back], 0, 1'b0), tap0[back]);
        end

        found = 0;
        for (int back = 0; back < 4 && found == 0; back++) begin
            if (tap0[back] != full && tap0[back] != -full) begin
                longint count_before;
                count_before = (longint'(tap0[back]) / (replica * wi) + coh_len) / 2;
                end_found  = step_at - count_before + coh_len - 1;
                slot_found = slots[back];
                found      = 1;
            end
        end
        for (int back = 0; back < 3 && found == 0; back++) begin
            if (tap0[back] == -full && tap0[back + 1] == full) begin
                end_found  = step_at - 1;
                slot_found = slots[back + 1];
                found      = 1;
            end
        end
        check_true("a dump holds the input step", found == 1);
        if (found == 0)
            return;

        read_slot(slot_found, sums_i, sums_q);
        for (int tap = 0; tap < taps; tap++) begin
            check_equal($sformatf("staggered window, tap %0d I", tap), sums_i[tap],
                        step_sum(end_found + tap / 2, step_at, replica * wi, -replica * wi, 1));
            check_equal($sformatf("staggered window, tap %0d Q", tap), sums_q[tap],
                        32'(replica * wq * coh_len));
        end

        window_end    = end_found;
        window_known  = 1'b1;
        newest_slot   = 4'(slot_found);
        history_known = 1'b1;
        sync_dumps();
    endtask

    function automatic int slot_of(input longint tap0_end);
        return 4'(longint'(newest_slot) + (tap0_end - window_end) / coh_len);
    endfunction

    // Last sample time of tap 0 of the first dump whose windows all start after start_after
    function automatic longint next_window(input longint start_after);
        longint candidate;
        candidate = window_end;
        while (candidate - coh_len + 1 <= start_after)
            candidate += coh_len;
        return candidate;
    endfunction

    // ========================================================================
    // Discriminator and loop check of one dump
    // ========================================================================

    typedef struct {
        epl_t        sums;
        logic [31:0] disc;
        logic [3:0]  slot;
        longint      tap0_end;
    } dump_check_t;

    task automatic check_update(input bit consecutive, output dump_check_t result);
        logic [3:0]  slot;
        logic [31:0] disc;
        logic [31:0] carr_rate;
        logic [31:0] code_rate;
        logic [31:0] status;
        epl_t        sums;
        disc_t       expected;

        wait_dump(consecutive, slot);
        tick(UPDATE_WAIT);
        reg_read(REG_DISC, disc);
        reg_read(REG_CARR_RATE, carr_rate);
        reg_read(REG_CODE_RATE, code_rate);
        reg_read(REG_STATUS, status);
        check_true($sformatf("bench reads of slot %0d finished before the next dump", slot),
                   status[7:4] == slot);

        read_word(slot, prompt - spacing, sums.ei, sums.eq);
        read_word(slot, prompt, sums.pi, sums.pq);
        read_word(slot, prompt + spacing, sums.li, sums.lq);

        expected = discriminate(sums);
        loop_model.update(expected.e_c, expected.e_p, current_settings());
        check_equal($sformatf("DISC after slot %0d (E %0d,%0d P %0d,%0d L %0d,%0d)", slot,
                              sums.ei, sums.eq, sums.pi, sums.pq, sums.li, sums.lq),
                    disc, {expected.e_c, expected.e_p});
        check_equal($sformatf("CARR_RATE after slot %0d", slot), carr_rate, loop_model.carr_rate);
        check_equal($sformatf("CODE_RATE after slot %0d", slot), code_rate, loop_model.code_rate);

        // Follow the channel after a mismatch so that one fault is reported once
        if (carr_rate !== loop_model.carr_rate || code_rate !== loop_model.code_rate) begin
            loop_model.integ     = loop_model.integ + (carr_rate - loop_model.carr_rate);
            loop_model.carr_rate = carr_rate;
            loop_model.code_rate = code_rate;
        end

        result.sums     = sums;
        result.disc     = disc;
        result.slot     = slot;
        result.tap0_end = window_end;
    endtask

    // ========================================================================
    // Common set-up
    // ========================================================================

    task automatic read_taps();
        logic [31:0] value;
        reg_read(REG_TAPS, value);
        check_true($sformatf("TAPS %0d within 16 to 32", value), value >= 16 && value <= 32);
        taps    = int'(value);
        prompt  = taps / 2;
        spacing = 1;
    endtask

    task automatic fill_code_table(input int length, input logic [9:0] g2_init);
        rte_gold_code gold;
        gold = new(10'(length), g2_init);
        code_length = length;
        for (int chip = 0; chip < length; chip++) begin
            code_table[chip] = gold.replica();
            gold.next_chip();
        end
    endtask

    // ========================================================================
    // Test: registers, reset values and refused writes
    // ========================================================================

    task automatic check_reset_values();
        logic [31:0] value;
        reg_check(REG_CTRL, 32'd0, "CTRL reset value");
        reg_check(REG_STATUS, 32'd0, "STATUS reset value");
        reg_check(REG_COH_LEN, 32'd1000, "COH_LEN reset value");
        reg_check(REG_CODE_LEN, 32'd1023, "CODE_LEN reset value");
        reg_check(REG_CODE_G2_INIT, 32'h3FF, "CODE_G2_INIT reset value");
        reg_check(REG_CARR_RATE, 32'd0, "CARR_RATE reset value");
        reg_check(REG_CODE_RATE_NOM, 32'd0, "CODE_RATE_NOM reset value");
        reg_check(REG_CODE_AID, 32'd0, "CODE_AID reset value");
        reg_check(REG_GAINS, 32'd0, "GAINS reset value");
        reg_check(REG_EPL, {22'd0, 2'd1, 3'd0, 5'(taps / 2)}, "EPL reset value");
        reg_check(REG_CHIP_INIT, 32'd0, "CHIP_INIT reset value");
        reg_check(REG_CODE_RATE, 32'd0, "CODE_RATE reset value");
        reg_check(REG_DISC, 32'd0, "DISC reset value");
        reg_check(REG_MEAS_LO, 32'd0, "MEAS_LO reset value");
        reg_check(REG_MEAS_HI, 32'd0, "MEAS_HI reset value");
        reg_check(REG_DUMP_COUNT, 32'd0, "DUMP_COUNT reset value");
        reg_check(REG_SAMPLE_COUNT, 32'd0, "SAMPLE_COUNT reset value");
        reg_check(REG_TAPS, taps, "TAPS");
    endtask

    task automatic check_refused(input string what, input bit refused);
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        check_equal({what, ": STATUS.refused"}, status[0], refused);
        if (status[0]) begin
            reg_write(REG_STATUS, 32'h0000_0000);
            reg_read(REG_STATUS, status);
            check_equal({what, ": STATUS.refused kept by a write of 0"}, status[0], 1'b1);
            reg_write(REG_STATUS, 32'hFFFF_FFFF);
            reg_read(REG_STATUS, status);
            check_equal({what, ": STATUS.refused cleared by a write of 1"}, status[0], 1'b0);
        end
    endtask

    task automatic try_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input bit refused, input string what);
        reg_write(address, data);
        reg_check(address, expected, what);
        check_refused(what, refused);
    endtask

    task automatic test_regs();
        logic [31:0] value;
        int          last;
        check_reset_values();

        // Read and write masks
        try_write(REG_CTRL, 32'hFFFF_FFF8, 32'd0, 1'b0, "CTRL upper bits");
        try_write(REG_CTRL, 32'h0000_0006, 32'd6, 1'b0, "CTRL loop bits");
        try_write(REG_CTRL, 32'h0000_0000, 32'd0, 1'b0, "CTRL cleared");
        try_write(REG_CODE_G2_INIT, 32'hFFFF_FFFF, 32'h3FF, 1'b0, "CODE_G2_INIT all ones");
        try_write(REG_CODE_G2_INIT, 32'h0000_0155, 32'h155, 1'b0, "CODE_G2_INIT 0x155");
        try_write(REG_CODE_G2_INIT, 32'h0000_02AA, 32'h2AA, 1'b0, "CODE_G2_INIT 0x2AA");
        try_write(REG_CARR_RATE, 32'hA5A5_5A5A, 32'hA5A5_5A5A, 1'b0, "CARR_RATE 0xA5A55A5A");
        try_write(REG_CARR_RATE, 32'h5A5A_A5A5, 32'h5A5A_A5A5, 1'b0, "CARR_RATE 0x5A5AA5A5");
        try_write(REG_CODE_RATE_NOM, 32'h3C3C_C3C3, 32'h3C3C_C3C3, 1'b0, "CODE_RATE_NOM 0x3C3CC3C3");
        try_write(REG_CODE_RATE_NOM, 32'hC3C3_3C3C, 32'hC3C3_3C3C, 1'b0, "CODE_RATE_NOM 0xC3C33C3C");
        try_write(REG_CODE_AID, 32'hFFFF_FFFF, 32'h0000_FFFF, 1'b0, "CODE_AID all ones");
        try_write(REG_CODE_AID, 32'h0000_5AA5, 32'h0000_5AA5, 1'b0, "CODE_AID 0x5AA5");
        try_write(REG_GAINS, 32'hFFFF_FFFF, 32'h000F_0F0F, 1'b0, "GAINS all ones");
        try_write(REG_GAINS, 32'h0005_0A03, 32'h0005_0A03, 1'b0, "GAINS 0x50A03");
        try_write(REG_CHIP_INIT, 32'hFFFF_FFFF, 32'h00FF_FFFF, 1'b0, "CHIP_INIT all ones");
        try_write(REG_CHIP_INIT, 32'h00A5_5AA5, 32'h00A5_5AA5, 1'b0, "CHIP_INIT 0xA55AA5");
        try_write(REG_CODE_RATE, 32'h1234_5678, 32'd0, 1'b0, "CODE_RATE is read only");
        try_write(REG_TAPS, 32'h0000_0007, taps, 1'b0, "TAPS is read only");

        // Coherent period
        try_write(REG_COH_LEN, 32'h0000_FFFF, 32'h0000_FFFF, 1'b0, "COH_LEN 65535");
        try_write(REG_COH_LEN, 32'h0000_AAAA, 32'h0000_AAAA, 1'b0, "COH_LEN 0xAAAA");
        try_write(REG_COH_LEN, 32'h0000_5555, 32'h0000_5555, 1'b0, "COH_LEN 0x5555");
        try_write(REG_COH_LEN, 32'd63, 32'h0000_5555, 1'b1, "COH_LEN 63 refused");
        try_write(REG_COH_LEN, 32'd0, 32'h0000_5555, 1'b1, "COH_LEN 0 refused");
        try_write(REG_COH_LEN, 32'd1, 32'h0000_5555, 1'b1, "COH_LEN 1 refused");
        try_write(REG_COH_LEN, 32'd64, 32'd64, 1'b0, "COH_LEN 64 taken");
        try_write(REG_COH_LEN, 32'd32, 32'd64, 1'b1, "COH_LEN 32 refused");

        // Code length
        try_write(REG_CODE_LEN, 32'd1, 32'd1023, 1'b1, "CODE_LEN 1 refused");
        try_write(REG_CODE_LEN, 32'd0, 32'd1023, 1'b1, "CODE_LEN 0 refused");
        try_write(REG_CODE_LEN, 32'd2, 32'd2, 1'b0, "CODE_LEN 2 taken");
        try_write(REG_CODE_LEN, 32'h2AA, 32'h2AA, 1'b0, "CODE_LEN 0x2AA taken");
        try_write(REG_CODE_LEN, 32'h155, 32'h155, 1'b0, "CODE_LEN 0x155 taken");
        try_write(REG_CODE_LEN, 32'd1, 32'h155, 1'b1, "CODE_LEN 1 refused again");
        try_write(REG_CODE_LEN, 32'd1023, 32'd1023, 1'b0, "CODE_LEN 1023 taken");

        // Early, prompt and late taps
        last = {22'd0, 2'd1, 3'd0, 5'(taps / 2)};
        try_write(REG_EPL, {22'd0, 2'd0, 3'd0, 5'd10}, last, 1'b1, "EPL spacing 0 refused");
        try_write(REG_EPL, {22'd0, 2'd3, 3'd0, 5'd10}, last, 1'b1, "EPL spacing 3 refused");
        try_write(REG_EPL, {22'd0, 2'd1, 3'd0, 5'd0}, last, 1'b1, "EPL p - s below 0 refused");
        try_write(REG_EPL, {22'd0, 2'd2, 3'd0, 5'd1}, last, 1'b1, "EPL p 1, s 2 refused");
        try_write(REG_EPL, {22'd0, 2'd1, 3'd0, 5'(taps - 1)}, last, 1'b1, "EPL p + s at TAPS refused");
        try_write(REG_EPL, {22'd0, 2'd2, 3'd0, 5'(taps - 2)}, last, 1'b1, "EPL p + s at TAPS with s 2 refused");
        try_write(REG_EPL, {22'd0, 2'd1, 3'd0, 5'd31}, last, 1'b1, "EPL p 31 refused");
        try_write(REG_EPL, {22'd0, 2'd1, 3'd0, 5'd1}, {22'd0, 2'd1, 3'd0, 5'd1}, 1'b0, "EPL p 1, s 1 taken");
        try_write(REG_EPL, {22'd0, 2'd2, 3'd0, 5'd2}, {22'd0, 2'd2, 3'd0, 5'd2}, 1'b0, "EPL p 2, s 2 taken");
        try_write(REG_EPL, {22'd0, 2'd1, 3'd0, 5'(taps - 2)}, {22'd0, 2'd1, 3'd0, 5'(taps - 2)}, 1'b0,
                  "EPL p TAPS-2, s 1 taken");
        try_write(REG_EPL, {22'd0, 2'd2, 3'd0, 5'(taps - 3)}, {22'd0, 2'd2, 3'd0, 5'(taps - 3)}, 1'b0,
                  "EPL p TAPS-3, s 2 taken");

        // A refusal stays flagged across a later good write
        reg_write(REG_COH_LEN, 32'd10);
        reg_write(REG_COH_LEN, 32'd200);
        reg_check(REG_COH_LEN, 32'd200, "COH_LEN after refused then good writes");
        check_refused("refusal kept over a good write", 1'b1);

        // Carrier rate write while disabled leaves the code rate alone
        reg_check(REG_CODE_RATE, 32'd0, "CODE_RATE untouched while disabled");
        reg_check(REG_DISC, 32'd0, "DISC untouched while disabled");

        // Taps beyond TAPS read 0
        if (taps < 32) begin
            reg_check(history_address(3, taps, 1'b0), 32'd0, "history I of tap TAPS");
            reg_check(history_address(15, 31, 1'b0), 32'd0, "history I of tap 31");
        end

        // STATUS.mbist_active follows mb_active
        mb_active <= 1'b1;
        tick(4);
        reg_read(REG_STATUS, value);
        check_equal("STATUS.mbist_active while mb_active", value[1], 1'b1);
        mb_active <= 1'b0;
        tick(4);
        reg_read(REG_STATUS, value);
        check_equal("STATUS.mbist_active after mb_active", value[1], 1'b0);

        check_reads_write_nothing();
    endtask

    // Each read carries legal write data that differs from the register in
    // every field, and every register is read back after it
    task automatic check_reads_write_nothing();
        logic [11:0] addresses [11];
        logic [31:0] settings [11];
        logic [31:0] expected [11];
        logic [31:0] noise [11];
        string       names [11];
        logic [31:0] value;
        int          high_prompt;

        high_prompt = taps / 2;
        addresses = '{REG_CTRL, REG_STATUS, REG_COH_LEN, REG_CODE_LEN, REG_CODE_G2_INIT, REG_CARR_RATE,
                      REG_CODE_RATE_NOM, REG_CODE_AID, REG_GAINS, REG_EPL, REG_CHIP_INIT};
        names     = '{"CTRL", "STATUS", "COH_LEN", "CODE_LEN", "CODE_G2_INIT", "CARR_RATE",
                      "CODE_RATE_NOM", "CODE_AID", "GAINS", "EPL", "CHIP_INIT"};
        settings  = '{32'h0000_0006, 32'h0000_0000, 32'h0000_1234, 32'h0000_0155, 32'h0000_00F0,
                      32'h1357_9BDF, 32'h2468_ACE0, 32'h0000_5A5A, 32'h000A_050C,
                      {22'd0, 2'd2, 3'd0, 5'(high_prompt)}, 32'h00A5_5AA5};
        noise     = '{32'hFFFF_FFF9, 32'hFFFF_FFFF, 32'hFFFF_EDCB, 32'hFFFF_FEAA, 32'hFFFF_FF0F,
                      32'hECA8_6420, 32'hDB97_531F, 32'hFFFF_A5A5, 32'hFFF5_FAF3,
                      {22'h3F_FFFF, 2'd1, 3'b111, 5'(high_prompt - 1)}, 32'hFF5A_A55A};

        foreach (addresses[index])
            if (addresses[index] != REG_STATUS)
                reg_write(addresses[index], settings[index]);
        reg_write(REG_COH_LEN, 32'd5);
        expected    = settings;
        expected[1] = 32'h0000_0001;

        foreach (addresses[index]) begin
            reg_read_with(addresses[index], noise[index], value);
            check_equal({names[index], " read with write data on the bus"}, value, expected[index]);
            foreach (addresses[other]) begin
                reg_read(addresses[other], value);
                check_equal($sformatf("%s after a read of %s with write data", names[other], names[index]),
                            value, expected[other]);
            end
        end

        reg_write(REG_STATUS, 32'h0000_0001);
        reg_write(REG_CTRL, 32'h0000_0000);
    endtask

    // ========================================================================
    // Test: correlator with open loops
    // ========================================================================

    // Wiped samples of one period of the pattern input for carrier offset carrier_shift
    function automatic void pattern_wipe(input int carrier_shift, input int a, input int b,
                                         input int input_shift, output int wi [64], output int wq [64]);
        for (int t = 0; t < pattern_period; t++) begin
            wiped_t w;
            w = carrier_wipe(4'(a * pattern[(t + input_shift) % 64]), 4'(b * pattern[(t + input_shift) % 64]),
                             {6'((3 * (t + carrier_shift)) % 64), 26'd0});
            wi[t] = int'(w.wi);
            wq[t] = int'(w.wq);
        end
    endfunction

    // Tap sums over 'multiple' periods with the replica code_shift cycles behind the input
    function automatic bit pattern_matches(input int code_shift, input int multiple,
                                           input int wi [64], input int wq [64],
                                           input logic signed [31:0] sums_i [32],
                                           input logic signed [31:0] sums_q [32]);
        for (int tap = 0; tap < taps; tap++) begin
            int sum_i;
            int sum_q;
            sum_i = 0;
            sum_q = 0;
            for (int t = 0; t < pattern_period; t++) begin
                sum_i += wi[t] * pattern[(t - tap - code_shift + 128) % 64];
                sum_q += wq[t] * pattern[(t - tap - code_shift + 128) % 64];
            end
            if (32'(sum_i * multiple) != sums_i[tap] || 32'(sum_q * multiple) != sums_q[tap])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic test_corr();
        logic signed [31:0] sums_i [32];
        logic signed [31:0] sums_q [32];
        logic [3:0]         slot;
        logic [31:0]        value;
        int                 match_count;
        int                 match_code [$];
        int                 match_carrier [$];
        int                 wi [64];
        int                 wq [64];
        watchdog_cycles = 40000;

        // Constant input, constant replica: every tap sums COH_LEN wiped samples
        set_coh(100);
        const_i = 3;
        const_q = -2;
        set_ctrl(32'h1);
        wait_dump(1'b0, slot);
        wait_dump(1'b1, slot);
        read_slot(slot, sums_i, sums_q);
        for (int tap = 0; tap < taps; tap++) begin
            check_equal($sformatf("constant input, tap %0d I", tap), sums_i[tap], 32'(21 * 100));
            check_equal($sformatf("constant input, tap %0d Q", tap), sums_q[tap], 32'(-14 * 100));
        end

        // Input step: staggered windows of every tap
        measure_window(3, -2, 1);

        // Replica -1 from CODE_G2_INIT
        set_ctrl(32'h0);
        reg_write(REG_CODE_G2_INIT, 32'h1FF);
        const_i = -4;
        const_q = 5;
        set_ctrl(32'h1);
        wait_dump(1'b0, slot);
        wait_dump(1'b1, slot);
        read_slot(slot, sums_i, sums_q);
        for (int tap = 0; tap < taps; tap++) begin
            check_equal($sformatf("replica -1, tap %0d I", tap), sums_i[tap], 32'(28 * 100));
            check_equal($sformatf("replica -1, tap %0d Q", tap), sums_q[tap], 32'(-35 * 100));
        end

        // Gold code of 32 chips at half a chip a cycle and carrier at 3/64
        // cycle a sample, both periodic in 64 samples
        set_ctrl(32'h0);
        fill_code_table(32, 10'h2A5);
        for (int t = 0; t < pattern_period; t++)
            pattern[t] = code_table[t / 2];
        reg_write(REG_CODE_LEN, 32'd32);
        reg_write(REG_CODE_G2_INIT, 32'h2A5);
        set_nominal(32'h8000_0000);
        set_carr_rate(32'h0C00_0000);
        set_coh(128);
        pattern_a     = 5;
        pattern_b     = -3;
        pattern_shift = 0;
        source_mode   = SOURCE_PATTERN;
        set_ctrl(32'h1);

        // The nominal code rate is taken at the first loop update
        do begin
            wait_dump(1'b0, slot);
            reg_read(REG_CODE_RATE, value);
        end while (value != 32'h8000_0000 && cycle < 5000 + enable_acked);
        check_equal("CODE_RATE after the first update", value, 32'h8000_0000);
        wait_dump(1'b0, slot);
        wait_dump(1'b1, slot);
        read_slot(slot, sums_i, sums_q);

        for (int carrier_shift = 0; carrier_shift < pattern_period; carrier_shift++) begin
            pattern_wipe(carrier_shift, 5, -3, 0, wi, wq);
            for (int code_shift = 0; code_shift < pattern_period; code_shift++)
                if (pattern_matches(code_shift, 2, wi, wq, sums_i, sums_q)) begin
                    match_code.push_back(code_shift);
                    match_carrier.push_back(carrier_shift);
                end
        end
        check_true("Gold-code sums match one code and carrier alignment", match_code.size() > 0);
        $display("Gold-code alignments matching: %0d", match_code.size());

        // New amplitudes and a shifted input code at the same alignment
        pattern_a     = -6;
        pattern_b     = 2;
        pattern_shift = 7;
        tick(30);
        sync_dumps();
        wait_dump(1'b0, slot);
        wait_dump(1'b1, slot);
        read_slot(slot, sums_i, sums_q);
        match_count = 0;
        foreach (match_code[index]) begin
            pattern_wipe(match_carrier[index], -6, 2, 7, wi, wq);
            if (pattern_matches(match_code[index], 2, wi, wq, sums_i, sums_q))
                match_count++;
        end
        check_true("Gold-code sums after an input change keep the alignment", match_count > 0);

        // Taps beyond TAPS read 0
        for (int tap = taps; tap < 32; tap++)
            reg_check(history_address(slot, tap, 1'b0), 32'd0, $sformatf("history I of tap %0d", tap));
    endtask

    // ========================================================================
    // Test: restart after enable and after MBIST
    // ========================================================================

    task automatic check_full_dumps(input int count, input int value_i, input int value_q,
                                    input int replica, input string what);
        logic [3:0]         slot;
        logic signed [31:0] sums_i [32];
        logic signed [31:0] sums_q [32];
        for (int dump = 0; dump < count; dump++) begin
            wait_dump(1'b0, slot);
            read_slot(slot, sums_i, sums_q);
            for (int tap = 0; tap < taps; tap++) begin
                check_equal($sformatf("%s, dump %0d tap %0d I", what, dump, tap), sums_i[tap],
                            32'(replica * wiped_i(value_i, value_q) * coh_len));
                check_equal($sformatf("%s, dump %0d tap %0d Q", what, dump, tap), sums_q[tap],
                            32'(replica * wiped_q(value_i, value_q) * coh_len));
            end
        end
    endtask

    task automatic check_counts(input string what);
        logic [31:0]     samples;
        logic [31:0]     dumps;
        longint unsigned asked;
        longint          low;
        longint          high;
        asked = cycle + 1;
        reg_read(REG_SAMPLE_COUNT, samples);
        low  = longint'(asked) - longint'(enable_acked) - 4;
        high = longint'(cycle) - longint'(enable_issued) + 4;
        check_true($sformatf("%s: SAMPLE_COUNT %0d within %0d to %0d", what, samples, low, high),
                   longint'(samples) >= low && longint'(samples) <= high);
        reg_read(REG_DUMP_COUNT, dumps);
        check_true($sformatf("%s: DUMP_COUNT %0d against SAMPLE_COUNT %0d", what, dumps, samples),
                   longint'(dumps) * coh_len <= longint'(samples) + coh_len + 40
                   && longint'(dumps) * coh_len >= longint'(samples) - 2 * coh_len - 40);
    endtask

    task automatic test_restart();
        logic [31:0] status;
        logic [31:0] first;
        logic [31:0] second;
        watchdog_cycles = 30000;

        set_coh(100);
        const_i = 2;
        const_q = -3;
        set_ctrl(32'h1);
        tick(5);
        reg_read(REG_STATUS, status);
        check_equal("history valid right after enable", status[8], 1'b0);
        check_full_dumps(3, 2, -3, 1, "first dumps after enable");
        check_counts("after the first enable");

        // Disable in mid period, so that partial sums stay behind
        wait_until(cycle + 37);
        set_ctrl(32'h0);
        const_i = -5;
        const_q = 4;
        reg_write(REG_CODE_G2_INIT, 32'h1FF);
        tick(150);
        reg_read(REG_SAMPLE_COUNT, first);
        tick(50);
        reg_read(REG_SAMPLE_COUNT, second);
        check_equal("SAMPLE_COUNT holds while disabled", second, first);

        set_ctrl(32'h1);
        tick(5);
        reg_read(REG_STATUS, status);
        check_equal("history valid right after the second enable", status[8], 1'b0);
        check_full_dumps(3, -5, 4, -1, "first dumps after the second enable");
        check_counts("after the second enable");

        // MBIST session with the channel enabled: correlator stopped, then restarted
        wait_until(cycle + 53);
        mb_active <= 1'b1;
        tick(3);
        const_i = 6;
        const_q = 1;
        reg_read(REG_SAMPLE_COUNT, first);
        reg_read(REG_STATUS, status);
        check_equal("STATUS.mbist_active", status[1], 1'b1);
        tick(120);
        reg_read(REG_SAMPLE_COUNT, second);
        check_equal("SAMPLE_COUNT holds while mb_active", second, first);
        mb_active <= 1'b0;
        tick(10);
        reg_read(REG_STATUS, status);
        check_equal("history valid right after MBIST", status[8], 1'b0);
        history_known = 1'b0;
        check_full_dumps(3, 6, 1, -1, "first dumps after MBIST");
    endtask

    // ========================================================================
    // Test: stop and restart while a rate update is on its way
    // ========================================================================

    // The correlator stops, by a reset pulse of one to three cycles or by a
    // disable, and runs again at once, within the 26 cycles in which a dump's
    // rates would reach the retiming stage. Width 0 is the disable. STATUS
    // shows a dump only after its early tap has closed, so the stop is timed
    // from the dump before and swept from just before the next early tap
    // closes to 15 cycles after. The dumps after each restart must be whole.
    task automatic test_fast_restart();
        logic [3:0] slot;
        watchdog_cycles = 40000;

        source_mode = SOURCE_CONST;
        const_i     = 3;
        const_q     = -2;
        for (int width = 0; width <= 3; width++) begin
            for (int delay = 52; delay <= 68; delay += 2) begin
                set_coh(64);
                set_ctrl(32'h1);
                wait_dump(1'b0, slot);
                wait_dump(1'b1, slot);
                tick(delay);
                if (width == 0) begin
                    set_ctrl(32'h0);
                    set_ctrl(32'h1);
                end else begin
                    rst_n = 1'b0;
                    repeat (width) @(posedge clk);
                    channel_enabled = 1'b0;
                    ctrl_value      = '0;
                    coh_len         = 1000;
                    history_known   = 1'b0;
                    window_known    = 1'b0;
                    release_reset();
                    set_coh(64);
                    set_ctrl(32'h1);
                end
                check_full_dumps(1, 3, -2, 1,
                                 $sformatf("dump after a stop of width %0d, %0d cycles after a dump", width, delay));
            end
        end
    endtask

    // ========================================================================
    // Test: discriminators and loop filters, bit exact
    // ========================================================================

    typedef enum int {
        CASE_EARLY_ZERO,
        CASE_LATE_ZERO,
        CASE_ALL_ZERO,
        CASE_PI_ZERO_PQ_POS,
        CASE_PI_ZERO_PQ_NEG,
        CASE_PQ_ZERO_PI_NEG,
        CASE_PQ_ZERO_PI_POS,
        CASE_PI_TINY,
        CASE_QUADRANT_1,
        CASE_QUADRANT_2,
        CASE_QUADRANT_3,
        CASE_QUADRANT_4
    } disc_case_t;

    // Sets the input around the windows of the dump ending at tap0_end
    function automatic void plan_case(input disc_case_t kind, input longint tap0_end);
        longint start;
        longint finish;
        longint early_mid;
        longint late_mid;
        longint prompt_mid;
        start      = tap0_end - coh_len - 8;
        finish     = tap0_end + 17;
        early_mid  = tap0_end + (prompt - spacing) / 2 - coh_len + 1 + coh_len / 2;
        late_mid   = tap0_end + (prompt + spacing) / 2 - coh_len + 1 + coh_len / 2;
        prompt_mid = tap0_end + prompt / 2 - coh_len + 1 + coh_len / 2;
        case (kind)
            CASE_EARLY_ZERO: begin
                schedule(start, 5, 0);
                schedule(early_mid, -5, 0);
            end
            CASE_LATE_ZERO: begin
                schedule(start, 5, 0);
                schedule(late_mid, -5, 0);
            end
            CASE_ALL_ZERO:       schedule(start, 0, 0);
            CASE_PI_ZERO_PQ_POS: begin
                schedule(start, 5, 4);
                schedule(prompt_mid, -5, 4);
            end
            CASE_PI_ZERO_PQ_NEG: begin
                schedule(start, -5, -4);
                schedule(prompt_mid, 5, -4);
            end
            CASE_PQ_ZERO_PI_NEG: begin
                schedule(start, -5, 4);
                schedule(prompt_mid, -5, -4);
            end
            CASE_PQ_ZERO_PI_POS: begin
                schedule(start, 5, -4);
                schedule(prompt_mid, 5, 4);
            end
            CASE_PI_TINY: begin
                schedule(start, 1, 7);
                schedule(prompt_mid + 1, -1, 7);
            end
            CASE_QUADRANT_1: schedule(start, 3, 5);
            CASE_QUADRANT_2: schedule(start, -6, 2);
            CASE_QUADRANT_3: schedule(start, -2, -7);
            default:         schedule(start, 7, -1);
        endcase
        schedule(finish, 5, 0);
    endfunction

    function automatic bit case_holds(input disc_case_t kind, input epl_t sums, input logic [31:0] disc);
        case (kind)
            CASE_EARLY_ZERO:     return sums.ei == 0 && sums.eq == 0 && sums.li != 0 && disc[31:16] == 16'(-16383);
            CASE_LATE_ZERO:      return sums.li == 0 && sums.lq == 0 && sums.ei != 0 && disc[31:16] == 16'd16383;
            CASE_ALL_ZERO:       return sums.ei == 0 && sums.pi == 0 && sums.pq == 0 && sums.li == 0 && disc == 0;
            CASE_PI_ZERO_PQ_POS: return sums.pi == 0 && sums.pq > 0 && disc[15:0] == 16'd16384;
            CASE_PI_ZERO_PQ_NEG: return sums.pi == 0 && sums.pq < 0 && disc[15:0] == 16'(-16384);
            CASE_PQ_ZERO_PI_NEG: return sums.pq == 0 && sums.pi < 0 && disc[15:0] == 16'h8000;
            CASE_PQ_ZERO_PI_POS: return sums.pq == 0 && sums.pi > 0 && disc[15:0] == 16'd0;
            CASE_PI_TINY:        return sums.pi != 0 && (sums.pq / sums.pi > 256 || sums.pq / sums.pi < -256);
            CASE_QUADRANT_1:     return sums.pi > 0 && sums.pq > 0;
            CASE_QUADRANT_2:     return sums.pi < 0 && sums.pq > 0;
            CASE_QUADRANT_3:     return sums.pi < 0 && sums.pq < 0;
            default:             return sums.pi > 0 && sums.pq < 0;
        endcase
    endfunction

    task automatic test_disc();
        dump_check_t result;
        longint      target;
        watchdog_cycles = 40000;

        // Open loops, zero rates, constant replica
        set_coh(256);
        set_epl(taps / 2 - 1, 1);
        const_i = 5;
        const_q = 0;
        set_carr_rate(32'd0);
        set_ctrl(32'h1);
        repeat (3)
            check_update(1'b0, result);
        measure_window(5, 0, 1);

        for (int index = CASE_EARLY_ZERO; index <= CASE_QUADRANT_4; index++) begin
            disc_case_t kind;
            kind = disc_case_t'(index);
            if (kind == CASE_PI_ZERO_PQ_POS)
                set_epl(taps / 2, 2);
            target = next_window(cycle + 40);
            plan_case(kind, target);
            do
                check_update(1'b1, result);
            while (result.tap0_end < target);
            check_true($sformatf("case %s holds (E %0d,%0d P %0d,%0d L %0d,%0d DISC 0x%0h)",
                                 kind.name(), result.sums.ei, result.sums.eq,
                                 result.sums.pi, result.sums.pq, result.sums.li, result.sums.lq,
                                 result.disc),
                       result.tap0_end == target && case_holds(kind, result.sums, result.disc));
        end

        // Closed loops on a noisy signal with settings changed between dumps
        fill_code_table(1023, 10'h3FF);
        tx_amplitude = 3.0;
        tx_noise     = 2.5;
        tx_carr_rate = 32'h0123_4567;
        tx_code_rate = 32'h7FFF_0000;
        source_mode  = SOURCE_SIGNAL;
        set_nominal(32'h8000_1234);
        set_aid(32'h0000_8123);
        set_gains(7, 3, 9);
        set_ctrl(32'h3);
        for (int dump = 0; dump < 24; dump++) begin
            check_update(1'b1, result);
            case (dump)
                5:  set_ctrl(32'h7);
                9:  set_gains(15, 15, 15);
                12: set_gains(4, 0, 2);
                14: set_ctrl(32'h5);
                17: set_carr_rate(32'hF000_1000);
                19: set_ctrl(32'h7);
                20: set_nominal(32'h7000_0000);
                21: set_aid(32'h0000_FFFF);
                default: ;
            endcase
        end
    endtask

    // ========================================================================
    // Test: minimum coherent period and the history word read rule
    // ========================================================================

    function automatic int dump_level(input longint index);
        return int'(index % 7) - 3;
    endfunction

    // Input sum of tap k of the dump whose tap-0 window ends at tap0_end
    function automatic int level_sum(input longint tap0_end, input longint base, input int tap);
        longint index;
        index = (tap0_end - base) / 64;
        return dump_level(index) * (64 - tap / 2) + dump_level(index + 1) * (tap / 2);
    endfunction

    task automatic test_coh64();
        logic [31:0]        status;
        logic signed [31:0] sums_i [32];
        logic signed [31:0] sums_q [32];
        logic signed [31:0] old_i;
        logic signed [31:0] old_q;
        logic signed [31:0] value;
        longint             base;
        longint             target;
        longint             newest_end;
        int                 slot;
        int                 tap;
        watchdog_cycles = 30000;

        set_coh(64);
        const_i = 4;
        const_q = -1;
        set_ctrl(32'h1);
        tick(3 * 64);
        measure_window(4, -1, 1);

        // One I level a dump, stepped at the start of each tap-0 window
        base = next_window(cycle + 10);
        for (longint index = 0; index < 40; index++)
            schedule(base - 64 + 1 + index * 64, dump_level(index), 2);

        // Word read across the dump that overwrites it
        wait_until(base + 20 * 64);
        target = next_window(cycle + 100);
        slot   = slot_of(target);
        tap    = taps - 3;
        read_word(slot, tap, old_i, old_q);
        check_equal("history word before the overwrite",
                    {old_i, old_q}, {32'(7 * level_sum(target - 16 * 64, base, tap)), 32'(7 * 2 * 64)});
        wait_until(target - 48);
        reg_read(history_address(slot, tap, 1'b0), value);
        check_equal("history I half before the overwrite", value, old_i);
        wait_until(target + 40);
        reg_read(history_address(slot, tap, 1'b1), value);
        check_equal("history Q half latched before the overwrite", value, old_q);
        reg_read(history_address(4'(slot + 5), 1, 1'b1), value);
        check_equal("history Q half of another word returns the latched one", value, old_q);
        read_word(slot, tap, sums_i[0], sums_q[0]);
        check_equal("history word after the overwrite", sums_i[0], 32'(7 * level_sum(target, base, tap)));
        check_true("overwritten word differs from the old one", sums_i[0] != old_i);

        // Stop between dumps and check all sixteen slots
        target = next_window(cycle + 10);
        wait_until(target + 28);
        set_ctrl(32'h0);
        reg_read(REG_STATUS, status);
        newest_end = target;
        while (slot_of(newest_end) != status[7:4] && newest_end > target - 16 * 64)
            newest_end -= 64;
        check_equal("newest slot when stopped", slot_of(newest_end), status[7:4]);
        for (int back = 0; back < 16; back++) begin
            longint end_sample;
            end_sample = newest_end - back * 64;
            slot       = slot_of(end_sample);
            read_slot(slot, sums_i, sums_q);
            for (int k = 0; k < taps; k++) begin
                check_equal($sformatf("slot %0d tap %0d I", slot, k), sums_i[k],
                            32'(7 * level_sum(end_sample, base, k)));
                check_equal($sformatf("slot %0d tap %0d Q", slot, k), sums_q[k], 32'(7 * 2 * 64));
            end
        end
    endtask

    // ========================================================================
    // Test: measurement records
    // ========================================================================

    // Code rate with its low 16 bits and carrier rate with its low 20 bits
    // zero, so that record fields grow by exact steps a cycle
    task automatic meas_segment(input logic [23:0] chip_init, input logic [15:0] code_step,
                                input logic [11:0] carrier_step, input int code_len,
                                input logic [9:0] first_epoch);
        logic [39:0]     phase_prev;
        logic [11:0]     carrier_prev;
        longint unsigned strobe_prev;
        logic [9:0]      epoch;
        logic [31:0]     low;
        logic [31:0]     high;
        record_t         record;
        int              gaps [8] = '{300, 517, 64, 1000, 133, 20, 777, 401};

        reg_write(REG_CHIP_INIT, {8'd0, chip_init});
        reg_write(REG_CODE_LEN, code_len);
        set_nominal({code_step, 16'd0});
        set_carr_rate({carrier_step, 20'd0});
        set_coh(64);

        // The code rate takes CODE_RATE_NOM at a loop update and keeps it
        // over a disable, so the second enable runs at that rate from its start
        set_ctrl(32'h1);
        tick(400);
        reg_check(REG_CODE_RATE, {code_step, 16'd0}, "CODE_RATE from CODE_RATE_NOM");
        set_ctrl(32'h0);
        tick(20);
        records.delete();
        set_ctrl(32'h1);
        tick(30);

        epoch = first_epoch;
        for (int index = 0; index < 8; index++) begin
            strobe(epoch);
            tick(RECORD_LIMIT + 2);
            check_equal($sformatf("record %0d sent", index), records.size(), 1);
            if (records.size() == 0)
                return;
            record = records.pop_front();

            // Both phases grow by whole steps from enable, the code phase from CHIP_INIT
            if (index == 0) begin
                int found;
                found = 0;
                for (longint m = longint'(record.strobe_at) - longint'(enable_acked) - 4;
                     m <= longint'(record.strobe_at) - longint'(enable_issued) + 8; m++)
                    if (12'(m * carrier_step) == record.data[11:0]
                        && 40'({chip_init, 16'd0} + m * code_step) == record.data[51:12])
                        found++;
                check_true($sformatf("first record 0x%0h: chips from CHIP_INIT 0x%0h and both phases from enable",
                                     record.data, chip_init), found > 0);
            end else begin
                check_equal($sformatf("record %0d code phase step", index), record.data[51:12],
                            40'(phase_prev + (record.strobe_at - strobe_prev) * code_step));
                check_equal($sformatf("record %0d carrier step", index), record.data[11:0],
                            12'(carrier_prev + (record.strobe_at - strobe_prev) * carrier_step));
            end
            phase_prev   = record.data[51:12];
            carrier_prev = record.data[11:0];
            strobe_prev  = record.strobe_at;

            // MEAS_LO latches MEAS_HI; a record between the two reads is not mixed in
            if (index == 3) begin
                reg_read(REG_MEAS_LO, low);
                check_equal("MEAS_LO", low, record.data[31:0]);
                epoch = 10'(epoch + 1);
                strobe(epoch);
                tick(RECORD_LIMIT + 2);
                reg_read(REG_MEAS_HI, high);
                check_equal("MEAS_HI latched before a new record", high, record.data[63:32]);
                check_equal("record after the MEAS_LO read", records.size(), 1);
                if (records.size() > 0) begin
                    record = records.pop_front();
                    check_equal("code phase of the record after the MEAS_LO read", record.data[51:12],
                                40'(phase_prev + (record.strobe_at - strobe_prev) * code_step));
                    phase_prev   = record.data[51:12];
                    carrier_prev = record.data[11:0];
                    strobe_prev  = record.strobe_at;
                end
            end
            reg_read(REG_MEAS_LO, low);
            reg_read(REG_MEAS_HI, high);
            check_equal("MEAS_HI:MEAS_LO", {high, low}, record.data);

            epoch = 10'(epoch + 1 + (random32() % 100));
            tick(gaps[index]);
        end

        // Disabled: no record, and the last one is kept
        set_ctrl(32'h0);
        tick(5);
        strobe(10'(epoch + 1));
        tick(RECORD_LIMIT + 5);
        check_equal("no record while disabled", records.size(), 0);
        reg_read(REG_MEAS_LO, low);
        reg_read(REG_MEAS_HI, high);
        check_equal("record kept after disable", {high, low}, record.data);
    endtask

    // Rates with low bits set, so that every carry inside both phase
    // accumulators shows; each record is checked against the NCO model,
    // stepped from the cycle in which the enable took effect
    task automatic meas_model_segment(input logic [23:0] chip_init, input logic [31:0] code_rate,
                                      input logic [31:0] carr_rate, input int code_len,
                                      input logic [9:0] first_epoch, input int count);
        rte_channel_nco  nco;
        record_t         record;
        logic [63:0]     expected;
        logic [9:0]      epoch;
        logic [31:0]     low;
        logic [31:0]     high;
        longint unsigned strobe_prev;
        longint          first;
        longint          last;
        longint          match;
        int              found;

        reg_write(REG_CHIP_INIT, {8'd0, chip_init});
        reg_write(REG_CODE_LEN, code_len);
        set_nominal(code_rate);
        set_carr_rate(carr_rate);
        set_coh(64);

        set_ctrl(32'h1);
        tick(400);
        reg_check(REG_CODE_RATE, code_rate, "CODE_RATE from CODE_RATE_NOM");
        reg_check(REG_CARR_RATE, carr_rate, "CARR_RATE as written");
        set_ctrl(32'h0);
        tick(20);
        records.delete();
        set_ctrl(32'h1);
        tick(30);

        nco   = new();
        epoch = first_epoch;
        for (int index = 0; index < count; index++) begin
            strobe(epoch);
            tick(RECORD_LIMIT + 2);
            check_equal($sformatf("record %0d sent", index), records.size(), 1);
            if (records.size() == 0)
                return;
            record = records.pop_front();

            // First record: the one cycle count since enable that gives it
            if (index == 0) begin
                first = longint'(record.strobe_at) - longint'(enable_acked) - 4;
                last  = longint'(record.strobe_at) - longint'(enable_issued) + 8;
                if (first < 0)
                    first = 0;
                nco.start(chip_init, 10'(code_len), 10'h3FF);
                for (longint m = 0; m < first; m++)
                    void'(nco.step(carr_rate, code_rate));
                found = 0;
                match = 0;
                for (longint m = first; m <= last; m++) begin
                    if (pack_meas(nco.measure(epoch)) == record.data) begin
                        found++;
                        match = m;
                    end
                    void'(nco.step(carr_rate, code_rate));
                end
                check_equal($sformatf("first record 0x%0h matches one cycle count since enable", record.data),
                            found, 1);
                nco.start(chip_init, 10'(code_len), 10'h3FF);
                for (longint m = 0; m < match; m++)
                    void'(nco.step(carr_rate, code_rate));
            end else begin
                for (longint unsigned t = strobe_prev; t < record.strobe_at; t++)
                    void'(nco.step(carr_rate, code_rate));
            end
            strobe_prev = record.strobe_at;

            expected = pack_meas(nco.measure(epoch));
            check_equal($sformatf("record %0d carrier phase", index), record.data[11:0], expected[11:0]);
            check_equal($sformatf("record %0d code phase", index), record.data[51:12], expected[51:12]);
            reg_read(REG_MEAS_LO, low);
            reg_read(REG_MEAS_HI, high);
            check_equal($sformatf("MEAS_HI:MEAS_LO of record %0d", index), {high, low}, expected);

            epoch = 10'(epoch + 1 + (random32() % 50));
            tick(17 + int'(random32() % 700));
        end

        set_ctrl(32'h0);
    endtask

    task automatic test_meas();
        watchdog_cycles = 40000;
        meas_segment(24'hFFFF_F0, 16'h2345, 12'h0AB, 5, 10'd1019);
        meas_segment(24'h00_0123, 16'hA001, 12'hF55, 1023, 10'd512);
        meas_segment(24'h7F_FFFF, 16'hFFFF, 12'h001, 2, 10'd3);
        meas_model_segment(24'h3C_A5F0, 32'h6D2B_9F37, 32'h1A2F_FFFF, 1023, 10'd700, 12);
        meas_model_segment(24'hFF_FFFE, 32'hF0E1_D2C3, 32'hE5C3_8001, 3, 10'd1020, 12);
    endtask

    // ========================================================================
    // Test: MBIST interface
    // ========================================================================

    task automatic test_mbist();
        march_list_t        ops;
        logic [31:0]        status;
        logic [31:0]        first;
        logic [31:0]        second;
        logic signed [31:0] word_i;
        logic signed [31:0] word_q;
        watchdog_cycles = 20000;

        // Channel running while the session starts
        set_coh(64);
        const_i = 3;
        const_q = 3;
        set_ctrl(32'h1);
        tick(300);

        mb_enter();
        reg_read(REG_STATUS, status);
        check_equal("STATUS.mbist_active", status[1], 1'b1);
        reg_read(REG_SAMPLE_COUNT, first);

        // March C- with every read checked
        ops = march_c_minus(256);
        foreach (ops[index])
            mb_command(ops[index].write, ops[index].address, ops[index].data, !ops[index].write, ops[index].data);
        mb_idle(12);
        reg_read(REG_SAMPLE_COUNT, second);
        check_equal("SAMPLE_COUNT holds during MBIST", second, first);

        // Wrong expectation sets both flags; they stay set over good reads
        mb_command(1'b0, 8'd5, 1'b0, 1'b1, 1'b1);
        expect_fail(2'b11);
        mb_idle(1);
        for (int address = 0; address < 20; address++)
            mb_command(1'b0, 8'(address), 1'b0, 1'b1, 1'b0);
        mb_idle(20);
        mb_clear_flags();
        mb_idle(20);

        // A read without mb_check compares nothing
        mb_command(1'b0, 8'd9, 1'b0, 1'b0, 1'b1);
        mb_idle(20);

        // Background 1 written and read back, then a wrong expectation of 0
        mb_command(1'b1, 8'd77, 1'b1, 1'b0, 1'b0);
        mb_command(1'b0, 8'd77, 1'b0, 1'b1, 1'b1);
        mb_idle(20);
        mb_command(1'b0, 8'd77, 1'b0, 1'b1, 1'b0);
        expect_fail(2'b11);
        mb_idle(20);
        mb_clear_flags();
        mb_idle(20);

        // Pattern for the functional read-back: 1 where address % 3 == 0
        for (int address = 0; address < 256; address++)
            mb_command(1'b1, 8'(address), address % 3 == 0, 1'b0, 1'b0);
        for (int address = 0; address < 256; address++)
            mb_command(1'b0, 8'(address), 1'b0, 1'b1, address % 3 == 0);
        mb_idle(12);

        set_ctrl(32'h0);
        mb_leave();
        tick(10);
        reg_read(REG_STATUS, status);
        check_equal("STATUS.mbist_active after the session", status[1], 1'b0);
        check_equal("history valid cleared by MBIST", status[8], 1'b0);

        // History words at {slot, tap/2} hold the BIST background
        for (int slot = 0; slot < 16; slot += 5)
            for (int tap = 0; tap < taps; tap += 3) begin
                int address;
                address = slot * 16 + tap / 2;
                read_word(slot, tap, word_i, word_q);
                check_equal($sformatf("BIST data at slot %0d tap %0d", slot, tap), {word_i, word_q},
                            (address % 3 == 0) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'd0);
            end

        // Restart after the session
        set_ctrl(32'h1);
        check_full_dumps(2, 3, 3, 1, "dumps after MBIST");
    endtask

    // ========================================================================
    // Test: reset in mid traffic
    // ========================================================================

    task automatic start_traffic();
        set_coh(64);
        set_gains(6, 3, 6);
        set_nominal(32'h8000_0000);
        set_carr_rate(32'h0040_0000);
        fill_code_table(1023, 10'h3FF);
        tx_amplitude = 3.0;
        tx_noise     = 1.0;
        tx_carr_rate = 32'h0040_0000;
        tx_code_rate = 32'h8000_0000;
        source_mode  = SOURCE_SIGNAL;
        set_ctrl(32'h7);
    endtask

    task automatic test_reset();
        int answers;
        watchdog_cycles = 20000;

        // Traffic: loops closed, strobes, a fail flag set
        start_traffic();
        mb_enter();
        mb_command(1'b1, 8'd3, 1'b1, 1'b0, 1'b0);
        mb_command(1'b0, 8'd3, 1'b0, 1'b1, 1'b0);
        expect_fail(2'b11);
        mb_leave();
        tick(200);
        strobe(10'd100);
        tick(RECORD_LIMIT + 2);
        check_equal("record before the reset", records.size(), 1);
        records.delete();

        // Reset asserted between edges while a history read and a record are in flight
        fork
            begin
                logic [31:0] unused;
                reg_read(history_address(2, 4, 1'b0), unused);
            end
            begin
                @(posedge clk);
                strobe(10'd150);
                @(posedge clk);
                #(period_ns * 0.3);
                rst_n = 1'b0;
            end
        join
        check_true("request in flight was not answered", rb_aborted);

        // Strobe and request during reset draw no answer
        strobe(10'd101);
        rb_req  <= 1'b1;
        rb_we   <= 1'b0;
        rb_addr <= REG_COH_LEN;
        tick(1);
        rb_req  <= 1'b0;
        tick(6);
        check_equal("no record after a strobe in reset", records.size(), 0);

        // First cycle after reset: a read answered with the reset value
        channel_enabled = 1'b0;
        ctrl_value      = '0;
        release_reset();
        reg_check(REG_COH_LEN, 32'd1000, "first access after reset");
        check_reset_values();

        // Short reset pulse between edges, which must clear a set fail flag at
        // once, then a write in the first cycle
        start_traffic();
        mb_enter();
        mb_command(1'b1, 8'd3, 1'b0, 1'b0, 1'b0);
        mb_command(1'b0, 8'd3, 1'b0, 1'b1, 1'b1);
        expect_fail(2'b11);
        mb_leave();
        tick(150);
        check_equal("fail flag before the short reset", mb_fail, 2'b11);
        channel_enabled = 1'b0;
        ctrl_value      = '0;
        reset_pulse();
        reg_write(REG_CHIP_INIT, 32'h0000_0042);
        reg_check(REG_CHIP_INIT, 32'h0000_0042, "write in the first cycle after reset");
        reg_check(REG_CTRL, 32'd0, "CTRL after the short reset");
        reg_check(REG_CARR_RATE, 32'd0, "CARR_RATE after the short reset");
        reg_check(REG_GAINS, 32'd0, "GAINS after the short reset");

        // Channel works again after the reset
        source_mode = SOURCE_CONST;
        const_i     = -3;
        const_q     = 2;
        coh_len     = 1000;
        set_coh(100);
        set_ctrl(32'h1);
        check_full_dumps(2, -3, 2, 1, "dumps after the reset");
        strobe(10'd200);
        tick(RECORD_LIMIT + 2);
        check_equal("record after the reset", records.size(), 1);
        if (records.size() > 0)
            check_true("record chips start from the new CHIP_INIT",
                       records[0].data[51:28] == 24'h42);

        // Request that the synchronizer's last reset edge takes draws no
        // answer, and the next one is served with reset values
        channel_enabled = 1'b0;
        ctrl_value      = '0;
        coh_len         = 1000;
        reset_pulse_request(REG_COH_LEN, answers);
        check_equal("answers to a request taken in reset", answers, 0);
        reg_check(REG_COH_LEN, 32'd1000, "first access after the request in reset");
        reg_check(REG_CTRL, 32'd0, "CTRL after the request in reset");

        capture_reset_pulses();
    endtask

    // The scan capture mode (test_mode high, scan_en low) takes the reset
    // straight from the port, so a pulse between two edges must clear every
    // register at once. A pulse just after a loop update must leave no aiding
    // product behind: CODE_RATE keeps its reset value although CODE_RATE_NOM
    // is written at once. The pulse moves one cycle a try across the update.
    task automatic capture_reset_pulses();
        logic [3:0] slot;
        test_mode = 1'b1;
        for (int delay = 0; delay < 24; delay++) begin
            source_mode = SOURCE_CONST;
            const_i     = 3;
            const_q     = -2;
            set_coh(64);
            set_ctrl(32'h1);
            wait_dump(1'b0, slot);
            tick(delay);
            channel_enabled = 1'b0;
            ctrl_value      = '0;
            coh_len         = 1000;
            history_known   = 1'b0;
            reset_pulse();
            reg_write(REG_CODE_RATE_NOM, 32'h1357_9BDF);
            tick(30);
            reg_check(REG_CODE_RATE, 32'd0,
                      $sformatf("CODE_RATE after a capture-mode reset pulse %0d cycles after a dump", delay));
        end
        reset_pulse();
        check_reset_values();
        test_mode = 1'b0;
    endtask

    // ========================================================================
    // Test: tracking with closed loops
    // ========================================================================

    // Aligns the transmitted code to the replica through one record, then
    // to the prompt tap through the correlation peak
    task automatic align_code(output bit aligned);
        logic signed [31:0] sums_i [32];
        logic signed [31:0] sums_q [32];
        logic [3:0]         slot;
        record_t            record;
        real                power [32];
        real                best;
        real                others;
        int                 peak;
        aligned = 1'b0;

        repeat (3)
            wait_dump(1'b0, slot);
        records.delete();
        strobe(10'd1);
        tick(RECORD_LIMIT + 2);
        check_equal("record for code alignment", records.size(), 1);
        if (records.size() == 0)
            return;
        record = records.pop_front();
        tx_code_shift = {8'd0, record.data[51:12], 16'd0} - record.tx_code
                      - 64'(longint'(prompt) * longint'(tx_code_rate));
        tx_shift_req  = 1'b1;
        tick(30);
        sync_dumps();

        for (int pass = 0; pass < 2; pass++) begin
            wait_dump(1'b0, slot);
            wait_dump(1'b1, slot);
            read_slot(slot, sums_i, sums_q);
            peak = 0;
            best = 0.0;
            others = 0.0;
            for (int tap = 0; tap < taps; tap++) begin
                power[tap] = real'(sums_i[tap]) * real'(sums_i[tap]) + real'(sums_q[tap]) * real'(sums_q[tap]);
                others += power[tap];
                if (power[tap] > best) begin
                    best = power[tap];
                    peak = tap;
                end
            end
            others = (others - best) / (taps - 1);
            $display("alignment pass %0d: peak at tap %0d, %0.1f times the mean of the others", pass, peak, best / others);
            check_true($sformatf("correlation peak at tap %0d stands out", peak), best > 4.0 * others);
            if (pass == 1)
                check_true($sformatf("correlation peak at tap %0d next to the prompt tap %0d", peak, prompt),
                           peak >= prompt - 1 && peak <= prompt + 1);
            tx_code_shift = 64'(-(longint'(prompt - peak) * longint'(tx_code_rate)));
            tx_shift_req  = pass == 0;
            tick(30);
            sync_dumps();
        end
        aligned = 1'b1;
    endtask

    // Code phase of each of nine records against the transmitted code: the
    // offset stays put while the injected delay drifts by far more
    task automatic check_code_offsets(input longint phase_limit, output longint offset_worst,
                                      output longint drift, output bit complete);
        longint offsets [$];
        offset_worst = 0;
        drift        = 0;
        complete     = records.size() == 9;
        check_equal("records while tracking", records.size(), 9);
        foreach (records[index]) begin
            logic [39:0] difference;
            difference = records[index].data[51:12] - records[index].tx_code[55:16];
            offsets.push_back(longint'(signed'(difference)));
        end
        foreach (offsets[index])
            if (offsets[index] - offsets[0] > offset_worst || offsets[0] - offsets[index] > offset_worst)
                offset_worst = (offsets[index] > offsets[0]) ? offsets[index] - offsets[0] : offsets[0] - offsets[index];
        foreach (offsets[index])
            check_true($sformatf("record %0d code phase offset %0d within %0d of the first %0d",
                                 index, offsets[index], phase_limit, offsets[0]),
                       offsets[index] - offsets[0] <= phase_limit && offsets[0] - offsets[index] <= phase_limit);
        if (complete) begin
            drift = ((longint'(records[8].tx_code[55:16]) - longint'(records[0].tx_code[55:16])) * 65536
                  - longint'(records[8].strobe_at - records[0].strobe_at) * longint'(TRACK_CODE_RATE)) / 65536;
            check_true($sformatf("injected delay drifted by %0d, more than the tolerance", drift),
                       drift > 3 * phase_limit);
        end
    endtask

    task automatic test_track(input bit noisy);
        logic [3:0]         slot;
        logic [31:0]        disc;
        logic signed [15:0] e_c;
        logic signed [15:0] e_p;
        bit                 aligned;
        bit                 complete;
        int                 e_c_limit;
        int                 e_p_limit;
        longint             phase_limit;
        longint             drift;
        logic [9:0]         epoch;
        int                 e_c_worst;
        int                 e_p_worst;
        longint             offset_worst;
        watchdog_cycles = 60000;
        e_c_worst    = 0;
        e_p_worst    = 0;
        offset_worst = 0;

        e_c_limit   = noisy ? 3500 : 1000;
        e_p_limit   = noisy ? 2500 : 1000;
        phase_limit = noisy ? 5243 : 1500;

        // Transmitted signal: carrier near 1/512 cycle a sample, code at about
        // 0.35 chip a cycle plus the aiding of that carrier. A chip rate near
        // a simple fraction of the sample rate would hide sub-sample code
        // errors from the DLL until the chip edges slip by a whole sample.
        fill_code_table(1023, 10'h3FF);
        tx_amplitude = noisy ? 3.0 : 4.0;
        tx_noise     = noisy ? 2.5 : 0.0;
        tx_carr_rate = 32'h0080_0000 + (random32() & 32'hFFFF);
        tx_code_rate = TRACK_CODE_RATE + (tx_carr_rate >> 6);
        source_mode  = SOURCE_SIGNAL;

        set_coh(500);
        set_gains(6, 3, 6);
        set_nominal(TRACK_CODE_RATE);
        set_aid(32'h0000_0400);
        set_carr_rate(tx_carr_rate + 32'd150000);
        set_ctrl(32'h1);

        align_code(aligned);
        if (!aligned)
            return;

        // Close both loops and let them settle
        set_ctrl(32'h7);
        history_known = 1'b0;
        repeat (12)
            wait_dump(1'b0, slot);

        // Locked: errors near zero, and the code phase follows the drifting delay
        records.delete();
        epoch = 10'd500;
        fork
            begin
                for (int index = 0; index < 9; index++) begin
                    tick(1499);
                    strobe(epoch);
                    epoch = 10'(epoch + 1);
                end
            end
            begin
                for (int dump = 0; dump < 26; dump++) begin
                    wait_dump(1'b1, slot);
                    tick(UPDATE_WAIT);
                    reg_read(REG_DISC, disc);
                    e_c = disc[31:16];
                    e_p = disc[15:0];
                    e_c_worst = (e_c > e_c_worst) ? e_c : (-e_c > e_c_worst) ? -e_c : e_c_worst;
                    e_p_worst = (e_p > e_p_worst) ? e_p : (-e_p > e_p_worst) ? -e_p : e_p_worst;
                    check_true($sformatf("locked code error %0d within %0d", e_c, e_c_limit),
                               e_c <= e_c_limit && e_c >= -e_c_limit);
                    check_true($sformatf("locked carrier error %0d within %0d", e_p, e_p_limit),
                               e_p <= e_p_limit && e_p >= -e_p_limit);
                end
            end
        join
        tick(RECORD_LIMIT + 2);

        check_code_offsets(phase_limit, offset_worst, drift, complete);
        if (complete)
            $display("locked: worst e_c %0d, worst e_p %0d, code phase offset spread %0d over a drift of %0d (2^-16 chip)",
                     e_c_worst, e_p_worst, offset_worst, drift);
    endtask

    // ========================================================================
    // Test: tracking at the shortest coherent period
    // ========================================================================

    localparam int PEAK_COH = 64;

    // The newest slot turns as the last pair is written, about TAPS/2 cycles
    // after tap 0 closes, and the code rate follows about 20 cycles after
    // that. Reads of DISC, CARR_RATE and CODE_RATE wait this long after the
    // turn and must finish before the next turn, after which the following
    // update is still 10 cycles away.
    localparam int PEAK_READ_WAIT = 24;

    typedef struct {
        logic [3:0]  slot;
        logic [31:0] disc;
        logic [31:0] carr_rate;
        logic [31:0] code_rate;
        bit          in_time;
    } update_read_t;

    // Loop registers of consecutive dumps, each read between its own update
    // and the next
    task automatic read_updates(input int count, output update_read_t reads [$]);
        update_read_t entry;
        logic [31:0]  status;
        reads.delete();
        for (int dump = 0; dump < count; dump++) begin
            wait_dump(1'b0, entry.slot);
            tick(PEAK_READ_WAIT);
            reg_read(REG_DISC, entry.disc);
            reg_read(REG_CARR_RATE, entry.carr_rate);
            reg_read(REG_CODE_RATE, entry.code_rate);
            reg_read(REG_STATUS, status);
            entry.in_time = status[7:4] == entry.slot;
            reads.push_back(entry);
        end
    endtask

    typedef struct {
        int     updates;
        int     chained;
        int     e_c_worst;
        int     e_p_worst;
        longint e_c_square;
        longint e_p_square;
    } lock_stats_t;

    // Each read update against the history words of its own dump: DISC bit
    // exact, CODE_RATE from its own carrier rate and code error, and
    // CARR_RATE from that of the dump before through both gains
    task automatic check_updates(input update_read_t reads [$], input int e_c_limit,
                                 input int e_p_limit, inout lock_stats_t stats);
        loop_settings_t settings;
        loop_settings_t code_only;
        rte_loop_filter filter;
        epl_t           sums;
        disc_t          expected [$];
        logic [31:0]    carr_step;

        settings  = current_settings();
        code_only = settings;
        code_only.carrier_closed = 1'b0;
        filter    = new();

        foreach (reads[index]) begin
            sums = '0;
            if (reads[index].in_time) begin
                read_word(reads[index].slot, prompt - spacing, sums.ei, sums.eq);
                read_word(reads[index].slot, prompt, sums.pi, sums.pq);
                read_word(reads[index].slot, prompt + spacing, sums.li, sums.lq);
            end
            expected.push_back(discriminate(sums));
        end

        foreach (reads[index]) begin
            logic signed [15:0] e_c;
            logic signed [15:0] e_p;
            if (!reads[index].in_time)
                continue;
            e_c = expected[index].e_c;
            e_p = expected[index].e_p;
            check_equal($sformatf("DISC of slot %0d", reads[index].slot), reads[index].disc, {e_c, e_p});

            filter.write_carr_rate(reads[index].carr_rate);
            filter.update(e_c, e_p, code_only);
            check_equal($sformatf("CODE_RATE of slot %0d", reads[index].slot),
                        reads[index].code_rate, filter.code_rate);

            if (index > 0 && reads[index - 1].in_time && reads[index].slot == 4'(reads[index - 1].slot + 1)) begin
                carr_step = 32'(signed'(expected[index - 1].e_p)) << settings.k1;
                filter.integ     = reads[index - 1].carr_rate - carr_step;
                filter.carr_rate = reads[index - 1].carr_rate;
                filter.update(e_c, e_p, settings);
                check_equal($sformatf("CARR_RATE of slot %0d after slot %0d", reads[index].slot,
                                      reads[index - 1].slot), reads[index].carr_rate, filter.carr_rate);
                stats.chained++;
            end

            check_true($sformatf("locked code error %0d within %0d", e_c, e_c_limit),
                       e_c <= e_c_limit && e_c >= -e_c_limit);
            check_true($sformatf("locked carrier error %0d within %0d", e_p, e_p_limit),
                       e_p <= e_p_limit && e_p >= -e_p_limit);
            stats.updates++;
            stats.e_c_square += longint'(e_c) * longint'(e_c);
            stats.e_p_square += longint'(e_p) * longint'(e_p);
            if (e_c > stats.e_c_worst || -e_c > stats.e_c_worst)
                stats.e_c_worst = (e_c > 0) ? e_c : -e_c;
            if (e_p > stats.e_p_worst || -e_p > stats.e_p_worst)
                stats.e_p_worst = (e_p > 0) ? e_p : -e_p;
        end
    endtask

    task automatic test_track_peak();
        update_read_t reads [$];
        lock_stats_t  stats;
        bit           aligned;
        bit           complete;
        bit           strobes_done;
        int           e_c_limit;
        int           e_p_limit;
        int           e_c_rms;
        int           e_p_rms;
        int           rms_limit;
        longint       phase_limit;
        longint       drift;
        longint       offset_worst;
        logic [3:0]   slot;
        logic [9:0]   epoch;
        watchdog_cycles = 40000;
        stats = '{default: 0};

        // Per-dump noise at this period is about 1,500 rms in either error
        e_c_limit   = 12000;
        e_p_limit   = 7000;
        rms_limit   = 2500;
        phase_limit = 6000;

        // The noisy tracking signal, at the shortest period with gains raised
        // to keep each loop's correction a dump in proportion
        fill_code_table(1023, 10'h3FF);
        tx_amplitude = 3.0;
        tx_noise     = 2.5;
        tx_carr_rate = 32'h0080_0000 + (random32() & 32'hFFFF);
        tx_code_rate = TRACK_CODE_RATE + (tx_carr_rate >> 6);
        source_mode  = SOURCE_SIGNAL;

        set_coh(PEAK_COH);
        set_gains(8, 5, 8);
        set_nominal(TRACK_CODE_RATE);
        set_aid(32'h0000_0400);
        set_carr_rate(tx_carr_rate + 32'd150000);
        set_ctrl(32'h1);

        align_code(aligned);
        if (!aligned)
            return;

        set_ctrl(32'h7);
        history_known = 1'b0;
        repeat (40)
            wait_dump(1'b0, slot);

        // Locked: strobes as in the other tracking tests, and runs of eight
        // consecutive updates checked against their dumps
        records.delete();
        epoch        = 10'd500;
        strobes_done = 1'b0;
        fork
            begin
                for (int index = 0; index < 9; index++) begin
                    tick(1499);
                    strobe(epoch);
                    epoch = 10'(epoch + 1);
                end
                strobes_done = 1'b1;
            end
            begin
                while (!strobes_done) begin
                    read_updates(8, reads);
                    check_updates(reads, e_c_limit, e_p_limit, stats);
                end
            end
        join
        tick(RECORD_LIMIT + 2);

        check_code_offsets(phase_limit, offset_worst, drift, complete);
        e_c_rms = (stats.updates > 0) ? int'($sqrt(real'(stats.e_c_square) / stats.updates)) : 0;
        e_p_rms = (stats.updates > 0) ? int'($sqrt(real'(stats.e_p_square) / stats.updates)) : 0;
        check_true($sformatf("%0d updates checked, %0d of them against the dump before", stats.updates, stats.chained),
                   stats.updates >= 100 && stats.chained >= 80);
        check_true($sformatf("code error %0d rms within %0d", e_c_rms, rms_limit), e_c_rms <= rms_limit);
        check_true($sformatf("carrier error %0d rms within %0d", e_p_rms, rms_limit), e_p_rms <= rms_limit);
        $display("locked at COH_LEN %0d: %0d updates (%0d chained), e_c worst %0d rms %0d, e_p worst %0d rms %0d, code phase offset spread %0d over a drift of %0d (2^-16 chip)",
                 PEAK_COH, stats.updates, stats.chained, stats.e_c_worst, e_c_rms, stats.e_p_worst, e_p_rms, offset_worst, drift);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // Each test runs from its own initial block, which keeps every
    // simulator-generated routine small enough to compile quickly.
    bit started = 1'b0;

    task automatic end_test();
        tick(20);
        check_true("register bus answered within 40 cycles throughout", rb_worst <= ACK_LIMIT);
        $display("longest register access %0d cycles", rb_worst);
        finish_run();
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed))
            random_state = 32'(seed) ^ 32'h2545_F491;
        void'($value$plusargs("test=%s", test_name));

        // A falling edge before the first clock edge, so that the asynchronous
        // reset clears every register from any start state
        #(period_ns * 0.1);
        rst_n = 1'b0;
        tick(4);
        release_reset();
        read_taps();
        started = 1'b1;

        if (test_name != "regs" && test_name != "corr" && test_name != "restart"
            && test_name != "disc" && test_name != "coh64" && test_name != "meas"
            && test_name != "mbist" && test_name != "reset" && test_name != "track_clean"
            && test_name != "track_noisy" && test_name != "track_peak" && test_name != "fast_restart") begin
            fail({"unknown test ", test_name});
            finish_run();
        end
    end

    initial begin
        wait (started);
        if (test_name == "regs") begin
            test_regs();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "corr") begin
            test_corr();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "restart") begin
            test_restart();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "fast_restart") begin
            test_fast_restart();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "disc") begin
            test_disc();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "coh64") begin
            test_coh64();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "meas") begin
            test_meas();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "mbist") begin
            test_mbist();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "reset") begin
            test_reset();
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "track_clean" || test_name == "track_noisy") begin
            test_track(test_name == "track_noisy");
            end_test();
        end
    end

    initial begin
        wait (started);
        if (test_name == "track_peak") begin
            test_track_peak();
            end_test();
        end
    end

endmodule
