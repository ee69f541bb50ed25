// ============================================================================
// reset_channel_tb.sv : rte_channel reset from X and its release
// ============================================================================

`timescale 1ns/10ps

module reset_channel_tb;

    // Mode of the start from X; the release trials run in both modes
    parameter bit TEST_MODE = 1'b0;

    localparam realtime PERIOD       = 7.518ns;
    localparam int      RESET_CYCLES = 16;
    localparam int      SETTLE       = 4;
    localparam int      RUN_CYCLES   = 400;
    localparam int      SYNC_STAGES  = 2;
    localparam int      ACK_TIMEOUT  = 40;

    localparam logic [11:0] ADDR_CODE_LEN  = 12'h003;
    localparam logic [31:0] CODE_LEN_RESET = 32'd1023;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = TEST_MODE;
    logic        rb_req = 1'b0;
    logic [11:0] rb_addr = '0;
    logic        mb_active = 1'b0;
    logic        mb_bist_en = 1'b0;
    logic        mb_men = 1'b0;
    logic        mb_wen = 1'b0;
    logic        mb_ren = 1'b0;
    logic [7:0]  mb_addr = '0;
    logic        mb_din = 1'b0;
    logic        mb_check = 1'b0;
    logic        mb_expect = 1'b0;

    wire         rb_ack;
    wire  [31:0] rb_rdata;
    wire         ms_valid;
    wire  [63:0] ms_data;
    wire  [1:0]  mb_fail;

    always #(PERIOD / 2) clk = !clk;

    // Every other input is held low throughout
    rte_channel dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (1'b0),
        .scan_in    (8'h0),
        .scan_out   (),
        .smp_i      (4'h0),
        .smp_q      (4'h0),
        .rb_req     (rb_req),
        .rb_we      (1'b0),
        .rb_addr    (rb_addr),
        .rb_wdata   (32'h0),
        .rb_ack     (rb_ack),
        .rb_rdata   (rb_rdata),
        .ep_strobe  (1'b0),
        .ep_number  (10'h0),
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
        .mb_clear   (1'b0),
        .mb_fail    (mb_fail)
    );

    // ========================================================================
    // Control outputs
    // ========================================================================
    int    errors = 0;
    int    checked = 0;
    int    data_unknown = 0;
    bit    sampling = 1'b0;
    string phase;
    int    phase_cycle = 0;

    task automatic fail(input string message);
        if (errors < 20)
            $error("%s", message);
        errors++;
    endtask

    task automatic check();
        logic [3:0] controls;
        string      names [4] = '{"rb_ack", "ms_valid", "mb_fail[0]", "mb_fail[1]"};

        controls = {mb_fail, ms_valid, rb_ack};
        checked++;
        for (int bit_index = 0; bit_index < 4; bit_index++)
            if ($isunknown(controls[bit_index]))
                fail($sformatf("%s cycle %0d: %s is unknown", phase, phase_cycle, names[bit_index]));
        if ($isunknown({rb_rdata, ms_data}))
            data_unknown++;
    endtask

    // Sampled just after each falling edge, clear of the bench's own steps
    always @(negedge clk) begin
        #(PERIOD / 16);
        phase_cycle++;
        if (sampling)
            check();
    end

    task automatic start_phase(input string name);
        phase       = name;
        phase_cycle = 0;
    endtask

    // ========================================================================
    // Direct clear
    // ========================================================================
    // Both fail flags are set by a BIST read that misses its background, and
    // the reset port must clear them before the next rising clock edge.
    task automatic direct_clear(input bit mode);
        @(negedge clk);
        mb_active = 1'b1;
        repeat (4) @(negedge clk);
        mb_bist_en = 1'b1;
        repeat (2) @(negedge clk);
        mb_men = 1'b1;
        mb_wen = 1'b1;
        mb_din = 1'b0;
        @(negedge clk);
        mb_wen    = 1'b0;
        mb_ren    = 1'b1;
        mb_check  = 1'b1;
        mb_expect = 1'b1;
        @(negedge clk);
        mb_men   = 1'b0;
        mb_ren   = 1'b0;
        mb_check = 1'b0;
        repeat (6) @(negedge clk);
        if (mb_fail !== 2'b11)
            fail($sformatf("test_mode %0d: mb_fail is %b after a failing BIST read, expected 11", mode, mb_fail));

        #(PERIOD / 8) rst_n = 1'b0;
        {mb_active, mb_bist_en, mb_expect} = '0;
        #(PERIOD / 4);
        if (mb_fail !== 2'b00)
            fail($sformatf("test_mode %0d: mb_fail is %b a quarter cycle into reset, before any clock edge",
                           mode, mb_fail));
    endtask

    // ========================================================================
    // Release
    // ========================================================================
    // The reset port rises at a falling clock edge and a read of CODE_LEN is
    // offered for the cycle that ends at rising edge OFFSET after it. A
    // channel in reset answers no request.
    task automatic release_trial(input bit mode, input int offset, output bit served);
        @(negedge clk);
        rst_n     = 1'b0;
        test_mode = mode;
        repeat (4) @(negedge clk);

        rst_n   = 1'b1;
        rb_addr = ADDR_CODE_LEN;
        for (int edge_index = 1; edge_index <= offset; edge_index++) begin
            rb_req = (edge_index == offset);
            @(negedge clk);
        end
        rb_req = 1'b0;

        served = 1'b0;
        for (int cycle = 0; cycle <= ACK_TIMEOUT && !served; cycle++) begin
            if (rb_ack === 1'b1) begin
                served = 1'b1;
                if (rb_rdata !== CODE_LEN_RESET)
                    fail($sformatf("test_mode %0d: CODE_LEN reads 0x%08h after release, expected 0x%08h",
                                   mode, rb_rdata, CODE_LEN_RESET));
            end
            @(negedge clk);
        end
    endtask

    // The first edge that serves a request is edge 1 when the port's reset
    // passes straight through, and two edges later through the synchronizer.
    task automatic release_check(input bit mode, output int first_served);
        int expected;
        bit served;

        expected     = 1 + (mode ? 0 : SYNC_STAGES);
        first_served = 0;
        start_phase($sformatf("test_mode %0d release", mode));
        for (int offset = 1; offset <= SYNC_STAGES + 2; offset++) begin
            release_trial(mode, offset, served);
            if (served && first_served == 0)
                first_served = offset;
            if (served != (offset >= expected))
                fail($sformatf("test_mode %0d: request at edge %0d after release %s",
                               mode, offset, served ? "served" : "not served"));
        end
        if (first_served != expected)
            fail($sformatf("test_mode %0d: first request served at edge %0d, expected %0d",
                           mode, first_served, expected));
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        int first_served [2];

        // Reset from the first instant, while every register is still X. In
        // test mode the controls must be known before the first clock edge.
        start_phase($sformatf("test_mode %0d reset", TEST_MODE));
        if (TEST_MODE) begin
            #(PERIOD / 4);
            check();
            sampling = 1'b1;
        end
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle == RESET_CYCLES - SETTLE)
                sampling = 1'b1;
        end

        rst_n = 1'b1;
        start_phase($sformatf("test_mode %0d run", TEST_MODE));
        repeat (RUN_CYCLES) @(negedge clk);

        for (int mode = 0; mode < 2; mode++) begin
            start_phase($sformatf("test_mode %0d clear", mode));
            test_mode = mode;
            direct_clear(mode);
            release_check(mode, first_served[mode]);
        end

        $display("%0d samples of rb_ack, ms_valid and mb_fail, %0d with data outputs unknown (not checked)",
                 checked, data_unknown);
        $display("first request served at edge %0d after release with test_mode 0, at edge %0d with test_mode 1",
                 first_served[0], first_served[1]);
        if (errors == 0)
            $display("RESET CHECK PASS: rte_channel, from X with test_mode %0d", TEST_MODE);
        else
            $display("RESET CHECK FAIL: rte_channel, from X with test_mode %0d, %0d errors", TEST_MODE, errors);
        $finish;
    end

endmodule
