# The gate-level netlist of a database for scripts/power_sim.py: POWER_ODB in, POWER_NETLIST
# out, without tap, filler and decap cells, which have no function.
read_db $::env(POWER_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
