include = "signoff/jmem_bank.limits.toml"
design = "designs/jmem_bank.json"

[files]
synth = "build/jmem_bank/synth.v"
odb = "build/jmem_bank/final.odb"
gds = "build/jmem_bank/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jmem_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jmem_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
