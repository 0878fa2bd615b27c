{
  "top": "oen",
  "files": [
    "build/eco/bist_groups/src/rtl/oen_pkg.sv",
    "build/eco/bist_groups/src/rtl/oen_clock_gate.sv",
    "build/eco/bist_groups/src/rtl/oen_egress.sv",
    "build/eco/bist_groups/src/rtl/oen_ingress.sv",
    "build/eco/bist_groups/src/rtl/oen_mbist.sv",
    "build/eco/bist_groups/src/rtl/oen_offset_engine.sv",
    "build/eco/bist_groups/src/rtl/oen_packer.sv",
    "build/eco/bist_groups/src/rtl/oen_packer_aligner.sv",
    "build/eco/bist_groups/src/rtl/oen_packer_compactor.sv",
    "build/eco/bist_groups/src/rtl/oen_packer_lane_beat.sv",
    "build/eco/bist_groups/src/rtl/oen_packer_rotate.sv",
    "build/eco/bist_groups/src/rtl/oen_regs.sv",
    "build/eco/bist_groups/src/rtl/oen_sram_2p_128x64.sv",
    "build/eco/bist_groups/src/rtl/oen_sram_sp_256x64.sv",
    "build/eco/bist_groups/src/rtl/oen_string_pool.sv",
    "build/eco/bist_groups/src/rtl/oen_sync.sv",
    "build/eco/bist_groups/src/rtl/oen_tap.sv",
    "build/eco/bist_groups/src/rtl/oen_template_store.sv",
    "build/eco/bist_groups/src/rtl/oen.sv"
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
    "files": ["build/eco/bist_groups/src/tb/oen_tb.sv"],
    "inc": ["build/eco/bist_groups/src/tb"],
    "data": ["build/eco/bist_groups/src/tests/cases/malformed.hex", "build/eco/bist_groups/src/tests/cases/registers.hex"],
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
