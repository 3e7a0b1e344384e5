{
  "top": "jmem",
  "files": [
    "rtl/jmem_sync.v",
    "rtl/jmem_reset_sync.v",
    "rtl/jmem_clock_gate.v",
    "rtl/jmem_sram_512x64.v",
    "rtl/jmem_sram_512x32.v",
    "rtl/bank_port.v",
    "rtl/bank_pred.v",
    "rtl/jmem_bank.v",
    "rtl/jmem_axil.v",
    "rtl/jmem_regs.v",
    "rtl/jmem_list_mem.v",
    "rtl/jmem_seq.v",
    "rtl/jmem_pwt.v",
    "rtl/jmem_issue.v",
    "rtl/jmem_rec_in.v",
    "rtl/jmem_xbar.v",
    "rtl/jmem_rob.v",
    "rtl/jmem_out.v",
    "rtl/jmem.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.47, "target_ns": 8.47}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "jmem_tb",
    "files": ["tb/jmem_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=axi",
      "+test=lists",
      "+test=gather",
      "+test=ordering",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "ref/jmem_ref.tcl",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "jmem_bank"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/jmem_func.sdc"]},
  "goal": {"figure": "list64_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
