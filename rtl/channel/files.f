// ============================================================================
// files.f : channel partition RTL file list
// ============================================================================
rtl/common/rte_reset_sync.sv
rtl/common/rte_clock_gate.sv
rtl/common/rte_sram_256x64.sv
rtl/channel/rte_ch_tables_pkg.sv
rtl/channel/rte_ch_sample_in.sv
rtl/channel/rte_ch_carrier.sv
rtl/channel/rte_ch_code_nco.sv
rtl/channel/rte_ch_code_gen.sv
rtl/channel/rte_ch_correlator.sv
rtl/channel/rte_ch_history.sv
rtl/channel/rte_ch_epl.sv
rtl/channel/rte_ch_log2.sv
rtl/channel/rte_ch_magnitude.sv
rtl/channel/rte_ch_code_disc.sv
rtl/channel/rte_ch_carrier_disc.sv
rtl/channel/rte_ch_aid_mult.sv
rtl/channel/rte_ch_loop.sv
rtl/channel/rte_ch_measure.sv
rtl/channel/rte_ch_mbist.sv
rtl/channel/rte_ch_regs.sv
rtl/channel/rte_channel.sv
