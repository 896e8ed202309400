# FLAT TIMING
# One sta session a mode and a corner, for example 'make flat-timing FLAT_MODE=shift FLAT_CORNER=FF'.
# The partition is taken from its sign-off run, the layout that its views and its report
# (the top's [[macro]] rxfe_trib) were made from.
FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_MODE ?= func
FLAT_CORNER ?= SS
FLAT_THREADS ?= 4
FLAT_TOP_RESULTS ?= $(FLAT_ROOT)/build/rxfe/results/asap7/rxfe/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_PARTITION_RUN ?= $(FLAT_ROOT)/build/signoff/rxfe_trib
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_RUN)/layout/final.v
FLAT_PARTITION_SPEF ?= $(FLAT_PARTITION_RUN)/parasitics/$(FLAT_CORNER).spef
FLAT_OUT ?= $(FLAT_ROOT)/build/flat_timing/$(FLAT_MODE)_$(FLAT_CORNER)
FLAT_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLAT_ROOT)/flow/rxfe/config.mk \
  WORK_HOME=$(FLAT_ROOT)/build/rxfe
FLAT_KIT_LIBS = $(if $(filter FF,$(FLAT_CORNER)),BC,WC)_NLDM_LIB_FILES

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@platform=$$($(FLAT_PRINT) print-PLATFORM_DIR | sed 's/^[A-Z_]*: //'); \
	kit=$$($(FLAT_PRINT) print-$(FLAT_KIT_LIBS) | sed 's/^[A-Z_]*: //'); \
	test -n "$$platform" -a -n "$$kit" || { echo "flat-timing: no Liberty from $(FLOW_HOME)"; exit 1; }; \
	{ cd $(FLAT_ROOT) && FLAT_MODE=$(FLAT_MODE) FLAT_CORNER=$(FLAT_CORNER) FLAT_TOP=rxfe FLAT_PARTITION=rxfe_trib \
	  FLAT_LIBS="$$kit $$platform/lib/NLDM/fakeram_256x64.lib $$platform/lib/NLDM/fakeram7_256x32.lib \
	    $$platform/lib/NLDM/fakeram7_64x28.lib" \
	  FLAT_SDC=$(FLAT_ROOT)/flow/rxfe/$(FLAT_MODE).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  FLAT_OUT=$(FLAT_OUT) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_ROOT)/scripts/flat_timing.tcl 2>&1; \
	  echo $$? > $(FLAT_OUT)/status; } | tee $(FLAT_OUT)/sta.log; \
	exit $$(cat $(FLAT_OUT)/status)
