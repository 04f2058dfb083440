{
  "top": "derby_dmap",
  "files": [
    "rtl/dmap_sync.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_sram_2p.sv",
    "rtl/dmap_sram_1p.sv",
    "rtl/dmap_sine_table.sv",
    "rtl/dmap_tone.sv",
    "rtl/dmap_ingress.sv",
    "rtl/dmap_dpll.sv",
    "rtl/dmap_tie.sv",
    "rtl/dmap_correlator.sv",
    "rtl/dmap_reg_bridge.sv",
    "rtl/dmap_reg_file.sv",
    "rtl/dmap_octave_schedule.sv",
    "rtl/dmap_octave_tdev.sv",
    "rtl/dmap_octave_datapath.sv",
    "rtl/dmap_octave_terms.sv",
    "rtl/dmap_octave.sv",
    "rtl/dmap_capture.sv",
    "rtl/derby_dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_reg", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "derby_dmap_tb",
    "files": ["tb/derby_dmap_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=octave",
      "+test=wrap",
      "+test=reset_sweep",
      "+test=clear_read",
      "+test=recovery",
      "+test=integrator",
      "+test=tone",
      "+test=regmap",
      "+test=capture",
      "+test=turnaround",
      "+test=reset_traffic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmap_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_slot_to_fw_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
