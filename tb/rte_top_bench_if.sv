// ============================================================================
// rte_top_bench_if.sv : port signals of the top testbench
// ============================================================================

interface rte_top_bench_if;

    logic        clk_smp = 1'b0;
    logic        clk_reg = 1'b0;
    logic        rst_smp_n;
    logic        rst_reg_n;

    logic [3:0]  smp_i [4];
    logic [3:0]  smp_q [4];

    logic [63:0] rmt_data;
    logic        rmt_valid;
    logic        rmt_ready;

    logic [63:0] res_data;
    logic        res_valid;
    logic        res_last;
    logic        res_ready;

    logic        reg_req;
    logic        reg_we;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    // Cycle counts of both clocks
    longint      cycle;
    longint      reg_edge;

endinterface
