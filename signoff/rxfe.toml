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

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S
# Scan ports take the budgets of the pins beside them. Shift mode keeps the functional
# budgets at its own 10 ns period.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["in_data*", "in_valid", "in_block_start"]
modes = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "rxfe_trib"
lef = "build/rxfe_trib/views/rxfe_trib.lef"
gds = "build/rxfe_trib/results/asap7/rxfe_trib/base/6_final.gds"
lib = { slow = "build/rxfe_trib/views/rxfe_trib_ss.lib", typical = "build/rxfe_trib/views/rxfe_trib_tt.lib", fast = "build/rxfe_trib/views/rxfe_trib_ff.lib" }
report = "build/signoff/rxfe_trib_full/report.json"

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
