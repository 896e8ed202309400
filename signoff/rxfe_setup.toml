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
report = "build/signoff/rxfe_trib/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge_core", "u_bridge.reset_state_core"]
reason = "the request and acknowledge of the bridge's four-phase handshake and the core's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_strobe"]
reason = "the request fields are held stable while the synchronized request is up, and are taken only behind it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_core", "u_bridge.error_core"]
reason = "the response fields are held stable while the synchronized acknowledge is up, and are taken only behind it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released by its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.first_stage", "u_apb.u_reset_sync.second_stage"]
modes = ["func"]
reason = "presetn asserts asynchronously and is released by its own synchronizer in the pclk domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is 0 in this mode, so no flop takes a scan input, and the SDC cuts their setup"

# APB
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "every access addresses a whole 32-bit word, so paddr[1:0] is ignored, and pprot is not used (interface specification)"

# SCAN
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
# Bump landing points on the M9 straps under each 16 um pad, written by
# flow/scripts/ir_estimate.tcl (make ir-rxfe) for the current outline.
sources.VDD = [
  ["M9", 32.500, 19.000],
  ["M9", 32.500, 23.000],
  ["M9", 32.500, 27.000],
  ["M9", 32.500, 31.000],
  ["M9", 27.500, 19.000],
  ["M9", 27.500, 23.000],
  ["M9", 27.500, 27.000],
  ["M9", 27.500, 31.000],
  ["M9", 22.500, 19.000],
  ["M9", 22.500, 23.000],
  ["M9", 22.500, 27.000],
  ["M9", 22.500, 31.000],
  ["M9", 17.500, 19.000],
  ["M9", 17.500, 23.000],
  ["M9", 17.500, 27.000],
  ["M9", 17.500, 31.000],
  ["M9", 32.500, 119.000],
  ["M9", 32.500, 123.000],
  ["M9", 32.500, 127.000],
  ["M9", 32.500, 131.000],
  ["M9", 27.500, 119.000],
  ["M9", 27.500, 123.000],
  ["M9", 27.500, 127.000],
  ["M9", 27.500, 131.000],
  ["M9", 22.500, 119.000],
  ["M9", 22.500, 123.000],
  ["M9", 22.500, 127.000],
  ["M9", 22.500, 131.000],
  ["M9", 17.500, 119.000],
  ["M9", 17.500, 123.000],
  ["M9", 17.500, 127.000],
  ["M9", 17.500, 131.000],
  ["M9", 82.500, 69.000],
  ["M9", 82.500, 73.000],
  ["M9", 82.500, 77.000],
  ["M9", 82.500, 81.000],
  ["M9", 77.500, 69.000],
  ["M9", 77.500, 73.000],
  ["M9", 77.500, 77.000],
  ["M9", 77.500, 81.000],
  ["M9", 72.500, 69.000],
  ["M9", 72.500, 73.000],
  ["M9", 72.500, 77.000],
  ["M9", 72.500, 81.000],
  ["M9", 67.500, 69.000],
  ["M9", 67.500, 73.000],
  ["M9", 67.500, 77.000],
  ["M9", 67.500, 81.000],
  ["M9", 82.500, 169.000],
  ["M9", 82.500, 173.000],
  ["M9", 82.500, 177.000],
  ["M9", 82.500, 181.000],
  ["M9", 77.500, 169.000],
  ["M9", 77.500, 173.000],
  ["M9", 77.500, 177.000],
  ["M9", 77.500, 181.000],
  ["M9", 72.500, 169.000],
  ["M9", 72.500, 173.000],
  ["M9", 72.500, 177.000],
  ["M9", 72.500, 181.000],
  ["M9", 67.500, 169.000],
  ["M9", 67.500, 173.000],
  ["M9", 67.500, 177.000],
  ["M9", 67.500, 181.000],
  ["M9", 132.500, 19.000],
  ["M9", 132.500, 23.000],
  ["M9", 132.500, 27.000],
  ["M9", 132.500, 31.000],
  ["M9", 127.500, 19.000],
  ["M9", 127.500, 23.000],
  ["M9", 127.500, 27.000],
  ["M9", 127.500, 31.000],
  ["M9", 122.500, 19.000],
  ["M9", 122.500, 23.000],
  ["M9", 122.500, 27.000],
  ["M9", 122.500, 31.000],
  ["M9", 117.500, 19.000],
  ["M9", 117.500, 23.000],
  ["M9", 117.500, 27.000],
  ["M9", 117.500, 31.000],
  ["M9", 132.500, 119.000],
  ["M9", 132.500, 123.000],
  ["M9", 132.500, 127.000],
  ["M9", 132.500, 131.000],
  ["M9", 127.500, 119.000],
  ["M9", 127.500, 123.000],
  ["M9", 127.500, 127.000],
  ["M9", 127.500, 131.000],
  ["M9", 122.500, 119.000],
  ["M9", 122.500, 123.000],
  ["M9", 122.500, 127.000],
  ["M9", 122.500, 131.000],
  ["M9", 117.500, 119.000],
  ["M9", 117.500, 123.000],
  ["M9", 117.500, 127.000],
  ["M9", 117.500, 131.000],
  ["M9", 182.500, 69.000],
  ["M9", 182.500, 73.000],
  ["M9", 182.500, 77.000],
  ["M9", 182.500, 81.000],
  ["M9", 177.500, 69.000],
  ["M9", 177.500, 73.000],
  ["M9", 177.500, 77.000],
  ["M9", 177.500, 81.000],
  ["M9", 172.500, 69.000],
  ["M9", 172.500, 73.000],
  ["M9", 172.500, 77.000],
  ["M9", 172.500, 81.000],
  ["M9", 167.500, 69.000],
  ["M9", 167.500, 73.000],
  ["M9", 167.500, 77.000],
  ["M9", 167.500, 81.000],
  ["M9", 182.500, 169.000],
  ["M9", 182.500, 173.000],
  ["M9", 182.500, 177.000],
  ["M9", 182.500, 181.000],
  ["M9", 177.500, 169.000],
  ["M9", 177.500, 173.000],
  ["M9", 177.500, 177.000],
  ["M9", 177.500, 181.000],
  ["M9", 172.500, 169.000],
  ["M9", 172.500, 173.000],
  ["M9", 172.500, 177.000],
  ["M9", 172.500, 181.000],
  ["M9", 167.500, 169.000],
  ["M9", 167.500, 173.000],
  ["M9", 167.500, 177.000],
  ["M9", 167.500, 181.000],
  ["M9", 232.500, 19.000],
  ["M9", 232.500, 23.000],
  ["M9", 232.500, 27.000],
  ["M9", 232.500, 31.000],
  ["M9", 227.500, 19.000],
  ["M9", 227.500, 23.000],
  ["M9", 227.500, 27.000],
  ["M9", 227.500, 31.000],
  ["M9", 222.500, 19.000],
  ["M9", 222.500, 23.000],
  ["M9", 222.500, 27.000],
  ["M9", 222.500, 31.000],
  ["M9", 217.500, 19.000],
  ["M9", 217.500, 23.000],
  ["M9", 217.500, 27.000],
  ["M9", 217.500, 31.000],
  ["M9", 232.500, 119.000],
  ["M9", 232.500, 123.000],
  ["M9", 232.500, 127.000],
  ["M9", 232.500, 131.000],
  ["M9", 227.500, 119.000],
  ["M9", 227.500, 123.000],
  ["M9", 227.500, 127.000],
  ["M9", 227.500, 131.000],
  ["M9", 222.500, 119.000],
  ["M9", 222.500, 123.000],
  ["M9", 222.500, 127.000],
  ["M9", 222.500, 131.000],
  ["M9", 217.500, 119.000],
  ["M9", 217.500, 123.000],
  ["M9", 217.500, 127.000],
  ["M9", 217.500, 131.000],
  ["M9", 282.500, 69.000],
  ["M9", 282.500, 73.000],
  ["M9", 282.500, 77.000],
  ["M9", 282.500, 81.000],
  ["M9", 277.500, 69.000],
  ["M9", 277.500, 73.000],
  ["M9", 277.500, 77.000],
  ["M9", 277.500, 81.000],
  ["M9", 272.500, 69.000],
  ["M9", 272.500, 73.000],
  ["M9", 272.500, 77.000],
  ["M9", 272.500, 81.000],
  ["M9", 267.500, 69.000],
  ["M9", 267.500, 73.000],
  ["M9", 267.500, 77.000],
  ["M9", 267.500, 81.000],
  ["M9", 282.500, 169.000],
  ["M9", 282.500, 173.000],
  ["M9", 282.500, 177.000],
  ["M9", 282.500, 181.000],
  ["M9", 277.500, 169.000],
  ["M9", 277.500, 173.000],
  ["M9", 277.500, 177.000],
  ["M9", 277.500, 181.000],
  ["M9", 272.500, 169.000],
  ["M9", 272.500, 173.000],
  ["M9", 272.500, 177.000],
  ["M9", 272.500, 181.000],
  ["M9", 267.500, 169.000],
  ["M9", 267.500, 173.000],
  ["M9", 267.500, 177.000],
  ["M9", 267.500, 181.000],
]
sources.VSS = [
  ["M9", 30.000, 69.000],
  ["M9", 30.000, 73.000],
  ["M9", 30.000, 77.000],
  ["M9", 30.000, 81.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 73.000],
  ["M9", 25.000, 77.000],
  ["M9", 25.000, 81.000],
  ["M9", 20.000, 69.000],
  ["M9", 20.000, 73.000],
  ["M9", 20.000, 77.000],
  ["M9", 20.000, 81.000],
  ["M9", 30.000, 169.000],
  ["M9", 30.000, 173.000],
  ["M9", 30.000, 177.000],
  ["M9", 30.000, 181.000],
  ["M9", 25.000, 169.000],
  ["M9", 25.000, 173.000],
  ["M9", 25.000, 177.000],
  ["M9", 25.000, 181.000],
  ["M9", 20.000, 169.000],
  ["M9", 20.000, 173.000],
  ["M9", 20.000, 177.000],
  ["M9", 20.000, 181.000],
  ["M9", 80.000, 19.000],
  ["M9", 80.000, 23.000],
  ["M9", 80.000, 27.000],
  ["M9", 80.000, 31.000],
  ["M9", 75.000, 19.000],
  ["M9", 75.000, 23.000],
  ["M9", 75.000, 27.000],
  ["M9", 75.000, 31.000],
  ["M9", 70.000, 19.000],
  ["M9", 70.000, 23.000],
  ["M9", 70.000, 27.000],
  ["M9", 70.000, 31.000],
  ["M9", 80.000, 119.000],
  ["M9", 80.000, 123.000],
  ["M9", 80.000, 127.000],
  ["M9", 80.000, 131.000],
  ["M9", 75.000, 119.000],
  ["M9", 75.000, 123.000],
  ["M9", 75.000, 127.000],
  ["M9", 75.000, 131.000],
  ["M9", 70.000, 119.000],
  ["M9", 70.000, 123.000],
  ["M9", 70.000, 127.000],
  ["M9", 70.000, 131.000],
  ["M9", 130.000, 69.000],
  ["M9", 130.000, 73.000],
  ["M9", 130.000, 77.000],
  ["M9", 130.000, 81.000],
  ["M9", 125.000, 69.000],
  ["M9", 125.000, 73.000],
  ["M9", 125.000, 77.000],
  ["M9", 125.000, 81.000],
  ["M9", 120.000, 69.000],
  ["M9", 120.000, 73.000],
  ["M9", 120.000, 77.000],
  ["M9", 120.000, 81.000],
  ["M9", 130.000, 169.000],
  ["M9", 130.000, 173.000],
  ["M9", 130.000, 177.000],
  ["M9", 130.000, 181.000],
  ["M9", 125.000, 169.000],
  ["M9", 125.000, 173.000],
  ["M9", 125.000, 177.000],
  ["M9", 125.000, 181.000],
  ["M9", 120.000, 169.000],
  ["M9", 120.000, 173.000],
  ["M9", 120.000, 177.000],
  ["M9", 120.000, 181.000],
  ["M9", 180.000, 19.000],
  ["M9", 180.000, 23.000],
  ["M9", 180.000, 27.000],
  ["M9", 180.000, 31.000],
  ["M9", 175.000, 19.000],
  ["M9", 175.000, 23.000],
  ["M9", 175.000, 27.000],
  ["M9", 175.000, 31.000],
  ["M9", 170.000, 19.000],
  ["M9", 170.000, 23.000],
  ["M9", 170.000, 27.000],
  ["M9", 170.000, 31.000],
  ["M9", 180.000, 119.000],
  ["M9", 180.000, 123.000],
  ["M9", 180.000, 127.000],
  ["M9", 180.000, 131.000],
  ["M9", 175.000, 119.000],
  ["M9", 175.000, 123.000],
  ["M9", 175.000, 127.000],
  ["M9", 175.000, 131.000],
  ["M9", 170.000, 119.000],
  ["M9", 170.000, 123.000],
  ["M9", 170.000, 127.000],
  ["M9", 170.000, 131.000],
  ["M9", 230.000, 69.000],
  ["M9", 230.000, 73.000],
  ["M9", 230.000, 77.000],
  ["M9", 230.000, 81.000],
  ["M9", 225.000, 69.000],
  ["M9", 225.000, 73.000],
  ["M9", 225.000, 77.000],
  ["M9", 225.000, 81.000],
  ["M9", 220.000, 69.000],
  ["M9", 220.000, 73.000],
  ["M9", 220.000, 77.000],
  ["M9", 220.000, 81.000],
  ["M9", 230.000, 169.000],
  ["M9", 230.000, 173.000],
  ["M9", 230.000, 177.000],
  ["M9", 230.000, 181.000],
  ["M9", 225.000, 169.000],
  ["M9", 225.000, 173.000],
  ["M9", 225.000, 177.000],
  ["M9", 225.000, 181.000],
  ["M9", 220.000, 169.000],
  ["M9", 220.000, 173.000],
  ["M9", 220.000, 177.000],
  ["M9", 220.000, 181.000],
  ["M9", 280.000, 19.000],
  ["M9", 280.000, 23.000],
  ["M9", 280.000, 27.000],
  ["M9", 280.000, 31.000],
  ["M9", 275.000, 19.000],
  ["M9", 275.000, 23.000],
  ["M9", 275.000, 27.000],
  ["M9", 275.000, 31.000],
  ["M9", 270.000, 19.000],
  ["M9", 270.000, 23.000],
  ["M9", 270.000, 27.000],
  ["M9", 270.000, 31.000],
  ["M9", 280.000, 119.000],
  ["M9", 280.000, 123.000],
  ["M9", 280.000, 127.000],
  ["M9", 280.000, 131.000],
  ["M9", 275.000, 119.000],
  ["M9", 275.000, 123.000],
  ["M9", 275.000, 127.000],
  ["M9", 275.000, 131.000],
  ["M9", 270.000, 119.000],
  ["M9", 270.000, 123.000],
  ["M9", 270.000, 127.000],
  ["M9", 270.000, 131.000],
]
