include = ["signoff/rxfe.limits.toml", "signoff/rxfe_setup.toml"]
design = "designs/rxfe_eco.json"
patience = 8

# The patched RTL's own synthesis, so that equivalence proves the change, and the released
# top's routed database after flow/eco/eco.tcl
[files]
synth = "build/eco/synth/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/eco/results/asap7/rxfe/eco/6_final.odb"
gds = "build/eco/results/asap7/rxfe/eco/6_final.gds"

# ECO
[frozen]
start = "build/rxfe/results/asap7/rxfe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO: new cells on filler sites, no start cell moved or removed (sign-off does not count fillers)"

# The patch (build/eco/cone.json) has 72 cells behind prdata[31:0]. Of those, 33 inverters from
# the response and error registers' QN are in the released netlist, so the change needs 39
# new cells: 32 AND3 gates, 6 buffers and 1 inverter. Repair may add up to 8 buffers on the
# new nets. Each new cell replaces at most two fillers, and no logic cell is removed. No
# start cell may move.
[[goal]]
figure = "cells_added"
max = 47

[[goal]]
figure = "cells_removed"
max = 94

[[goal]]
figure = "cells_moved"
max = 0

# The 39 new nets, the 32 inverter outputs that now feed the AND3 gates instead of the port
# buffers, and the two flags' nets that gain loads make 73; 10 more for repair.
[[goal]]
figure = "nets_rerouted"
max = 83
