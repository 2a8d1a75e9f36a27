include = "signoff/rse.limits.toml"
design = "design.json"

[files]
synth = "build/rse/1_synth.v"
odb = "build/rse/6_final.odb"
gds = "build/rse/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan; the RTL ties scan_out low"

# POWER
[power]
workload = "test=sustained"
