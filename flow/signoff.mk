# SIGN-OFF AND HAND-OFF
# 'make' builds both levels to GDS and writes the hand-off views. 'make signoff' does that,
# then runs the sign-off command on each level and the project's own checks of what it does
# not measure. Each step runs even when one before it fails, so that every miss is known;
# the target fails if any step failed, and prints which. The ECO procedure (flow/eco.mk,
# doc/eco.rst) is not part of either: a new base has no ECO to apply.
SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIGNOFF_THREADS ?= 8
TRIB_SIGNOFF_RUN ?= $(SIGNOFF_ROOT)/build/signoff/rxfe_trib
TOP_SIGNOFF_RUN ?= $(SIGNOFF_ROOT)/build/signoff/rxfe_full
HANDOFF_DIR ?= $(SIGNOFF_ROOT)/build/handoff

.DEFAULT_GOAL := all
.PHONY: all layout signoff signoff-rxfe_trib signoff-rxfe flat-timing-all handoff handoff-views worst-paths

all: handoff

# Both levels to GDS. The partition's views are written again from its final database, and
# the top's stages run again only where their inputs' content changed.
layout:
	$(MAKE) final-rxfe_trib
	$(MAKE) views-rxfe_trib
	$(MAKE) final-rxfe RXFE_CORES=$(SIGNOFF_THREADS)

# SIGNOFF_OPTIONS passes --record or --release to every sign-off run. A run with --record
# deletes its parasitics, which flat timing reads, and --release records too, so the
# partition records in a folder of its own ($(TRIB_SIGNOFF_RUN)_record or _release) and a
# plain run follows. The tops' parasitics are not read after their runs.
SIGNOFF_RECORDING = $(filter --record --release,$(SIGNOFF_OPTIONS))
signoff-rxfe_trib:
	status=0; \
	$(if $(SIGNOFF_RECORDING),signoff run signoff/rxfe_trib.toml -j $(SIGNOFF_THREADS) \
	  --out $(TRIB_SIGNOFF_RUN)_$(subst --,,$(firstword $(SIGNOFF_RECORDING))) $(SIGNOFF_OPTIONS) || status=1;) \
	signoff run signoff/rxfe_trib.toml -j $(SIGNOFF_THREADS) --out $(TRIB_SIGNOFF_RUN) \
	  $(filter-out --record --release,$(SIGNOFF_OPTIONS)) && exit $$status

# The top's [[macro]] rxfe_trib reads the partition's report from $(TRIB_SIGNOFF_RUN).
signoff-rxfe:
	signoff run signoff/rxfe.toml -j $(SIGNOFF_THREADS) --out $(TOP_SIGNOFF_RUN) $(SIGNOFF_OPTIONS)

# Flat timing in each mode at both corners, one sta session each
FLAT_ALL_OUT ?= $(SIGNOFF_ROOT)/build/flat_timing
flat-timing-all:
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  $(MAKE) --no-print-directory flat-timing FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_PARTITION_RUN=$(TRIB_SIGNOFF_RUN) FLAT_OUT=$(FLAT_ALL_OUT)/$${mode}_$${corner} > /dev/null 2>&1 || status=1; \
	  log=$(FLAT_ALL_OUT)/$${mode}_$${corner}/sta.log; \
	  grep -E "^flat-timing: $$mode $$corner " $$log || tail -1 $$log; \
	done; done; \
	exit $$status

# The first path of each mode, corner and check of both sign-off runs, into runs/
worst-paths:
	python3 scripts/worst_paths.py --run rxfe_trib=$(TRIB_SIGNOFF_RUN) --run rxfe=$(TOP_SIGNOFF_RUN) \
	  --count 1 --out runs/worst_paths.rst

# The partition's sign-off runs while the top is built, on fewer threads, so that the two
# together stay within the machine's cores.
TRIB_SIGNOFF_THREADS ?= 6
SIGNOFF_LOGS = $(SIGNOFF_ROOT)/build/signoff

signoff:
	$(MAKE) --no-print-directory final-rxfe_trib
	$(MAKE) --no-print-directory views-rxfe_trib
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/rxfe_trib.status; failed=""; \
	( $(MAKE) --no-print-directory signoff-rxfe_trib SIGNOFF_THREADS=$(TRIB_SIGNOFF_THREADS) \
	    > $(SIGNOFF_LOGS)/rxfe_trib.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/rxfe_trib.status ) & trib=$$!; \
	if ! $(MAKE) --no-print-directory final-rxfe RXFE_CORES=$(SIGNOFF_THREADS); then \
	  wait $$trib; echo "signoff: failed: final-rxfe"; exit 1; fi; \
	wait $$trib; tail -40 $(SIGNOFF_LOGS)/rxfe_trib.log; \
	test "$$(cat $(SIGNOFF_LOGS)/rxfe_trib.status)" = 0 || failed="$$failed signoff-rxfe_trib"; \
	$(MAKE) --no-print-directory workload-window || failed="$$failed workload-window"; \
	$(MAKE) --no-print-directory signoff-rxfe || failed="$$failed signoff-rxfe"; \
	$(MAKE) --no-print-directory worst-paths || failed="$$failed worst-paths"; \
	$(MAKE) --no-print-directory ir-maps || failed="$$failed ir-maps"; \
	$(MAKE) --no-print-directory flat-timing-all || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory check-targets \
	  CHECK_TARGETS_OPTIONS="--partition-report $(TRIB_SIGNOFF_RUN)/report.json --top-report $(TOP_SIGNOFF_RUN)/report.json" \
	  || failed="$$failed check-targets"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory handoff-views || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-sdc-check || failed="$$failed handoff-sdc-check"; \
	$(MAKE) --no-print-directory pin-order || failed="$$failed pin-order"; \
	$(MAKE) --no-print-directory integration-figures || failed="$$failed integration-figures"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# HAND-OFF VIEWS
# In $(HANDOFF_DIR), for each level: GDS (the top's with the partitions merged), abstract
# LEF, Liberty at SS, TT and FF (one openroad session a corner, from the SDC without its
# port driver), the final netlist, the SPEF and the stand-alone SDC of both modes (port budgets
# resolved against the built tree, make handoff-sdc); SHA256SUMS lists them.
HANDOFF_TOP = $(SIGNOFF_ROOT)/build/rxfe/results/asap7/rxfe/base
HANDOFF_TRIB = $(SIGNOFF_ROOT)/build/rxfe_trib/results/asap7/rxfe_trib/base
HANDOFF_TRIB_VIEWS = $(SIGNOFF_ROOT)/build/rxfe_trib/views
HANDOFF_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SIGNOFF_ROOT)/flow/rxfe/config.mk \
  WORK_HOME=$(SIGNOFF_ROOT)/build/rxfe TRIB_VIEWS=$(HANDOFF_TRIB_VIEWS)

handoff: layout
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@for file in $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.v \
	  $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TRIB)/6_final.gds $(HANDOFF_TRIB)/6_final.v $(HANDOFF_TRIB)/6_final.spef \
	  $(HANDOFF_TRIB_VIEWS)/rxfe_trib.lef $(HANDOFF_TRIB_VIEWS)/rxfe_trib_ss.lib \
	  $(HANDOFF_TRIB_VIEWS)/rxfe_trib_tt.lib $(HANDOFF_TRIB_VIEWS)/rxfe_trib_ff.lib; do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/rxfe $(HANDOFF_DIR)/rxfe_trib
	@platform=$$($(HANDOFF_PRINT) print-PLATFORM_DIR | sed 's/^PLATFORM_DIR: //'); \
	for corner in ss:WC tt:TC ff:BC; do \
	  name=$${corner%:*}; \
	  libs="$$($(HANDOFF_PRINT) print-$${corner#*:}_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') \
	    $$platform/lib/NLDM/fakeram_256x64.lib $(HANDOFF_TRIB_VIEWS)/rxfe_trib_$$name.lib"; \
	  if ! VIEW_CORNER=$$name VIEW_LIBS="$$libs" VIEW_ODB=$(HANDOFF_TOP)/6_final.odb \
	    VIEW_SPEF=$(HANDOFF_TOP)/6_final.spef VIEW_SDC=$(SIGNOFF_ROOT)/flow/rxfe/func.sdc \
	    VIEW_DIR=$(HANDOFF_DIR)/rxfe PLATFORM_DIR=$$platform \
	    VIEW_LEF=$$( [ $$name = ss ] && echo $(HANDOFF_DIR)/rxfe/rxfe.lef ) \
	    openroad -no_init -no_splash -exit $(SIGNOFF_ROOT)/flow/rxfe/views.tcl > $(HANDOFF_DIR)/rxfe/$$name.log 2>&1; then \
	    tail -20 $(HANDOFF_DIR)/rxfe/$$name.log; echo "handoff: the top's $$name view failed"; exit 1; \
	  fi; \
	  test -s $(HANDOFF_DIR)/rxfe/rxfe_$$name.lib || { echo "handoff: no $$name Liberty of the top"; exit 1; }; \
	  rm $(HANDOFF_DIR)/rxfe/$$name.sdc; mv $(HANDOFF_DIR)/rxfe/$$name.log $(HANDOFF_DIR)/rxfe/view_$$name.log; \
	done; \
	test -s $(HANDOFF_DIR)/rxfe/rxfe.lef || { echo "handoff: no LEF of the top"; exit 1; }
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/rxfe/rxfe.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/rxfe/rxfe.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_DIR)/rxfe/rxfe.spef
	cp $(HANDOFF_TRIB)/6_final.gds $(HANDOFF_DIR)/rxfe_trib/rxfe_trib.gds
	cp $(HANDOFF_TRIB)/6_final.v $(HANDOFF_DIR)/rxfe_trib/rxfe_trib.v
	cp $(HANDOFF_TRIB)/6_final.spef $(HANDOFF_DIR)/rxfe_trib/rxfe_trib.spef
	cp $(HANDOFF_TRIB_VIEWS)/rxfe_trib.lef $(HANDOFF_TRIB_VIEWS)/rxfe_trib_ss.lib $(HANDOFF_TRIB_VIEWS)/rxfe_trib_tt.lib \
	  $(HANDOFF_TRIB_VIEWS)/rxfe_trib_ff.lib $(HANDOFF_DIR)/rxfe_trib/
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(HANDOFF_DIR)
	cd $(HANDOFF_DIR) && find rxfe rxfe_trib -type f ! -name '*.log' | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: views in $(HANDOFF_DIR)"; cat $(HANDOFF_DIR)/SHA256SUMS
