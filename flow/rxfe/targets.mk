RXFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RXFE_CORES ?= 4

# PARTITION VIEWS
TRIB_WORK ?= $(RXFE_ROOT)/build/rxfe_trib
TRIB_RESULTS = $(TRIB_WORK)/results/asap7/rxfe_trib/base
TRIB_VIEWS ?= $(RXFE_ROOT)/build/rxfe_trib/views
TRIB_CONFIG ?= $(RXFE_ROOT)/flow/rxfe_trib/config.mk
TRIB_SDC ?= $(RXFE_ROOT)/flow/rxfe_trib/func.sdc
TRIB_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TRIB_CONFIG) WORK_HOME=$(TRIB_WORK)

# One openroad session a corner, from the partition's latest database. With several
# corners loaded, the fast view gets the slow clock-to-output and hides hold at the top.
# RXFE_SCAN_FREE leaves the scan pins free in the partition's SDC, so the views keep the
# scan arcs that shift mode times.
.PHONY: views-rxfe_trib
views-rxfe_trib:
	@database=""; \
	for stage in 6_final 5_route 4_cts 3_place; do \
	  if [ -f $(TRIB_RESULTS)/$$stage.odb ]; then database=$(TRIB_RESULTS)/$$stage.odb; break; fi; \
	done; \
	if [ -z "$$database" ]; then echo "views-rxfe_trib: no placed database in $(TRIB_RESULTS)"; exit 1; fi; \
	echo "views-rxfe_trib: views of $$database in $(TRIB_VIEWS)"; \
	mkdir -p $(TRIB_VIEWS); \
	platform=$$($(TRIB_PRINT) print-PLATFORM_DIR | sed 's/^PLATFORM_DIR: //'); \
	for corner in ss:WC tt:TC ff:BC; do \
	  name=$${corner%:*}; \
	  libs=$$($(TRIB_PRINT) print-$${corner#*:}_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //' | tr '\n' ' '); \
	  if ! VIEW_CORNER=$$name VIEW_LIBS="$$libs" VIEW_ODB=$$database VIEW_SPEF=$${database%.odb}.spef \
	    VIEW_SDC=$(TRIB_SDC) VIEW_DIR=$(TRIB_VIEWS) PLATFORM_DIR=$$platform RXFE_SCAN_FREE=1 \
	    VIEW_LEF=$$( [ $$name = ss ] && echo $(TRIB_VIEWS)/rxfe_trib.lef ) \
	    openroad -no_init -no_splash -exit $(RXFE_ROOT)/flow/rxfe/views.tcl > $(TRIB_VIEWS)/$$name.log 2>&1; then \
	    tail -20 $(TRIB_VIEWS)/$$name.log; echo "views-rxfe_trib: $$name view failed"; exit 1; \
	  fi; \
	  test -s $(TRIB_VIEWS)/rxfe_trib_$$name.lib || { echo "views-rxfe_trib: no $$name Liberty"; exit 1; }; \
	done; \
	test -s $(TRIB_VIEWS)/rxfe_trib.lef || { echo "views-rxfe_trib: no LEF"; exit 1; }; \
	ls -l $(TRIB_VIEWS)/rxfe_trib.lef $(TRIB_VIEWS)/rxfe_trib_*.lib

# TOP
TOP_WORK = $(RXFE_ROOT)/build/rxfe
TOP_RESULTS = $(TOP_WORK)/results/asap7/rxfe/base
TOP_CONFIG = $(RXFE_ROOT)/flow/rxfe/config.mk
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  TRIB_VIEWS=$(TRIB_VIEWS) NUM_CORES=$(RXFE_CORES) 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
TOP_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  TRIB_VIEWS=$(TRIB_VIEWS)
TOP_FOOTPRINT = $(TOP_WORK)/floorplan/footprint.tcl

.PHONY: synth-rxfe floorplan-rxfe place-rxfe ir-rxfe

synth-rxfe:
	@for view in rxfe_trib.lef rxfe_trib_ss.lib rxfe_trib_tt.lib rxfe_trib_ff.lib; do \
	  test -f $(TRIB_VIEWS)/$$view || { echo "synth-rxfe: $(TRIB_VIEWS)/$$view is missing (make views-rxfe_trib)"; exit 1; }; \
	done
	@for database in $(wildcard $(TRIB_RESULTS)/[3456]_[a-z]*.odb); do \
	  if [ $$database -nt $(TRIB_VIEWS)/rxfe_trib.lef ]; then \
	    echo "synth-rxfe: warning, $$database is newer than the partition views (make views-rxfe_trib)"; break; \
	  fi; \
	done
	$(TOP_ORFS) synth

# The outline follows the netlist, so the floorplan script runs again whenever synthesis,
# the grid script or the script itself is newer than its output.
floorplan-rxfe: synth-rxfe
	@if [ ! -f $(TOP_FOOTPRINT) ] || [ $(TOP_RESULTS)/1_synth.odb -nt $(TOP_FOOTPRINT) ] \
	  || [ $(RXFE_ROOT)/flow/scripts/floorplan_top.py -nt $(TOP_FOOTPRINT) ] \
	  || [ $(RXFE_ROOT)/flow/rxfe/pdn.tcl -nt $(TOP_FOOTPRINT) ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(RXFE_ROOT)/flow/scripts/floorplan_top.py RUN_LOG_NAME_STEM=floorplan_top; \
	fi
	$(TOP_ORFS) floorplan

place-rxfe: floorplan-rxfe
	$(TOP_ORFS) place
	ln -sf results/asap7/rxfe/base/3_place.odb $(TOP_WORK)/placed.odb
	ln -sf results/asap7/rxfe/base/1_2_yosys.v $(TOP_WORK)/synth.v
	openroad -python -no_splash -exit $(RXFE_ROOT)/flow/rxfe/picture.py $(TOP_RESULTS)/3_place.odb \
	  $(RXFE_ROOT)/runs/rxfe_place.png

# Early drop at the typical corner, fed from the bumps. It fails over the top's share of the
# specification's limit.
ir-rxfe:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "ir-rxfe: no placed top (make place-rxfe)"; exit 1; }
	@echo "ir-rxfe: drop of $(TOP_RESULTS)/3_place.odb, log in $(TOP_WORK)/ir.log"
	@IR_ODB=$(TOP_RESULTS)/3_place.odb IR_SDC=$(TOP_RESULTS)/3_place.sdc \
	IR_LIBS="$$($(TOP_PRINT) print-TC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') \
	  $$($(TOP_PRINT) print-PLATFORM_DIR | sed 's/^[A-Z_]*: //')/lib/NLDM/fakeram_256x64.lib $(TRIB_VIEWS)/rxfe_trib_tt.lib" \
	IR_SUPPLY=$$($(TOP_PRINT) print-TC_VOLTAGE | sed 's/^[A-Z_]*: //') \
	PLATFORM_DIR=$$($(TOP_PRINT) print-PLATFORM_DIR | sed 's/^[A-Z_]*: //') \
	IR_LIMITS_FILE=$(RXFE_ROOT)/signoff/rxfe.limits.toml IR_BLOCK_POWER=$(RXFE_ROOT)/build/signoff/rxfe_trib/report.json \
	IR_OUT=$(TOP_WORK)/ir \
	  openroad -no_init -no_splash -exit $(RXFE_ROOT)/flow/scripts/ir_estimate.tcl > $(TOP_WORK)/ir.log 2>&1; \
	status=$$?; grep -E '^(ir:|macro |Total )' $(TOP_WORK)/ir.log; \
	if [ $$status -ne 0 ]; then tail -5 $(TOP_WORK)/ir.log; exit $$status; fi
