include = ["signoff/rxfe.limits.toml", "signoff/rxfe_setup.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/rxfe/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/rxfe/results/asap7/rxfe/base/6_final.odb"
gds = "build/rxfe/results/asap7/rxfe/base/6_final.gds"

# POWER (doc/power.rst)
# The goal of release 2.0 was at least a tenth less logic power than release 1.1 on the
# workload at TT, at most 20.21 mW: release 1.1's top drew 22.459 mW in its own cells
# (power_mw 145.794 less macro_power_mw 123.335, the partitions' own runs and the history
# SRAMs). Three attempts missed it (runs/power_top_*.rst). The miss stands in signoff/pending
# as goal:rxfe_logic_power_mw, and the goal row here keeps the figure without its bound, so
# that every run computes it and 'record' holds it to the recorded figure, while a release run
# (in which an open item fails) can pass. The slice's logic (this plus four times the
# partition's, goal at most 84.66 mW) needs the partition's run as well, which a goal cannot
# read; make check-targets judges it from both reports.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
