{
  "top": "p0f_top",
  "files": [
    "rtl/p0f_pkg.sv",
    "rtl/p0f_axi_slave.sv",
    "rtl/p0f_broadcaster.sv",
    "rtl/p0f_clock_gate.sv",
    "rtl/p0f_cluster_path.sv",
    "rtl/p0f_front.sv",
    "rtl/p0f_front_nearest.sv",
    "rtl/p0f_front_skid.sv",
    "rtl/p0f_front_window.sv",
    "rtl/p0f_matcher.sv",
    "rtl/p0f_merge.sv",
    "rtl/p0f_merge_join.sv",
    "rtl/p0f_pair_compress.sv",
    "rtl/p0f_pair_pipeline.sv",
    "rtl/p0f_pair_product.sv",
    "rtl/p0f_pair_root.sv",
    "rtl/p0f_pair_root_step.sv",
    "rtl/p0f_peak_finder.sv",
    "rtl/p0f_regfile.sv",
    "rtl/p0f_reset_tree.sv",
    "rtl/p0f_run_control.sv",
    "rtl/p0f_sram_128x64.sv",
    "rtl/p0f_sram_256x32.sv",
    "rtl/p0f_strip_input.sv",
    "rtl/p0f_tile.sv",
    "rtl/p0f_tile_best4.sv",
    "rtl/p0f_tile_scheduler.sv",
    "rtl/p0f_tile_store.sv",
    "rtl/p0f_top.sv"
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
      "tb/p0f_tb_source.sv",
      "tb/p0f_tb_axi_master.sv",
      "tb/p0f_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=boundaries +seed=11 +then=backlog",
      "+test=pairs +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/p0f_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "p0f_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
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
