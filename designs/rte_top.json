{
  "top": "rte_top",
  "files": [
    "rtl/common/rte_reset_sync.sv",
    "rtl/common/rte_clock_gate.sv",
    "rtl/common/rte_sram_256x64.sv",
    "rtl/channel/rte_ch_tables_pkg.sv",
    "rtl/channel/rte_ch_sample_in.sv",
    "rtl/channel/rte_ch_carrier.sv",
    "rtl/channel/rte_ch_code_nco.sv",
    "rtl/channel/rte_ch_code_gen.sv",
    "rtl/channel/rte_ch_correlator.sv",
    "rtl/channel/rte_ch_history.sv",
    "rtl/channel/rte_ch_epl.sv",
    "rtl/channel/rte_ch_log2.sv",
    "rtl/channel/rte_ch_magnitude.sv",
    "rtl/channel/rte_ch_code_disc.sv",
    "rtl/channel/rte_ch_carrier_disc.sv",
    "rtl/channel/rte_ch_aid_mult.sv",
    "rtl/channel/rte_ch_loop.sv",
    "rtl/channel/rte_ch_measure.sv",
    "rtl/channel/rte_ch_mbist.sv",
    "rtl/channel/rte_ch_regs.sv",
    "rtl/channel/rte_channel.sv",
    "rtl/common/rte_sync2.sv",
    "rtl/common/rte_revision_bit.sv",
    "rtl/common/rte_sram_256x32.sv",
    "rtl/top/rte_reg_port.sv",
    "rtl/top/rte_reg_bus.sv",
    "rtl/top/rte_time_base.sv",
    "rtl/top/rte_meas_collect.sv",
    "rtl/top/rte_remote_rx.sv",
    "rtl/top/rte_epoch_tags.sv",
    "rtl/top/rte_diff.sv",
    "rtl/top/rte_multiplier.sv",
    "rtl/top/rte_divider.sv",
    "rtl/top/rte_kalman.sv",
    "rtl/top/rte_result_tx.sv",
    "rtl/top/rte_mbist.sv",
    "rtl/top/rte_top.sv"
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
      "model/rte_model_pkg.sv",
      "tb/rte_top_bench_if.sv",
      "tb/rte_top_bench_pkg.sv",
      "tb/rte_top_tb.sv"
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
      "+test=run_restart",
      "+test=reset_reg_race",
      "+test=mbist_short_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rte_model_pkg.sv",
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
