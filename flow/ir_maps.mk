# IR DROP MAPS
# One picture a rail of the whole top at 1.25 times the power-virus power, the partitions'
# own drop added in their footprints, from both levels' sign-off runs (paths from the root)
IR_MAPS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TRIB_SIGNOFF_RUN ?= build/signoff/rxfe_trib
TOP_SIGNOFF_RUN ?= build/signoff/rxfe_full
IR_MAPS_OUT ?= runs/rxfe_ir_full
IR_MAPS_OPTIONS ?=

.PHONY: ir-maps
ir-maps:
	cd $(IR_MAPS_ROOT) && python3 scripts/ir_map_top.py --top-run $(TOP_SIGNOFF_RUN) \
	  --partition-run $(TRIB_SIGNOFF_RUN) --out $(IR_MAPS_OUT) --summary $(IR_MAPS_OUT).txt $(IR_MAPS_OPTIONS)
