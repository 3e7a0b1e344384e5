{
  "top": "jmem_bank",
  "files": [
    "rtl/jmem_sync.v",
    "rtl/jmem_clock_gate.v",
    "rtl/jmem_sram_512x64.v",
    "rtl/bank_port.v",
    "rtl/bank_pred.v",
    "rtl/jmem_bank.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.47, "target_ns": 8.47}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "jmem_bank_tb",
    "files": ["tb/jmem_bank_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=ordering",
      "+test=credits",
      "+test=resets",
      "+test=resets +seed=5 +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "ref/jmem_ref.tcl",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bank/config.mk", "sdc": ["constraints/jmem_bank_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
