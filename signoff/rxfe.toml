include = "signoff/rxfe.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/rxfe/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/rxfe/results/asap7/rxfe/base/6_final.odb"
gds = "build/rxfe/results/asap7/rxfe/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/rxfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rxfe/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the placed database"

[power]
workload = "test=workload"
