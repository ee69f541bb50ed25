{
  "top": "rte_top",
  "files": [
    "build/eco/src/rtl/common/rte_reset_sync.sv",
    "build/eco/src/rtl/common/rte_clock_gate.sv",
    "build/eco/src/rtl/common/rte_sram_256x64.sv",
    "build/eco/src/rtl/channel/rte_ch_tables_pkg.sv",
    "build/eco/src/rtl/channel/rte_ch_sample_in.sv",
    "build/eco/src/rtl/channel/rte_ch_carrier.sv",
    "build/eco/src/rtl/channel/rte_ch_code_nco.sv",
    "build/eco/src/rtl/channel/rte_ch_code_gen.sv",
    "build/eco/src/rtl/channel/rte_ch_correlator.sv",
    "build/eco/src/rtl/channel/rte_ch_history.sv",
    "build/eco/src/rtl/channel/rte_ch_epl.sv",
    "build/eco/src/rtl/channel/rte_ch_log2.sv",
    "build/eco/src/rtl/channel/rte_ch_magnitude.sv",
    "build/eco/src/rtl/channel/rte_ch_code_disc.sv",
    "build/eco/src/rtl/channel/rte_ch_carrier_disc.sv",
    "build/eco/src/rtl/channel/rte_ch_aid_mult.sv",
    "build/eco/src/rtl/channel/rte_ch_loop.sv",
    "build/eco/src/rtl/channel/rte_ch_measure.sv",
    "build/eco/src/rtl/channel/rte_ch_mbist.sv",
    "build/eco/src/rtl/channel/rte_ch_regs.sv",
    "build/eco/src/rtl/channel/rte_channel.sv",
    "build/eco/src/rtl/common/rte_sync2.sv",
    "build/eco/src/rtl/common/rte_revision_bit.sv",
    "build/eco/src/rtl/common/rte_sram_256x32.sv",
    "build/eco/src/rtl/top/rte_reg_port.sv",
    "build/eco/src/rtl/top/rte_reg_bus.sv",
    "build/eco/src/rtl/top/rte_time_base.sv",
    "build/eco/src/rtl/top/rte_meas_collect.sv",
    "build/eco/src/rtl/top/rte_remote_rx.sv",
    "build/eco/src/rtl/top/rte_epoch_tags.sv",
    "build/eco/src/rtl/top/rte_diff.sv",
    "build/eco/src/rtl/top/rte_multiplier.sv",
    "build/eco/src/rtl/top/rte_divider.sv",
    "build/eco/src/rtl/top/rte_kalman.sv",
    "build/eco/src/rtl/top/rte_result_tx.sv",
    "build/eco/src/rtl/top/rte_mbist.sv",
    "build/eco/src/rtl/top/rte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rte_top_tb",
    "files": [
      "build/eco/src/model/rte_model_pkg.sv",
      "build/eco/src/tb/rte_sram_fault_pkg.sv",
      "build/eco/src/tb/rte_top_bench_if.sv",
      "build/eco/src/tb/rte_top_bench_pkg.sv",
      "build/eco/src/tb/rte_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=history",
      "+test=remote",
      "+test=aging",
      "+test=mbist",
      "+test=reset_smp",
      "+test=reset_reg",
      "+test=workload_peak",
      "+test=mbist_history",
      "+test=mbist_tags",
      "+test=mbist_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rte_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rte_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rte_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
