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
TOP_OPTIONS = TRIB_VIEWS=$(TRIB_VIEWS) 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(RXFE_CORES) $(TOP_OPTIONS)
TOP_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  TRIB_VIEWS=$(TRIB_VIEWS)
TOP_STAMP = python3 $(RXFE_ROOT)/flow/rxfe/stamp.py

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes: its config.mk sections, the
# files that its ORFS variables name, its own scripts, the make options and the stage before
# it (flow/rxfe/stamp.py). The core count is left out, so it never forces a new run.
# $(1) stage, $(2) the stage before, $(3) stamp arguments, $(4) the stage's commands
define top_stage
	@$(TOP_STAMP) check --stage $(1) $(if $(2),--after $(2)) --work $(TOP_WORK) --config $(TOP_CONFIG) \
	  --flow-home $(FLOW_HOME) $(3) -- $(TOP_OPTIONS); status=$$?; \
	if [ $$status -eq 10 ]; then \
	  $(4) && $(TOP_STAMP) write --stage $(1) --work $(TOP_WORK) --config $(TOP_CONFIG) $(3); \
	else exit $$status; fi
endef

TOP_VIEWS = $(TRIB_VIEWS)/rxfe_trib.lef $(TRIB_VIEWS)/rxfe_trib_ss.lib $(TRIB_VIEWS)/rxfe_trib_tt.lib \
  $(TRIB_VIEWS)/rxfe_trib_ff.lib
SCRIPTS = $(RXFE_ROOT)/flow/scripts

.PHONY: synth-rxfe floorplan-rxfe place-rxfe cts-rxfe grt-rxfe route-rxfe final-rxfe ir-rxfe

synth-rxfe:
	@for view in $(TOP_VIEWS); do \
	  test -f $$view || { echo "synth-rxfe: $$view is missing (make views-rxfe_trib)"; exit 1; }; \
	done
	@for database in $(wildcard $(TRIB_RESULTS)/[3456]_[a-z]*.odb); do \
	  if [ $$database -nt $(TRIB_VIEWS)/rxfe_trib.lef ]; then \
	    echo "synth-rxfe: warning, $$database is newer than the partition views (make views-rxfe_trib)"; break; \
	  fi; \
	done
	$(call top_stage,synth,,--sections LIBRARIES SYNTHESIS --variables VERILOG_FILES \
	  --files $(TOP_VIEWS) --results $(TOP_RESULTS)/1_synth.odb, \
	  $(TOP_ORFS) clean_synth && $(TOP_ORFS) synth)

# The outline follows the netlist. The SDC is taken over here, as synthesis only passes it on.
floorplan-rxfe: synth-rxfe
	$(call top_stage,floorplan,synth,--sections FLOORPLAN SCAN \
	  --variables SDC_FILE PDN_TCL FASTROUTE_TCL POST_FLOORPLAN_TCL \
	  --files $(SCRIPTS)/floorplan_top.py $(SCRIPTS)/scan.tcl --results $(TOP_RESULTS)/2_floorplan.odb, \
	  $(TOP_ORFS) clean_floorplan \
	  && $(TOP_ORFS) run RUN_SCRIPT=$(SCRIPTS)/floorplan_top.py RUN_LOG_NAME_STEM=floorplan_top \
	  && cp $(RXFE_ROOT)/flow/rxfe/func.sdc $(TOP_RESULTS)/1_synth.sdc && $(TOP_ORFS) do-floorplan)

place-rxfe: floorplan-rxfe
	$(call top_stage,place,floorplan,--sections SCAN PLACEMENT \
	  --variables SDC_FILE POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_RESIZE_TCL \
  --files $(SCRIPTS)/scan.tcl $(SCRIPTS)/spares.tcl \
	  --results $(TOP_RESULTS)/3_place.odb, \
	  $(TOP_ORFS) clean_place && $(TOP_ORFS) do-place \
	  && openroad -python -no_splash -exit $(RXFE_ROOT)/flow/rxfe/picture.py $(TOP_RESULTS)/3_place.odb \
	    $(RXFE_ROOT)/runs/rxfe_place.png)
	ln -sf results/asap7/rxfe/base/3_place.odb $(TOP_WORK)/placed.odb
	ln -sf results/asap7/rxfe/base/1_2_yosys.v $(TOP_WORK)/synth.v

cts-rxfe: place-rxfe
	$(call top_stage,cts,place,--sections CLOCK_TREE \
	  --variables RXFE_SDC_FILE PRE_CTS_TCL POST_CTS_TCL \
	  --files $(SCRIPTS)/corner_slack.tcl $(SCRIPTS)/post_cts.tcl $(RXFE_ROOT)/flow/rxfe/clock_procs.tcl \
	  --results $(TOP_RESULTS)/4_cts.odb, \
	  $(TOP_ORFS) clean_cts && $(TOP_ORFS) do-cts)

# Global route alone, to read congestion and timing before the detailed route
grt-rxfe: cts-rxfe
	$(call top_stage,grt,cts,--sections ROUTING \
	  --variables FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL RXFE_SDC_FILE \
	  --files $(SCRIPTS)/corner_slack.tcl $(SCRIPTS)/post_global_route.tcl $(RXFE_ROOT)/flow/rxfe/clock_procs.tcl \
	  --results $(TOP_RESULTS)/5_1_grt.odb, \
	  $(TOP_ORFS) clean_route && $(TOP_ORFS) do-5_1_grt)

# The detailed route keeps the global route that was judged. Its hook balances the port
# registers and mends the last hold misses on the routed wires (flow/rxfe/route_ports.tcl,
# which runs post_detail_route.tcl).
route-rxfe: grt-rxfe
	$(call top_stage,route,grt,--sections ROUTING \
	  --variables PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL --files $(RXFE_ROOT)/flow/rxfe/route_hold_check.tcl \
	  $(RXFE_ROOT)/flow/rxfe/route_ports_check.tcl $(RXFE_ROOT)/flow/rxfe/post_detail_route.tcl \
	  $(RXFE_ROOT)/flow/rxfe/clock_procs.tcl \
	  --results $(TOP_RESULTS)/5_route.odb, \
	  rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* \
	  && $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final-rxfe: route-rxfe
	$(call top_stage,final,route,--sections FINAL \
	  --variables PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL ADDITIONAL_GDS --files $(SCRIPTS)/corner_slack.tcl \
	  --results $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds, \
	  $(TOP_ORFS) clean_finish && $(TOP_ORFS) do-finish do-gds \
	  && openroad -python -no_splash -exit $(RXFE_ROOT)/flow/rxfe/picture.py $(TOP_RESULTS)/6_final.odb \
	    $(RXFE_ROOT)/runs/rxfe_route.png)
	ln -sf results/asap7/rxfe/base/6_final.odb $(TOP_WORK)/final.odb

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

# Pictures of the routed top and of its drop in the sign-off run, with the partitions in place
TOP_SIGNOFF ?= $(RXFE_ROOT)/build/signoff/rxfe_full

.PHONY: pictures-rxfe
pictures-rxfe:
	openroad -python -no_splash -exit $(RXFE_ROOT)/flow/rxfe/picture.py $(TOP_RESULTS)/6_final.odb \
	  $(RXFE_ROOT)/runs/rxfe_route.png
	python3 $(RXFE_ROOT)/flow/rxfe_trib/ir_map.py $(TOP_SIGNOFF)/ir/VDD.voltage.csv $(RXFE_ROOT)/runs/rxfe_ir_VDD.png \
	  --nominal 0.7
	python3 $(RXFE_ROOT)/flow/rxfe_trib/ir_map.py $(TOP_SIGNOFF)/ir/VSS.voltage.csv $(RXFE_ROOT)/runs/rxfe_ir_VSS.png \
	  --nominal 0
