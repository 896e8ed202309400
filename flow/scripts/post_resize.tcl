# Setup repair on the placed netlist before legalization. Synthesis maps without SLVT, so
# this is where the critical paths first get it.
repair_timing_helper -setup
