{
  "top": "rte_channel",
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
    "rtl/channel/rte_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rte_channel_tb",
    "files": [
      "model/rte_model_pkg.sv",
      "tb/rte_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=regs",
      "+test=corr",
      "+test=restart",
      "+test=disc",
      "+test=coh64",
      "+test=meas",
      "+test=mbist",
      "+test=reset",
      "+test=track_clean",
      "+test=track_noisy",
      "+test=track_peak",
      "+test=fast_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rte_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rte_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
