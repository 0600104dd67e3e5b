{
  "top": "cri_part",
  "files": [
    "rtl/cri_pkg.sv",
    "rtl/cri_clock_gate.sv",
    "rtl/cri_queue_ram.sv",
    "rtl/cri_age_matrix.sv",
    "rtl/cri_chan.sv",
    "rtl/cri_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cri_tb",
    "files": [
      "rtl/cri_sync.sv",
      "rtl/cri_desc_ram.sv",
      "rtl/cri_apb_regs.sv",
      "rtl/cri_cfg_sync.sv",
      "rtl/cri_intake.sv",
      "rtl/cri_desc_table.sv",
      "rtl/cri_hash.sv",
      "rtl/cri_producer.sv",
      "rtl/cri_walker.sv",
      "rtl/cri_lane_arbiter.sv",
      "rtl/cri_sector_gen.sv",
      "rtl/cri_steer.sv",
      "rtl/cri_retire.sv",
      "rtl/cri_spine.sv",
      "rtl/cri_top.sv",
      "tb/cri_tb_pkg.sv",
      "tb/cri_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.memh"
    ],
    "instance": "dut.u_part_nw",
    "plusargs": [
      "+test=workload",
      "+test=channel_rate",
      "+test=credit_latency",
      "+test=lane_fill",
      "+test=back_to_back,retire_rotation",
      "+test=starved_retire",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=link_reset",
      "+test=apb_reset,apb_reset_drain,apb_reset_limit0",
      "+test=apb_regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cri_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cri_part/setup.tcl",
    "sdc": [
      "constraints/cri_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
