// ============================================================================
// files.f : top-level RTL and the wrappers it uses
// ============================================================================
rtl/common/rte_sync2.sv
rtl/common/rte_reset_sync.sv
rtl/common/rte_clock_gate.sv
rtl/common/rte_revision_bit.sv
rtl/common/rte_sram_256x32.sv
rtl/top/rte_reg_port.sv
rtl/top/rte_reg_bus.sv
rtl/top/rte_time_base.sv
rtl/top/rte_meas_collect.sv
rtl/top/rte_remote_rx.sv
rtl/top/rte_epoch_tags.sv
rtl/top/rte_diff.sv
rtl/top/rte_multiplier.sv
rtl/top/rte_divider.sv
rtl/top/rte_kalman.sv
rtl/top/rte_result_tx.sv
rtl/top/rte_mbist.sv
rtl/top/rte_top.sv
