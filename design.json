{
  "top": "oen",
  "files": [
    "rtl/oen_pkg.sv",
    "rtl/oen_clock_gate.sv",
    "rtl/oen_egress.sv",
    "rtl/oen_ingress.sv",
    "rtl/oen_mbist.sv",
    "rtl/oen_offset_engine.sv",
    "rtl/oen_packer.sv",
    "rtl/oen_packer_aligner.sv",
    "rtl/oen_packer_compactor.sv",
    "rtl/oen_packer_lane_beat.sv",
    "rtl/oen_packer_rotate.sv",
    "rtl/oen_regs.sv",
    "rtl/oen_sram_2p_128x64.sv",
    "rtl/oen_sram_sp_256x64.sv",
    "rtl/oen_string_pool.sv",
    "rtl/oen_sync.sv",
    "rtl/oen_tap.sv",
    "rtl/oen_template_store.sv",
    "rtl/oen.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oen_tb",
    "files": ["tb/oen_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/malformed.hex", "tests/cases/registers.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=power",
      "+test=random +seed=1",
      "+test=strings",
      "+test=pause",
      "+test=config",
      "+test=malformed",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=tap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oen_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_bytes_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "A New Test Technique of SOC Test Based on Embedded Cores for Reducing SOC Test Time",
      "Integrated Test Scheduling, Test Parallelization and TAM Design"
    ]
  }
}
