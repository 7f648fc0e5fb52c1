{
  "top": "hpb_part",
  "files": [
    "rtl/hpb_clock_gate.v",
    "rtl/hpb_ram_2p512x32.v",
    "rtl/hpb_part_intake.v",
    "rtl/hpb_view_table.v",
    "rtl/hpb_product.v",
    "rtl/hpb_placement_u.v",
    "rtl/hpb_placement_t.v",
    "rtl/hpb_placement.v",
    "rtl/hpb_histogram.v",
    "rtl/hpb_drain.v",
    "rtl/hpb_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.47,
      "target_ns": 8.47
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hpb_tb",
    "files": [
      "rtl/hpb_sync.v",
      "rtl/hpb_reset_sync.v",
      "rtl/hpb_slice.v",
      "rtl/hpb_ram_1p256x32.v",
      "rtl/hpb_event_decode.v",
      "rtl/hpb_midpoint.v",
      "rtl/hpb_geometry.v",
      "rtl/hpb_counts.v",
      "rtl/hpb_intake.v",
      "rtl/hpb_queue.v",
      "rtl/hpb_dispatch.v",
      "rtl/hpb_merger.v",
      "rtl/hpb_readout_fifo.v",
      "rtl/hpb_top.v",
      "build/tb/hpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=directed +cases=tests/cases/directed_tof_absent",
      "+test=hazard",
      "+test=config",
      "+test=config +seed=2",
      "+test=frames",
      "+test=reset_core",
      "+test=reset_rd",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=reset_fifo",
      "+test=stalls +seed=3"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/hpb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hpb_part/config.mk",
    "sdc": [
      "flow/constraints/hpb_part.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
