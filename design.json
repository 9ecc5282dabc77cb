{
  "top": "h2c_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/h2c_engine.v",
    "rtl/loader.v",
    "rtl/loader_subtract.v",
    "rtl/mod_addsub.v",
    "rtl/mont_lane.v",
    "rtl/mont_mul64.v",
    "rtl/mont_slot.v",
    "rtl/reg_file.v",
    "rtl/reg_port.v",
    "rtl/reg_port_registers.v",
    "rtl/reset_sync.v",
    "rtl/seq_arbiter.v",
    "rtl/seq_context.v",
    "rtl/seq_decode.v",
    "rtl/sequencer.v",
    "rtl/sram_const.v",
    "rtl/sram_regfile.v",
    "rtl/sram_ucode.v",
    "rtl/sync_2ff.v",
    "rtl/unloader.v",
    "rtl/unloader_order.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "h2c_tb",
    "files": ["tb/h2c_port_checks.sv", "tb/h2c_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench", "tests/cases/ucode"],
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
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/h2c_func.sdc", "constraints/h2c_shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_product", "claimed": 39.0},
  "lineage": {"kind": "own", "documents": ["RFC 9380, Hashing to Elliptic Curves"]}
}
