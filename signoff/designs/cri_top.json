{
  "top": "cri_top",
  "files": [
    "rtl/cri_pkg.sv",
    "rtl/cri_sync.sv",
    "rtl/cri_clock_gate.sv",
    "rtl/cri_queue_ram.sv",
    "rtl/cri_desc_ram.sv",
    "rtl/cri_age_matrix.sv",
    "rtl/cri_chan.sv",
    "rtl/cri_part.sv",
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
    "rtl/cri_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cri_tb",
    "files": ["tb/cri_tb_pkg.sv", "tb/cri_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_vectors.memh"],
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
      "+test=apb_reset,apb_reset_drain,apb_reset_limit0,status_core_reset",
      "+test=apb_regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cri_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "cri_part"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_sector_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
