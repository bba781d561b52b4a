{
  "top": "p0f_top",
  "files": [
    "build/eco/window/src/rtl/p0f_pkg.sv",
    "build/eco/window/src/rtl/p0f_axi_slave.sv",
    "build/eco/window/src/rtl/p0f_broadcaster.sv",
    "build/eco/window/src/rtl/p0f_clock_gate.sv",
    "build/eco/window/src/rtl/p0f_cluster_path.sv",
    "build/eco/window/src/rtl/p0f_front.sv",
    "build/eco/window/src/rtl/p0f_front_nearest.sv",
    "build/eco/window/src/rtl/p0f_front_skid.sv",
    "build/eco/window/src/rtl/p0f_front_window.sv",
    "build/eco/window/src/rtl/p0f_matcher.sv",
    "build/eco/window/src/rtl/p0f_merge.sv",
    "build/eco/window/src/rtl/p0f_merge_join.sv",
    "build/eco/window/src/rtl/p0f_merge_near.sv",
    "build/eco/window/src/rtl/p0f_pair_compress.sv",
    "build/eco/window/src/rtl/p0f_pair_pipeline.sv",
    "build/eco/window/src/rtl/p0f_pair_product.sv",
    "build/eco/window/src/rtl/p0f_pair_root.sv",
    "build/eco/window/src/rtl/p0f_pair_root_step.sv",
    "build/eco/window/src/rtl/p0f_peak_finder.sv",
    "build/eco/window/src/rtl/p0f_regfile.sv",
    "build/eco/window/src/rtl/p0f_reset_tree.sv",
    "build/eco/window/src/rtl/p0f_run_control.sv",
    "build/eco/window/src/rtl/p0f_sram_128x64.sv",
    "build/eco/window/src/rtl/p0f_sram_256x32.sv",
    "build/eco/window/src/rtl/p0f_strip_input.sv",
    "build/eco/window/src/rtl/p0f_tile.sv",
    "build/eco/window/src/rtl/p0f_tile_best4.sv",
    "build/eco/window/src/rtl/p0f_tile_scheduler.sv",
    "build/eco/window/src/rtl/p0f_tile_store.sv",
    "build/eco/window/src/rtl/p0f_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "p0f_tb",
    "files": [
      "build/eco/window/src/tb/p0f_tb_source.sv",
      "build/eco/window/src/tb/p0f_tb_axi_master.sv",
      "build/eco/window/src/tb/p0f_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/window/src/tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dense +seed=2",
      "+test=formats +seed=3",
      "+test=framing +seed=4",
      "+test=rst_alone +seed=5",
      "+test=axi_rst_alone +seed=6",
      "+test=resets_min +seed=7",
      "+test=run_stop +seed=8",
      "+test=axi +seed=9",
      "+test=stalls +seed=10",
      "+test=boundaries +seed=11",
      "+test=pairs +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/window/src/model/p0f_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "p0f_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/window/config.mk",
    "sdc": [
      "constraints/p0f_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
