FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_OPTIONS = NUM_CORES=8 'DONT_USE_CELLS=$(DONT_USE)'

# ABC maps without SLVT, so that SLVT comes only from timing repair on the paths that
# need it and stays well under the specification's 35% of the cells.
SYNTH_OPTIONS = --synth-option 'DONT_USE_CELLS=$(DONT_USE) *_ASAP7_75t_SL'

STAGE = python3 flow/scripts/stage.py --flow-home $(FLOW_HOME) $(SYNTH_OPTIONS) --design

.PHONY: synth-% floorplan-% place-% cts-% grt-% route-% final-% check-floorplan-%

synth-%:
	$(STAGE) $* --stage synth -- $(ORFS_OPTIONS)

floorplan-%:
	$(STAGE) $* --stage floorplan -- $(ORFS_OPTIONS)

place-%:
	$(STAGE) $* --stage place -- $(ORFS_OPTIONS)

cts-%:
	$(STAGE) $* --stage cts -- $(ORFS_OPTIONS)

# Global route alone, to read congestion and timing before the detailed route
grt-%:
	$(STAGE) $* --stage grt -- $(ORFS_OPTIONS)

route-%:
	$(STAGE) $* --stage route -- $(ORFS_OPTIONS)

final-%:
	$(STAGE) $* --stage final -- $(ORFS_OPTIONS)

# Pictures of the routed partition and of its drop in the sign-off run
TRIB_SIGNOFF ?= build/signoff/rxfe_trib

.PHONY: pictures-rxfe_trib
pictures-rxfe_trib:
	openroad -python -no_splash -exit flow/rxfe_trib/picture.py build/rxfe_trib/final.odb runs/rxfe_trib_route.png
	python3 flow/rxfe_trib/ir_map.py $(TRIB_SIGNOFF)/ir/VDD.voltage.csv runs/rxfe_trib_ir_VDD.png --nominal 0.7
	python3 flow/rxfe_trib/ir_map.py $(TRIB_SIGNOFF)/ir/VSS.voltage.csv runs/rxfe_trib_ir_VSS.png --nominal 0

check-floorplan-%:
	openroad -python -no_splash -exit flow/scripts/check_floorplan.py \
	  --design $* --work build/$* --config flow/$*/config.mk

include flow/rxfe/targets.mk
include flow/ci.mk
include flow/targets_check.mk
include flow/flat_timing.mk
include flow/xcheck.mk
include flow/scan_shift.mk
include flow/signoff.mk
include flow/handoff_sdc.mk
include flow/ir_maps.mk
include flow/pin_order.mk
include flow/integration_figures.mk
include flow/eco.mk
include flow/power.mk
