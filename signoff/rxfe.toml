include = ["signoff/rxfe.limits.toml", "signoff/rxfe_setup.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/rxfe/results/asap7/rxfe/base/1_2_yosys.v"
odb = "build/rxfe/results/asap7/rxfe/base/6_final.odb"
gds = "build/rxfe/results/asap7/rxfe/base/6_final.gds"
