include = ["signoff/rxfe.limits.toml", "signoff/rxfe_setup.toml"]
design = "designs/rxfe_eco.json"
patience = 8

# The patched RTL's own synthesis, so that equivalence proves the change, and the released
# top's routed database after flow/eco/eco.tcl
[files]
synth = "build/eco/synth/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/eco/results/asap7/rxfe/eco/6_final.odb"
gds = "build/eco/results/asap7/rxfe/eco/6_final.gds"

[frozen]
start = "build/rxfe/results/asap7/rxfe/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "to be written"
