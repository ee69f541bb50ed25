// ============================================================================
// mbist_flat_tb.sv : MBIST of all ten SRAMs on the flat netlist
// ============================================================================

`timescale 1ns/10ps

module mbist_flat_tb;

    localparam realtime SAMPLE_PERIOD   = 7.518ns;
    localparam realtime REGISTER_PERIOD = 25ns;
    localparam int      RESET_CYCLES    = 64;
    localparam int      REG_TIMEOUT     = 400;

    localparam logic [15:0] ADDR_ID         = 16'h0000;
    localparam logic [15:0] ADDR_STATUS     = 16'h0003;
    localparam logic [15:0] ADDR_MBIST_CTRL = 16'h0020;
    localparam logic [15:0] ADDR_MBIST_FAIL = 16'h0021;
    localparam logic [15:0] ADDR_REVISION   = 16'h0022;
    localparam logic [15:0] ADDR_ECO_SPARE  = 16'h0023;
    localparam logic [31:0] BLOCK_ID        = 32'h5254_4531;
`ifdef ECO_CAPTURE
    localparam logic [31:0] REVISION        = 32'h0000_0102;
`else
    localparam logic [31:0] REVISION        = 32'h0000_0101;
`endif

    localparam int STATUS_BUSY = 1;
    localparam int STATUS_DONE = 2;
    localparam int STATUS_PASS = 3;

    // March C- is ten accesses a word. Around each BIST_EN change the
    // controller holds mb_active for at least four cycles and both memory
    // enables low for one cycle on either side, which sets the shortest busy
    // window. The specification gives no longest one; the margin covers the
    // controller's own steps (2,574 cycles in the RTL) and still catches a
    // stall or a second pass.
    localparam int SRAMS          = 10;
    localparam int MARCH_ACCESSES = 256 * 10;
    localparam int BUSY_MINIMUM   = 4 + 1 + MARCH_ACCESSES + 1 + 4;
    localparam int BUSY_MARGIN    = 16;
    localparam int BUSY_MAXIMUM   = BUSY_MINIMUM + BUSY_MARGIN;

    // ========================================================================
    // Design
    // ========================================================================
    logic        clk_smp = 1'b0;
    logic        clk_reg = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;

    wire         rmt_ready;
    wire  [63:0] res_data;
    wire         res_valid;
    wire         res_last;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    always #(SAMPLE_PERIOD / 2) clk_smp = !clk_smp;
    always #(REGISTER_PERIOD / 2) clk_reg = !clk_reg;

    rte_top dut (
        .clk_smp   (clk_smp),
        .clk_reg   (clk_reg),
        .rst_smp_n (rst_n),
        .rst_reg_n (rst_n),
        .smp_ch0_i (4'h0),
        .smp_ch0_q (4'h0),
        .smp_ch1_i (4'h0),
        .smp_ch1_q (4'h0),
        .smp_ch2_i (4'h0),
        .smp_ch2_q (4'h0),
        .smp_ch3_i (4'h0),
        .smp_ch3_q (4'h0),
        .rmt_data  (64'h0),
        .rmt_valid (1'b0),
        .rmt_ready (rmt_ready),
        .res_data  (res_data),
        .res_valid (res_valid),
        .res_last  (res_last),
        .res_ready (1'b0),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (40'h0),
        .scan_out  ()
    );

    // ========================================================================
    // Stuck cells of the self-test
    // ========================================================================
    // One cell in each of two SRAMs, by MBIST_FAIL bit, address, bit and
    // stuck value. Needs the copy of the SRAM core model that takes these
    // parameters.
    localparam int STUCK_COUNT                = 2;
    localparam int STUCK_FLAGS     [STUCK_COUNT] = '{5, 9};
    localparam int STUCK_ADDRESSES [STUCK_COUNT] = '{165, 60};
    localparam int STUCK_BITS      [STUCK_COUNT] = '{37, 12};
    localparam int STUCK_VALUES    [STUCK_COUNT] = '{1, 0};

`ifdef STUCK_CELLS
    defparam dut.u_ch2.\u_history.u_sram_odd.u_macro .i_SRAM_1P_behavioral_bm_bist.STUCK_ADDRESS = STUCK_ADDRESSES[0];
    defparam dut.u_ch2.\u_history.u_sram_odd.u_macro .i_SRAM_1P_behavioral_bm_bist.STUCK_BIT     = STUCK_BITS[0];
    defparam dut.u_ch2.\u_history.u_sram_odd.u_macro .i_SRAM_1P_behavioral_bm_bist.STUCK_VALUE   = STUCK_VALUES[0];
    defparam dut.\u_epoch_tags.u_remote_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.STUCK_ADDRESS = STUCK_ADDRESSES[1];
    defparam dut.\u_epoch_tags.u_remote_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.STUCK_BIT     = STUCK_BITS[1];
    defparam dut.\u_epoch_tags.u_remote_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.STUCK_VALUE   = STUCK_VALUES[1];
`endif

    // ========================================================================
    // SRAM names by MBIST_FAIL bit
    // ========================================================================
    function automatic string sram_name(int index);
        if (index < 8)
            return $sformatf("channel %0d history SRAM %0d (u_ch%0d u_history.u_sram_%s)",
                             index / 2, index % 2, index / 2, index % 2 ? "odd" : "even");
        return index == 8 ? "local tag SRAM (u_epoch_tags.u_local_sram)"
                          : "remote tag SRAM (u_epoch_tags.u_remote_sram)";
    endfunction

`ifdef ECO_CAPTURE
    // ========================================================================
    // First-fail capture in ECO_SPARE
    // ========================================================================
    // Fields and march order as the interface specification gives them in
    // section 5.1. Each element's reads hold all zeros or all ones.
    localparam int HISTORY_LATENCY = 4;
    localparam int TAG_LATENCY     = 3;

    typedef struct {
        int element;
        int write;
        int address;
    } march_command_t;

    // Command at a position of the march; past the last one the controller
    // holds element 5, address 255 and a read
    function automatic march_command_t march_command(int position);
        int offset;

        if (position >= MARCH_ACCESSES)
            return '{5, 0, 255};
        if (position < 256)
            return '{0, 1, position};
        if (position >= 2304)
            return '{5, 0, position - 2304};
        offset = position - 256;
        if (offset < 1024)
            return '{1 + offset / 512, offset % 2, (offset % 512) / 2};
        offset -= 1024;
        return '{3 + offset / 512, offset % 2, 255 - (offset % 512) / 2};
    endfunction

    // Position of the first read of an address that expects the opposite of
    // the stuck value
    function automatic int first_failing_read(int address, int stuck_value);
        int read_positions [5] = '{256 + 2 * address, 768 + 2 * address, 1280 + 2 * (255 - address),
                                   1792 + 2 * (255 - address), 2304 + address};
        int read_values    [5] = '{0, 1, 0, 1, 0};

        for (int read = 0; read < 5; read++)
            if (read_values[read] != stuck_value)
                return read_positions[read];
        return -1;
    endfunction

    function automatic int compare_latency(int flag);
        return flag < 8 ? HISTORY_LATENCY : TAG_LATENCY;
    endfunction

    function automatic logic [31:0] capture_word(int flag, march_command_t command);
        return {1'b1, 3'b0, 4'(flag), 1'b0, 3'(command.element), 3'b0, 1'(command.write),
                8'b0, 8'(command.address)};
    endfunction

    // Expected ECO_SPARE after the run: the flag seen first, the lowest
    // index on a tie, with the command of that cycle; 0 when nothing fails
    function automatic logic [31:0] expected_capture(output int flag, output int read_position);
        int first = -1;

        flag = -1;
        read_position = -1;
`ifdef STUCK_CELLS
        for (int index = 0; index < STUCK_COUNT; index++) begin
            int read = first_failing_read(STUCK_ADDRESSES[index], STUCK_VALUES[index]);
            int seen = read + compare_latency(STUCK_FLAGS[index]);

            if (read >= 0 && (first < 0 || seen < first || (seen == first && STUCK_FLAGS[index] < flag))) begin
                first         = seen;
                flag          = STUCK_FLAGS[index];
                read_position = read;
            end
        end
`endif
        if (first < 0)
            return 32'h0;
        return capture_word(flag, march_command(first));
    endfunction

    function automatic string command_text(march_command_t command);
        return $sformatf("element %0d, %s of address %0d", command.element,
                         command.write ? "write" : "read", command.address);
    endfunction
`endif

    // ========================================================================
    // Register port
    // ========================================================================
    int      errors = 0;
    realtime req_time;
    realtime ack_time;

    task automatic fail(input string message);
        $error("%s", message);
        errors++;
    endtask

    task automatic reg_access(input logic we, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
        int waited;

        @(negedge clk_reg);
        reg_req   = 1'b1;
        reg_we    = we;
        reg_addr  = address;
        reg_wdata = wdata;
        req_time  = $realtime;

        waited = 0;
        do begin
            @(negedge clk_reg);
            if ($isunknown(reg_ack))
                fail($sformatf("reg_ack unknown during the access of 0x%04h", address));
            if (++waited > REG_TIMEOUT)
                $fatal(1, "no acknowledge for %s of 0x%04h", we ? "write" : "read", address);
        end while (reg_ack !== 1'b1);
        rdata    = reg_rdata;
        ack_time = $realtime;
        if ($isunknown(rdata))
            fail($sformatf("read data 0x%08h of 0x%04h holds unknown bits", rdata, address));

        reg_req = 1'b0;
        waited  = 0;
        do begin
            @(negedge clk_reg);
            if (++waited > REG_TIMEOUT)
                $fatal(1, "reg_ack stuck high after 0x%04h", address);
        end while (reg_ack !== 1'b0);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'h0, data);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    // ========================================================================
    // Busy window on rmt_ready
    // ========================================================================
    // With no remote record waiting, rmt_ready is low exactly while MBIST is
    // busy, which times the run to the cycle at a port.
    longint cycle = 0;
    bit     watching = 1'b0;
    longint fall_cycle = -1;
    longint rise_cycle = -1;
    int     ready_unknown = 0;

    always @(negedge clk_smp) begin
        cycle++;
        if (watching) begin
            if ($isunknown(rmt_ready)) begin
                if (ready_unknown == 0)
                    fail($sformatf("rmt_ready unknown at cycle %0d", cycle));
                ready_unknown++;
            end else if (!rmt_ready && fall_cycle < 0) begin
                fall_cycle = cycle;
            end else if (rmt_ready && fall_cycle >= 0 && rise_cycle < 0) begin
                rise_cycle = cycle;
            end
        end
    end

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] fail_flags;
        realtime     start_req;
        realtime     start_ack;
        realtime     last_busy_req;
        int          polls;
        int          failed;
        longint      busy_cycles;

        // Reset from X
        repeat (RESET_CYCLES) @(negedge clk_smp);
        rst_n = 1'b1;
        repeat (16) @(negedge clk_reg);

        reg_read(ADDR_ID, data);
        if (data !== BLOCK_ID)
            fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, BLOCK_ID));
        reg_read(ADDR_REVISION, data);
        if (data !== REVISION)
            fail($sformatf("REVISION reads 0x%08h, expected 0x%08h", data, REVISION));
        reg_read(ADDR_ECO_SPARE, data);
        if (data !== 32'h0)
            fail($sformatf("ECO_SPARE reads 0x%08h, expected 0", data));
        reg_read(ADDR_STATUS, data);
        if (data !== 32'h0)
            fail($sformatf("STATUS reads 0x%08h before the start, expected 0", data));
        @(negedge clk_smp);
        if (rmt_ready !== 1'b1)
            fail($sformatf("rmt_ready is %b before the start, expected 1", rmt_ready));

        // Start
        watching = 1'b1;
        reg_write(ADDR_MBIST_CTRL, 32'h1);
        start_req = req_time;
        start_ack = ack_time;
        $display("MBIST started at %0.1f ns", start_ack);

        // Poll to the end
        polls         = 0;
        last_busy_req = start_req;
        forever begin
            reg_read(ADDR_STATUS, status);
            polls++;
            if (!status[STATUS_BUSY])
                break;
            if (status[STATUS_DONE] || status[STATUS_PASS])
                fail($sformatf("STATUS 0x%08h while busy: done or pass set", status));
            last_busy_req = req_time;
            if (ack_time - start_ack > 4 * BUSY_MAXIMUM * SAMPLE_PERIOD)
                $fatal(1, "MBIST still busy after %0.1f us", (ack_time - start_ack) / 1000.0);
        end
        watching = 1'b0;
        if (polls < 2)
            fail("STATUS never read busy after the start");
        $display("STATUS 0x%08h after %0d polls; busy seen from %0.1f ns to %0.1f ns, done seen at %0.1f ns",
                 status, polls, start_ack, last_busy_req, ack_time);

        // Busy window in cycles
        busy_cycles = rise_cycle - fall_cycle;
        if (fall_cycle < 0 || rise_cycle < 0) begin
            fail("rmt_ready never marked the busy window");
        end else begin
            $display("busy window: %0d clk_smp cycles (%0.2f us), allowed %0d to %0d",
                     busy_cycles, busy_cycles * SAMPLE_PERIOD / 1000.0, BUSY_MINIMUM, BUSY_MAXIMUM);
            if (busy_cycles < BUSY_MINIMUM || busy_cycles > BUSY_MAXIMUM)
                fail($sformatf("busy window of %0d cycles outside %0d to %0d",
                               busy_cycles, BUSY_MINIMUM, BUSY_MAXIMUM));
        end

        // Fail flags
        reg_read(ADDR_MBIST_FAIL, fail_flags);
        failed = 0;
        for (int index = 0; index < SRAMS; index++) begin
            if (fail_flags[index] !== 1'b0) begin
                $display("SRAM FAIL: MBIST_FAIL bit %0d, %s", index, sram_name(index));
                failed++;
            end
        end
        if (fail_flags[31:SRAMS] !== '0)
            fail($sformatf("MBIST_FAIL 0x%08h sets bits above %0d", fail_flags, SRAMS - 1));
        if (!status[STATUS_DONE])
            fail($sformatf("STATUS 0x%08h after the run: done not set", status));
        if (status[STATUS_PASS] !== (failed == 0))
            fail($sformatf("STATUS.mbist_pass is %b with %0d SRAMs failed", status[STATUS_PASS], failed));

`ifdef ECO_CAPTURE
        // First-fail capture
        begin
            logic [31:0]    capture;
            logic [31:0]    expected;
            int             flag;
            int             read_position;
            march_command_t command;

            reg_read(ADDR_ECO_SPARE, capture);
            expected = expected_capture(flag, read_position);
            command  = '{int'(capture[22:20]), int'(capture[16]), int'(capture[7:0])};
            if (capture[31] === 1'b1)
                $display("ECO_SPARE 0x%08h: VALID 1, SRAM %0d, %s", capture, capture[27:24],
                         command_text(command));
            else
                $display("ECO_SPARE 0x%08h: VALID %b", capture, capture[31]);
            if (capture !== expected) begin
                fail($sformatf("ECO_SPARE reads 0x%08h, expected 0x%08h", capture, expected));
            end else if (flag >= 0) begin
                $display("ECO CAPTURE PASS: SRAM %0d, %s, the failing read %0d commands earlier is %s",
                         flag, command_text(command), compare_latency(flag),
                         command_text(march_command(read_position)));
            end else begin
                $display("ECO CAPTURE PASS: nothing captured, as no SRAM failed");
            end
        end
`endif

        if (failed != 0)
            fail($sformatf("%0d of %0d SRAMs failed the march", failed, SRAMS));
        if (errors == 0)
            $display("MBIST FLAT PASS: %0d of %0d SRAMs pass, busy %0d cycles", SRAMS, SRAMS, busy_cycles);
        else
            $display("MBIST FLAT FAIL: %0d SRAMs failed, %0d errors", failed, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(200us);
        $fatal(1, "MBIST bench did not finish");
    end

endmodule
