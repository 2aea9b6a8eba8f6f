{
  "top": "psu",
  "files": [
    "rtl/psu_icg.sv",
    "rtl/psu_sync.sv",
    "rtl/psu_reset_sync.sv",
    "rtl/psu_fma.sv",
    "rtl/psu_fadd.sv",
    "rtl/psu_mul24.sv",
    "rtl/psu_int_to_float.sv",
    "rtl/psu_recip_seed.sv",
    "rtl/psu_input.sv",
    "rtl/psu_setup.sv",
    "rtl/psu_depth.sv",
    "rtl/psu_broadcast.sv",
    "rtl/psu_lane.sv",
    "rtl/psu_sram_256x128.sv",
    "rtl/psu_ring_decision.sv",
    "rtl/psu_ring_decode.sv",
    "rtl/psu_ring_pair.sv",
    "rtl/psu_ring_read.sv",
    "rtl/psu_ring_schedule.sv",
    "rtl/psu_ring_slot.sv",
    "rtl/psu_ring_tags.sv",
    "rtl/psu_ring_count_read.sv",
    "rtl/psu_ring.sv",
    "rtl/psu_sram_64x256.sv",
    "rtl/psu_queue.sv",
    "rtl/psu_stall.sv",
    "rtl/psu_regs_counter.sv",
    "rtl/psu_regs.sv",
    "rtl/psu_reg_port.sv",
    "rtl/psu_passthrough.sv",
    "rtl/psu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psu_tb",
    "files": [
      "tb/psu_tb_pkg.sv",
      "tb/psu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=read_conflict",
      "+test=rast_drops",
      "+test=row_deadline",
      "+test=reg_reset",
      "+test=watermarks",
      "+test=core_reset",
      "+test=launch_hold",
      "+test=random",
      "+test=random +seed=2",
      "+test=mixed",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prims_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
