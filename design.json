{
  "top": "exact_match_table",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/secded_code_pkg.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/segment_compare.sv",
    "rtl/hash_unit.sv",
    "rtl/key_input.sv",
    "rtl/table_block.sv",
    "rtl/way_select.sv",
    "rtl/write_unit.sv",
    "rtl/control_registers.sv",
    "rtl/register_port.sv",
    "rtl/exact_match_table.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "mgmt_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mgmt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "exact_match_table_tb",
    "files": ["tb/emt_model_pkg.sv", "tb/exact_match_table_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chain1",
      "+test=chain2",
      "+test=chain4",
      "+test=update",
      "+test=errors",
      "+test=mode",
      "+test=indirect",
      "+test=core_reset+core_reset_access+core_reset_handshake",
      "+test=mgmt_reset+mgmt_reset_access",
      "+test=random +seed=7",
      "+test=seeds +mgmt_period_ns=0.1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/emt_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
