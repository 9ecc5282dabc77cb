{
  "top": "h2c_engine",
  "files": [
    "build/grade/src/rtl/clock_gate.v",
    "build/grade/src/rtl/h2c_engine.v",
    "build/grade/src/rtl/loader.v",
    "build/grade/src/rtl/loader_subtract.v",
    "build/grade/src/rtl/mod_addsub.v",
    "build/grade/src/rtl/mont_lane.v",
    "build/grade/src/rtl/mont_mul64.v",
    "build/grade/src/rtl/mont_slot.v",
    "build/grade/src/rtl/reg_file.v",
    "build/grade/src/rtl/reg_port.v",
    "build/grade/src/rtl/reg_port_registers.v",
    "build/grade/src/rtl/reset_sync.v",
    "build/grade/src/rtl/seq_arbiter.v",
    "build/grade/src/rtl/seq_context.v",
    "build/grade/src/rtl/seq_decode.v",
    "build/grade/src/rtl/sequencer.v",
    "build/grade/src/rtl/sram_const.v",
    "build/grade/src/rtl/sram_regfile.v",
    "build/grade/src/rtl/sram_ucode.v",
    "build/grade/src/rtl/sync_2ff.v",
    "build/grade/src/rtl/unloader.v",
    "build/grade/src/rtl/unloader_order.v"
  ],
  "inc": [
    "build/grade/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "h2c_tb",
    "files": [
      "build/grade/src/tb/h2c_port_checks.sv",
      "build/grade/src/tb/h2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench",
      "tests/cases/ucode"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=streams +seed=1",
      "+test=regport +seed=2",
      "+test=resets +seed=3",
      "+test=boot",
      "+test=spacing +seed=4",
      "+test=drops +seed=5",
      "+test=point_order +seed=6",
      "+test=both_resets +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/h2c.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/grade.mk",
    "sdc": [
      "grade/constraints/h2c_func.sdc",
      "constraints/h2c_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_product",
    "claimed": 39.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 9380, Hashing to Elliptic Curves"
    ]
  }
}
