{
  "top": "orchid_pcl",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_clk_gate.sv",
    "rtl/pcl_sram_256x32.sv",
    "rtl/pcl_sram_256x64.sv",
    "rtl/pcl_sram_256x256.sv",
    "rtl/pcl_key_in.sv",
    "rtl/pcl_dit.sv",
    "rtl/pcl_rev_feed.sv",
    "rtl/pcl_cut.sv",
    "rtl/pcl_tree_stage.sv",
    "rtl/pcl_merge.sv",
    "rtl/pcl_rule_stage.sv",
    "rtl/pcl_result.sv",
    "rtl/pcl_csr.sv",
    "rtl/pcl_upd.sv",
    "rtl/pcl_mbist.sv",
    "rtl/orchid_pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "orchid_pcl_tb",
    "files": [
      "tb/models/pcl_sram_fault_pkg.sv",
      "tb/orchid_pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=catchall",
      "+test=cuts",
      "+test=directed",
      "+test=update",
      "+test=mbist_fault",
      "+test=mbist_traffic",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=axi",
      "+test=ctrl_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcl_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Scalable Pipeline Architecture for Line Rate Packet Classification on FPGAs, sections 3 and 4"
    ]
  }
}
