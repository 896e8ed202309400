# X CHECK AFTER RESET
# Four-state simulation of the synthesized netlists in Icarus, for example
# 'make xcheck XCHECK_TOP_NETLIST=/path/to/copy.v' to run it on another netlist.
XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
XCHECK_TOP_NETLIST ?= $(XCHECK_ROOT)/build/rxfe/results/asap7/rxfe/base/1_2_yosys.v
XCHECK_PARTITION_NETLIST ?= $(XCHECK_ROOT)/build/rxfe_trib/results/asap7/rxfe_trib/base/1_2_yosys.v

.PHONY: xcheck
xcheck:
	FLOW_HOME=$(FLOW_HOME) $(XCHECK_ROOT)/scripts/xcheck.sh $(XCHECK_TOP_NETLIST) $(XCHECK_PARTITION_NETLIST)
