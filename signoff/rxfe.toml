include = ["signoff/rxfe.limits.toml", "signoff/rxfe_setup.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/rxfe/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/rxfe/results/asap7/rxfe/base/6_final.odb"
gds = "build/rxfe/results/asap7/rxfe/base/6_final.gds"

# POWER (doc/power.rst)
# Release 2.0 draws at least a tenth less logic power than release 1.1 on the workload at TT:
# release 1.1's top drew 22.459 mW in its own cells (power_mw 145.794 less macro_power_mw
# 123.335, the partitions' own runs and the history SRAMs). The slice's logic (this plus four
# times the partition's, at most 84.66 mW) needs the partition's run as well, which a goal
# cannot read; make check-targets judges it from both reports.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.21
