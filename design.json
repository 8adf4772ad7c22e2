{
  "top": "sqs",
  "files": [
    "rtl/sqs_sync.sv",
    "rtl/sqs_icg.sv",
    "rtl/sqs_sram_stage.sv",
    "rtl/sqs_sram_ctx.sv",
    "rtl/sqs_sram_map.sv",
    "rtl/sqs_sram_ka.sv",
    "rtl/sqs_arb.sv",
    "rtl/sqs_stage.sv",
    "rtl/sqs_dispatch.sv",
    "rtl/sqs_cpl.sv",
    "rtl/sqs_ka.sv",
    "rtl/sqs_csr.sv",
    "rtl/sqs_bist.sv",
    "rtl/sqs_tap.sv",
    "rtl/sqs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_csr", "period_ns": 2.222, "target_ns": 2.222},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_csr_n", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sqs_tb",
    "files": [
      "tb/models/sqs_sram_fault_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x28.sv",
      "model/sqs_ref.sv",
      "tb/sqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset,mode_functional,ka_time_reset",
      "+test=limits",
      "+test=wrr,keepalive_class",
      "+test=keepalive",
      "+test=tap,tap_update",
      "+test=bist,bist_status_reset",
      "+test=order,stage_ready",
      "+test=forward",
      "+test=handshake",
      "+test=regs",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sqs_ref.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sqs_func.sdc"]},
  "goal": {"figure": "bench_dispatch_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Fault Models and Tests for a 2-Bit-per-Cell MLDRAM"]}
}
