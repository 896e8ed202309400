# POWER ESTIMATES AND TABLES (doc/power.rst)
# 'make power-estimate-LEVEL' estimates the workload's power on a database of the level
# (POWER_STAGE, global route by default): its netlist runs the bench's workload in Verilator
# (scripts/power_sim.py), OpenROAD reads that activity on every pin with parasitics estimated
# from the global route (scripts/power_report.tcl at TT), leakage is read again at SS, and
# scripts/power_table.py prints the table by kind. 'make power-table-LEVEL POWER_RUN=DIR'
# makes the table of a sign-off run instead: the figures are sign-off's power/instances.tsv,
# the kinds and the SS leakage come from the final database with its SPEF.
POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
POWER_THREADS ?= 4
POWER_STAGE ?= 5_1_grt
POWER_WORK ?= $(POWER_ROOT)/build/power
POWER_RUN ?=
# The build folder whose databases are read (another clone's, for an earlier release)
POWER_BUILD ?= $(POWER_ROOT)/build
POWER_TITLE ?= $*

power_print = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(POWER_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(POWER_BUILD)/$(1) TRIB_VIEWS=$(TRIB_VIEWS) print-$(2) | sed 's/^[A-Z_]*: //'
# The macros' Liberty at a corner: the partition's SRAMs, or the top's SRAM and the partition's view
power_macros = $(if $(filter rxfe_trib,$(1)),$$platform/lib/NLDM/fakeram7_256x32.lib $$platform/lib/NLDM/fakeram7_64x28.lib,\
  $$platform/lib/NLDM/fakeram_256x64.lib $(TRIB_VIEWS)/rxfe_trib_$(2).lib)

# $(1) level, $(2) database, $(3) SPEF or empty, $(4) pins.tsv or empty, $(5) out folder
define power_reports
	platform=$$($(call power_print,$(1),PLATFORM_DIR)); \
	tt="$$($(call power_print,$(1),TC_NLDM_LIB_FILES)) $(call power_macros,$(1),tt)"; \
	ss="$$($(call power_print,$(1),WC_NLDM_LIB_FILES)) $(call power_macros,$(1),ss)"; \
	test -n "$$platform" || { echo "power: no platform from $(FLOW_HOME)"; exit 1; }; \
	for corner in tt ss; do \
	  libs=$$( [ $$corner = tt ] && echo "$$tt" || echo "$$ss" ); \
	  PLATFORM_DIR=$$platform POWER_ODB=$(2) POWER_LIBS="$$libs" POWER_SDC=$(POWER_ROOT)/flow/$(1)/func.sdc \
	    POWER_SPEF=$(3) POWER_PINS=$$( [ $$corner = tt ] && echo "$(4)" ) POWER_OUT=$(5)/$$corner.tsv \
	    openroad -no_init -no_splash -exit -threads $(POWER_THREADS) $(POWER_ROOT)/scripts/power_report.tcl \
	    > $(5)/report_$$corner.log 2>&1 || { tail -5 $(5)/report_$$corner.log; exit 1; }; \
	  grep '^power-report: ' $(5)/report_$$corner.log || { echo "power: no totals in $(5)/report_$$corner.log"; exit 1; }; \
	done
endef

.PHONY: power-estimate-rxfe_trib power-estimate-rxfe power-table-rxfe_trib power-table-rxfe
power-estimate-rxfe_trib power-estimate-rxfe: power-estimate-%:
	@out=$(POWER_WORK)/$*_$(POWER_STAGE); rm -rf $$out; mkdir -p $$out; \
	odb=$(POWER_BUILD)/$*/results/asap7/$*/base/$(POWER_STAGE).odb; \
	test -f $$odb || { echo "power: $$odb is missing"; exit 1; }; \
	POWER_ODB=$$odb POWER_NETLIST=$$out/netlist.v openroad -no_init -no_splash -exit \
	  $(POWER_ROOT)/scripts/power_netlist.tcl > $$out/netlist.log 2>&1 || { tail -5 $$out/netlist.log; exit 1; }; \
	tt="$$($(call power_print,$*,TC_NLDM_LIB_FILES))"; \
	python3 $(POWER_ROOT)/scripts/power_sim.py --level $* --netlist $$out/netlist.v --liberty $$tt \
	  --work $$out/sim --threads $(POWER_THREADS) || exit 1; \
	$(call power_reports,$*,$$odb,,$$out/sim/pins.tsv,$$out); \
	python3 $(POWER_ROOT)/scripts/power_table.py --kinds $$out/tt.tsv --leakage $$out/ss.tsv \
	  --title "$(POWER_TITLE): estimate at $(POWER_STAGE)" --csv $$out/table.csv > $$out/table.rst || exit 1; \
	python3 $(POWER_ROOT)/scripts/power_table.py --kinds $$out/tt.tsv --logic-units \
	  --title "$(POWER_TITLE): estimate at $(POWER_STAGE), by unit" > $$out/units.rst || exit 1; \
	column -s, -t $$out/table.csv

power-table-rxfe_trib power-table-rxfe: power-table-%:
	@test -n "$(POWER_RUN)" -a -f "$(POWER_RUN)/power/instances.tsv" \
	  || { echo "power: POWER_RUN must name a sign-off run with power/instances.tsv"; exit 1; }; \
	out=$(POWER_WORK)/$*_signoff; rm -rf $$out; mkdir -p $$out; \
	results=$(POWER_BUILD)/$*/results/asap7/$*/base; \
	$(call power_reports,$*,$$results/6_final.odb,$$results/6_final.spef,,$$out); \
	python3 $(POWER_ROOT)/scripts/power_table.py --kinds $$out/tt.tsv --power $(POWER_RUN)/power/instances.tsv \
	  --leakage $$out/ss.tsv --title "$(POWER_TITLE)" --csv $$out/table.csv > $$out/table.rst || exit 1; \
	python3 $(POWER_ROOT)/scripts/power_table.py --kinds $$out/tt.tsv --power $(POWER_RUN)/power/instances.tsv \
	  --logic-units --title "$(POWER_TITLE), by unit" > $$out/units.rst || exit 1; \
	column -s, -t $$out/table.csv

# The power-virus window of [power] in both sign-off configurations, from the bench's
# workload run on the RTL; fails where either configuration's window differs
WINDOW_WORK ?= $(POWER_ROOT)/build/workload_window
.PHONY: workload-window
workload-window:
	python3 $(POWER_ROOT)/scripts/workload_window.py --work $(WINDOW_WORK) --threads $(POWER_THREADS) \
	  --check signoff/rxfe_trib.toml signoff/rxfe_setup.toml
