// ============================================================================
// reset_top_tb.sv : rte_top reset from X and its release
// ============================================================================

`timescale 1ns/10ps

module reset_top_tb;

    // Mode of the start from X; the release trials run in both modes
    parameter bit TEST_MODE = 1'b0;

    localparam realtime SAMPLE_PERIOD   = 7.518ns;
    localparam realtime REGISTER_PERIOD = 25ns;
    localparam int      RESET_CYCLES    = 64;
    localparam int      SETTLE          = 16;
    localparam int      RUN_CYCLES      = 1200;
    localparam int      SYNC_STAGES     = 2;
    localparam int      REG_TIMEOUT     = 400;

    localparam logic [15:0] ADDR_ID        = 16'h0000;
    localparam logic [31:0] BLOCK_ID       = 32'h5254_4531;
    localparam logic [11:0] ADDR_CODE_LEN  = 12'h003;
    localparam logic [31:0] CODE_LEN_RESET = 32'd1023;

    logic        clk_smp = 1'b0;
    logic        clk_reg = 1'b0;
    logic        rst_smp_n = 1'b0;
    logic        rst_reg_n = 1'b0;
    logic        test_mode = TEST_MODE;
    logic        reg_req = 1'b0;
    logic [15:0] reg_addr = '0;

    wire         rmt_ready;
    wire  [63:0] res_data;
    wire         res_valid;
    wire         res_last;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    // ========================================================================
    // Clocks
    // ========================================================================
    // Both clocks restart low on the event, so that every release trial sees
    // the same phase between them and the modes compare cycle for cycle.
    event restart_clocks;

    always begin
        fork
            forever #(SAMPLE_PERIOD / 2) clk_smp = !clk_smp;
            @(restart_clocks);
        join_any
        disable fork;
        clk_smp = 1'b0;
    end

    always begin
        fork
            forever #(REGISTER_PERIOD / 2) clk_reg = !clk_reg;
            @(restart_clocks);
        join_any
        disable fork;
        clk_reg = 1'b0;
    end

    // Every other input is held low throughout
    rte_top dut (
        .clk_smp   (clk_smp),
        .clk_reg   (clk_reg),
        .rst_smp_n (rst_smp_n),
        .rst_reg_n (rst_reg_n),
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
        .reg_we    (1'b0),
        .reg_addr  (reg_addr),
        .reg_wdata (32'h0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .test_mode (test_mode),
        .scan_en   (1'b0),
        .scan_in   (40'h0),
        .scan_out  ()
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
        string      names [4] = '{"reg_ack", "rmt_ready", "res_valid", "res_last"};

        controls = {res_last, res_valid, rmt_ready, reg_ack};
        checked++;
        for (int bit_index = 0; bit_index < 4; bit_index++)
            if ($isunknown(controls[bit_index]))
                fail($sformatf("%s cycle %0d: %s is unknown", phase, phase_cycle, names[bit_index]));
        if ($isunknown({reg_rdata, res_data}))
            data_unknown++;
    endtask

    // Sampled just after each falling clk_smp edge, clear of the bench's steps
    always @(negedge clk_smp) begin
        #(SAMPLE_PERIOD / 16);
        phase_cycle++;
        if (sampling)
            check();
    end

    task automatic start_phase(input string name);
        phase       = name;
        phase_cycle = 0;
    endtask

    // ========================================================================
    // Register port
    // ========================================================================
    // Raises a read at the current time and returns the data and the number
    // of falling clk_reg edges until the acknowledge
    task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output int latency);
        reg_req  = 1'b1;
        reg_addr = address;
        latency  = 0;
        do begin
            @(negedge clk_reg);
            if (++latency > REG_TIMEOUT)
                $fatal(1, "no acknowledge for the read of 0x%04h", address);
        end while (reg_ack !== 1'b1);
        data    = reg_rdata;
        reg_req = 1'b0;
        do
            @(negedge clk_reg);
        while (reg_ack !== 1'b0);
    endtask

    // ========================================================================
    // Direct clear
    // ========================================================================
    // A held acknowledge and a high rmt_ready must fall on their reset ports
    // before the next rising edge of their clocks.
    task automatic direct_clear(input bit mode);
        int waited;

        @(negedge clk_reg);
        reg_req  = 1'b1;
        reg_addr = ADDR_ID;
        waited   = 0;
        do begin
            @(negedge clk_reg);
            if (++waited > REG_TIMEOUT)
                $fatal(1, "no acknowledge for the read of ID");
        end while (reg_ack !== 1'b1);
        #(REGISTER_PERIOD / 8) rst_reg_n = 1'b0;
        reg_req = 1'b0;
        #(REGISTER_PERIOD / 4);
        if (reg_ack !== 1'b0)
            fail($sformatf("test_mode %0d: reg_ack is %b a quarter clk_reg cycle into reset, before any clock edge",
                           mode, reg_ack));

        @(negedge clk_smp);
        if (rmt_ready !== 1'b1)
            fail($sformatf("test_mode %0d: rmt_ready is %b before the reset, expected 1", mode, rmt_ready));
        #(SAMPLE_PERIOD / 8) rst_smp_n = 1'b0;
        #(SAMPLE_PERIOD / 4);
        if (rmt_ready !== 1'b0 || res_valid !== 1'b0)
            fail($sformatf("test_mode %0d: rmt_ready %b, res_valid %b a quarter cycle into reset, before any clock edge",
                           mode, rmt_ready, res_valid));
    endtask

    // ========================================================================
    // Release
    // ========================================================================
    // rmt_ready rises at the first edge out of reset, which is edge 1 after
    // the port when its reset passes straight through and two edges later
    // through the synchronizer. A read raised in the first clk_reg cycle after
    // rst_reg_n rises must be served once; its latency is compared between
    // the modes, because the crossing makes its absolute value depend on the
    // phase of the clocks. Every step waits a fixed number of cycles, so both
    // modes see the same phase.
    task automatic release_trial(input bit mode, output int ready_edge, output int latency);
        logic [31:0] data;
        int          unused;

        test_mode = mode;
        -> restart_clocks;
        #(SAMPLE_PERIOD / 4);
        repeat (8) @(negedge clk_smp);

        rst_smp_n  = 1'b1;
        ready_edge = 0;
        for (int edge_index = 1; edge_index <= 8; edge_index++) begin
            @(negedge clk_smp);
            if ($isunknown(rmt_ready))
                fail($sformatf("test_mode %0d: rmt_ready unknown at edge %0d after release", mode, edge_index));
            else if (rmt_ready && ready_edge == 0)
                ready_edge = edge_index;
        end
        if (ready_edge != 1 + (mode ? 0 : SYNC_STAGES))
            fail($sformatf("test_mode %0d: rmt_ready rose at edge %0d after release, expected %0d",
                           mode, ready_edge, 1 + (mode ? 0 : SYNC_STAGES)));

        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_read(ADDR_ID, data, latency);
        if (data !== BLOCK_ID)
            fail($sformatf("test_mode %0d: ID reads 0x%08h after release", mode, data));

        for (int channel = 0; channel < 4; channel++) begin
            reg_read(16'h1000 * (channel + 1) + 16'(ADDR_CODE_LEN), data, unused);
            if (data !== CODE_LEN_RESET)
                fail($sformatf("test_mode %0d: channel %0d CODE_LEN reads 0x%08h after release, expected 0x%08h",
                               mode, channel, data, CODE_LEN_RESET));
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        int ready_edge [2];
        int latency [2];

        // Reset from the first instant, while every register is still X. In
        // test mode the controls must be known before the first clock edge.
        start_phase($sformatf("test_mode %0d reset", TEST_MODE));
        if (TEST_MODE) begin
            #(SAMPLE_PERIOD / 8);
            check();
            sampling = 1'b1;
        end
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge clk_smp);
            if (cycle == RESET_CYCLES - SETTLE)
                sampling = 1'b1;
        end

        // The reset spans about 19 clk_reg cycles
        rst_smp_n = 1'b1;
        rst_reg_n = 1'b1;
        start_phase($sformatf("test_mode %0d run", TEST_MODE));
        repeat (RUN_CYCLES) @(negedge clk_smp);

        for (int mode = 0; mode < 2; mode++) begin
            start_phase($sformatf("test_mode %0d clear", mode));
            test_mode = mode;
            direct_clear(mode);
            start_phase($sformatf("test_mode %0d release", mode));
            release_trial(mode, ready_edge[mode], latency[mode]);
        end

        // The register side leaves reset two clk_reg edges earlier in test mode
        if (latency[1] >= latency[0])
            fail($sformatf("first read acknowledged after %0d clk_reg cycles with test_mode 1, not fewer than the %0d with test_mode 0",
                           latency[1], latency[0]));

        $display("%0d samples of reg_ack, rmt_ready, res_valid and res_last, %0d with data outputs unknown (not checked)",
                 checked, data_unknown);
        $display("rmt_ready rose at edge %0d after release with test_mode 0, at edge %0d with test_mode 1",
                 ready_edge[0], ready_edge[1]);
        $display("first read acknowledged after %0d clk_reg cycles with test_mode 0, %0d with test_mode 1",
                 latency[0], latency[1]);
        if (errors == 0)
            $display("RESET CHECK PASS: rte_top, from X with test_mode %0d", TEST_MODE);
        else
            $display("RESET CHECK FAIL: rte_top, from X with test_mode %0d, %0d errors", TEST_MODE, errors);
        $finish;
    end

endmodule
