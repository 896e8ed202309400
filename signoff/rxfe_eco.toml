include = ["signoff/rxfe.limits.toml", "signoff/rxfe_setup.toml"]
design = "designs/rxfe_eco.json"
patience = 8

# The patched RTL's own synthesis, so that equivalence proves the change, and release 2.1's
# routed top after flow/eco/eco.tcl
[files]
synth = "build/eco/synth/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/eco/results/asap7/rxfe/eco/6_final.odb"
gds = "build/eco/results/asap7/rxfe/eco/6_final.gds"

# ECO
# A metal-only change: the cells, their places and the fill are release 2.1's. The ECO routes
# on M2 to M4 at most, and its V1 vias land on the spares' M1 pins, so M1 changes by their
# landing pads alone; every layer from V4 up stays as released.
[frozen]
start = "build/eco/start/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.2 is a metal-only ECO on release 2.1's routed top: two spare AND2 gates rewired on M2 to M4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch (build/eco/cone.json) is two AND2 gates: the FLOOR flags' QN nets into one, its
# output and the old enable (_001_) into the other, which drives the load that _001_ had. That
# changes 7 nets: the two new nets, _001_, the two QN nets and the tie nets of the two spare
# clusters (6 if both gates come from one cluster). The allowance is 0, because the held route
# and its repair rounds leave every other wire as it was (doc/eco.rst, the trial on release
# 2.0: sign-off counted the 7 nets that eco.tcl lists).
[[goal]]
figure = "nets_rerouted"
max = 7
