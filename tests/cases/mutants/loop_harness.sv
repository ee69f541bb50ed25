// ============================================================================
// loop_harness.sv : channel loop filters behind the channel's reset synchronizer
// ============================================================================

module rte_ch_loop_harness (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               carrier_closed,
    input  logic               code_closed,
    input  logic [3:0]         gain_k1,
    input  logic [3:0]         gain_k2,
    input  logic [3:0]         gain_kc,
    input  logic [31:0]        code_rate_nom,
    input  logic [15:0]        code_aid,
    input  logic               rate_write,
    input  logic [31:0]        write_data,
    input  logic signed [15:0] code_error,
    input  logic               code_error_valid,
    input  logic [15:0]        carrier_error,
    output logic [31:0]        disc,
    output logic [31:0]        carr_rate,
    output logic [31:0]        code_rate,
    output logic [31:0]        carr_rate_nco,
    output logic [31:0]        code_rate_nco,
    output logic               rates_applied
);

    logic rst_sync_n;

    rte_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_sync_n)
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

endmodule
