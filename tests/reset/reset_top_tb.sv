// ============================================================================
// reset_top_tb.sv : rte_top controls known after reset from X
// ============================================================================

`timescale 1ns/10ps

module reset_top_tb;

    localparam realtime SAMPLE_PERIOD   = 7.518ns;
    localparam realtime REGISTER_PERIOD = 25ns;
    localparam int  RESET_CYCLES    = 64;
    localparam int  SETTLE          = 16;
    localparam int  RUN_CYCLES      = 1200;

    logic clk_smp = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_n = 1'b0;

    wire        rmt_ready;
    wire [63:0] res_data;
    wire        res_valid;
    wire        res_last;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    always #(SAMPLE_PERIOD / 2) clk_smp = !clk_smp;
    always #(REGISTER_PERIOD / 2) clk_reg = !clk_reg;

    // Every input but the clocks and resets is held low throughout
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
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (16'h0),
        .reg_wdata (32'h0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (40'h0),
        .scan_out  ()
    );

    int errors = 0;
    int checked = 0;
    int data_unknown = 0;

    task automatic check(input string phase, input int cycle);
        logic [3:0] controls;
        string      names [4] = '{"reg_ack", "rmt_ready", "res_valid", "res_last"};

        controls = {res_last, res_valid, rmt_ready, reg_ack};
        checked++;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if ($isunknown(controls[bit_index])) begin
                if (errors < 20)
                    $error("%s cycle %0d: %s is unknown", phase, cycle, names[bit_index]);
                errors++;
            end
        end
        if ($isunknown({reg_rdata, res_data}))
            data_unknown++;
    endtask

    // Cycles are counted on clk_smp; the reset spans about 19 clk_reg cycles
    // and the checks before its release cover the last five of them.
    initial begin
        // Reset from the first instant, while every register is still X
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge clk_smp);
            if (cycle >= RESET_CYCLES - SETTLE)
                check("reset", cycle);
        end

        rst_n = 1'b1;
        for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            @(negedge clk_smp);
            check("run", cycle);
        end

        $display("%0d samples of reg_ack, rmt_ready, res_valid and res_last, %0d with data outputs unknown (not checked)",
                 checked, data_unknown);
        if (errors == 0)
            $display("RESET CHECK PASS: rte_top");
        else
            $display("RESET CHECK FAIL: rte_top, %0d unknown control bits", errors);
        $finish;
    end

endmodule
