# STAND-ALONE HAND-OFF SDC
# 'make handoff-sdc' writes each level's SDC of each mode into $(HANDOFF_DIR), with every
# call of a sign-off proc in the flow SDC resolved against the routed layout, so that the
# files need no sign-off installation. 'make handoff-sdc-check' reads them back the way an
# integrator would and compares the worst slack and the slack of every endpoint with the
# sign-off runs.
HANDOFF_DIR ?= build/handoff
HANDOFF_SDC_TOP ?= build/rxfe/results/asap7/rxfe/base
HANDOFF_SDC_TRIB ?= build/rxfe_trib/results/asap7/rxfe_trib/base
HANDOFF_SDC_TRIB_VIEWS ?= build/rxfe_trib/views
HANDOFF_SDC_LOGS ?= build/handoff_sdc
HANDOFF_CHECK_DIR ?= build/handoff_sdc_check
HANDOFF_TOP_RUN ?= build/signoff/rxfe_full
HANDOFF_TRIB_RUN ?= build/signoff/rxfe_trib

# Liberty beyond the kit's: the SRAMs of each level, and the partition's view at the top
HANDOFF_SDC_MACROS_rxfe_trib = fakeram7_256x32 fakeram7_64x28
HANDOFF_SDC_MACROS_rxfe = fakeram_256x64 fakeram7_256x32 fakeram7_64x28

# Prints the Liberty files of a level ($$1) at a corner ($$2: ss, tt or ff), the top's with
# the partition's view from the folder $$3.
HANDOFF_SDC_LIBS = handoff_libs() { \
  print="$(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$$1/config.mk \
    WORK_HOME=$(CURDIR)/build/$$1 TRIB_VIEWS=$(abspath $(HANDOFF_SDC_TRIB_VIEWS))"; \
  platform=$$($$print print-PLATFORM_DIR | sed 's/^[A-Z_]*: //'); \
  kit=$$($$print print-$$(echo $$2 | sed 's/ss/WC/;s/tt/TC/;s/ff/BC/')_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //'); \
  test -n "$$platform" -a -n "$$kit" || { echo "handoff-sdc: no Liberty from $(FLOW_HOME)" >&2; return 1; }; \
  macros=$$(test $$1 = rxfe && echo "$(HANDOFF_SDC_MACROS_rxfe)" || echo "$(HANDOFF_SDC_MACROS_rxfe_trib)"); \
  echo $$kit $$(for macro in $$macros; do echo $$platform/lib/NLDM/$$macro.lib; done) \
    $$(test $$1 = rxfe && echo $$3/rxfe_trib_$$2.lib); \
}

.PHONY: handoff-sdc handoff-sdc-check

# Both modes of a level run side by side, one thread each.
handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)/rxfe $(HANDOFF_DIR)/rxfe_trib $(HANDOFF_SDC_LOGS)
	@$(HANDOFF_SDC_LIBS); failed=""; \
	for level in rxfe_trib rxfe; do \
	  pids=""; \
	  layout=$$(test $$level = rxfe && echo $(HANDOFF_SDC_TOP) || echo $(HANDOFF_SDC_TRIB)); \
	  libs_ss=$$(handoff_libs $$level ss $(HANDOFF_SDC_TRIB_VIEWS)) && \
	  libs_tt=$$(handoff_libs $$level tt $(HANDOFF_SDC_TRIB_VIEWS)) && \
	  libs_ff=$$(handoff_libs $$level ff $(HANDOFF_SDC_TRIB_VIEWS)) || exit 1; \
	  for mode in func shift; do \
	    HANDOFF_CORNERS="ss tt ff" HANDOFF_LIBS_ss="$$libs_ss" HANDOFF_LIBS_tt="$$libs_tt" HANDOFF_LIBS_ff="$$libs_ff" \
	    HANDOFF_ODB=$$layout/6_final.odb HANDOFF_SPEF=$$layout/6_final.spef HANDOFF_SDC=flow/$$level/$$mode.sdc \
	    HANDOFF_OUT=$(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc \
	    openroad -no_init -no_splash -threads 1 -exit flow/scripts/handoff_sdc.tcl \
	      > $(HANDOFF_SDC_LOGS)/$${level}_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do \
	    wait $$pid || failed="$$failed $$level"; \
	  done; \
	  for mode in func shift; do tail -1 $(HANDOFF_SDC_LOGS)/$${level}_$$mode.log; done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-sdc: failed:$$failed (logs in $(HANDOFF_SDC_LOGS))"; exit 1; fi

# Setup at SS and hold at FF, for each level and mode, one sta session each. The top is
# timed with the partition by its Liberty view, as in its sign-off run.
handoff-sdc-check:
	@$(HANDOFF_SDC_LIBS); passed=0; failed=0; \
	for level in rxfe_trib rxfe; do \
	  run=$$(test $$level = rxfe && echo $(HANDOFF_TOP_RUN) || echo $(HANDOFF_TRIB_RUN)); \
	  for corner in SS FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    libs=$$(handoff_libs $$level $$lower $(HANDOFF_DIR)/rxfe_trib) || exit 1; \
	    for mode in func shift; do \
	      out=$(HANDOFF_CHECK_DIR)/$${level}_$${mode}_$$corner; \
	      mkdir -p $$out; \
	      if CHECK_DESIGN=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        CHECK_NETLIST=$(HANDOFF_DIR)/$$level/$$level.v CHECK_SPEF=$(HANDOFF_DIR)/$$level/$$level.spef \
	        CHECK_SDC=$(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc CHECK_RUN=$$run CHECK_OUT=$$out \
	        sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl > $$out/sta.log 2>&1; \
	      then passed=$$((passed + 1)); status=0; else failed=$$((failed + 1)); status=1; fi; \
	      grep -E '^handoff-sdc-check: ' $$out/sta.log; \
	      if [ $$status -ne 0 ] && ! grep -q ' FAIL: ' $$out/sta.log; then \
	        tail -3 $$out/sta.log; echo "handoff-sdc-check: $$level $$mode $$corner FAIL: no verdict (see $$out/sta.log)"; \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "handoff-sdc-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
