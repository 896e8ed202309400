include = "signoff/rxfe_trib.limits.toml"
design = "designs/rxfe_trib.json"
patience = 4

[files]
synth = "build/rxfe_trib/results/asap7/rxfe_trib/base/1_2_yosys.v"
odb = "build/rxfe_trib/results/asap7/rxfe_trib/base/6_final.odb"
gds = "build/rxfe_trib/results/asap7/rxfe_trib/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/rxfe_trib/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rxfe_trib/shift.sdc"]

# PARTITION PORT BUDGETS
# Both sides of the boundary are registered, so each side keeps 40% of the
# period and the outside is given 60% (0.565 ns).
[[timing.port]]
name = ["in_data*", "in_valid", "in_block_start", "rst_n", "reg_valid", "reg_sel", "reg_write", "reg_addr*", "reg_wdata*", "reg_wstrb", "reg_last"]
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = ["out_data*", "out_valid", "out_block_start", "reg_ready", "reg_rdata*", "reg_error"]
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.565]

# In shift mode the partition keeps the same 40% share of the 10 ns period.
[[timing.port]]
name = ["in_data*", "in_valid", "in_block_start", "rst_n", "reg_valid", "reg_sel", "reg_write", "reg_addr*", "reg_wdata*", "reg_wstrb", "reg_last", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_block_start", "reg_ready", "reg_rdata*", "reg_error", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]

# SCAN
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses reset synchronizers, and the partition has none; the port is there so that the four copies are wired like the top's other test inputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the placed database"

[power]
workload = "test=workload"
# The power-virus stream alone: its first word to the first idle cycle after its last,
# 16,385 cycles without reset, idle time or the APB groups (make workload-window)
from_ns = 2370.637
to_ns = 17805.307

# POWER (doc/power.rst)
# The goal of release 2.0 was at least a tenth less logic power than release 1.1 on the
# workload at TT, at most 16.11 mW: release 1.1's partition drew 17.902 mW of logic
# (power_mw 29.759 less macro_power_mw 11.857). Seven attempts missed it
# (runs/power_trib_*.rst); the best with release 1.1's timing kept gives 17.38 mW. The miss
# stands in signoff/pending as goal:rxfe_trib_logic_power_mw, and the goal row here keeps the
# figure without its bound, so that every run computes it and 'record' holds it to the
# recorded figure, while a release run (in which an open item fails) can pass.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
