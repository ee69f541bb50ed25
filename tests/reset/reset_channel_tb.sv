// ============================================================================
// reset_channel_tb.sv : rte_channel controls known after reset from X
// ============================================================================

`timescale 1ns/10ps

module reset_channel_tb;

    localparam realtime PERIOD       = 7.518ns;
    localparam int  RESET_CYCLES = 16;
    localparam int  SETTLE       = 4;
    localparam int  RUN_CYCLES   = 400;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        ms_valid;
    wire [63:0] ms_data;
    wire [1:0]  mb_fail;

    always #(PERIOD / 2) clk = !clk;

    // Every input but the clock and reset is held low throughout
    rte_channel dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'h0),
        .scan_out   (),
        .smp_i      (4'h0),
        .smp_q      (4'h0),
        .rb_req     (1'b0),
        .rb_we      (1'b0),
        .rb_addr    (12'h0),
        .rb_wdata   (32'h0),
        .rb_ack     (rb_ack),
        .rb_rdata   (rb_rdata),
        .ep_strobe  (1'b0),
        .ep_number  (10'h0),
        .ms_valid   (ms_valid),
        .ms_data    (ms_data),
        .mb_active  (1'b0),
        .mb_bist_en (1'b0),
        .mb_men     (1'b0),
        .mb_wen     (1'b0),
        .mb_ren     (1'b0),
        .mb_addr    (8'h0),
        .mb_din     (1'b0),
        .mb_check   (1'b0),
        .mb_expect  (1'b0),
        .mb_clear   (1'b0),
        .mb_fail    (mb_fail)
    );

    int errors = 0;
    int checked = 0;
    int data_unknown = 0;

    task automatic check(input string phase, input int cycle);
        logic [3:0] controls;
        string      names [4] = '{"rb_ack", "ms_valid", "mb_fail[0]", "mb_fail[1]"};

        controls = {mb_fail, ms_valid, rb_ack};
        checked++;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if ($isunknown(controls[bit_index])) begin
                if (errors < 20)
                    $error("%s cycle %0d: %s is unknown", phase, cycle, names[bit_index]);
                errors++;
            end
        end
        if ($isunknown({rb_rdata, ms_data}))
            data_unknown++;
    endtask

    initial begin
        // Reset from the first instant, while every register is still X
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle >= RESET_CYCLES - SETTLE)
                check("reset", cycle);
        end

        rst_n = 1'b1;
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            @(negedge clk);
            check("run", cycle);
        end

        $display("%0d samples of rb_ack, ms_valid and mb_fail, %0d with data outputs unknown (not checked)",
                 checked, data_unknown);
        if (errors == 0)
            $display("RESET CHECK PASS: rte_channel");
        else
            $display("RESET CHECK FAIL: rte_channel, %0d unknown control bits", errors);
        $finish;
    end

endmodule
