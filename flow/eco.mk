# FUNCTIONAL ECO ON THE RELEASED TOP (procedure; not part of make signoff or make ci, doc/eco.rst)
# The released RTL, flow and routed top stay as they are. The patches in eco/ are applied to a
# copy of rtl/ and tb/, the copy is synthesized, and its changed cones are brought into the
# released top's routed database by flow/eco/eco.tcl. Each step runs again only when the
# content of its inputs changed.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK = $(ECO_ROOT)/build/eco
ECO_SOURCES = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SYNTH_WORK = $(ECO_WORK)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/asap7/rxfe/base
ECO_RESULTS = $(ECO_WORK)/results/asap7/rxfe/eco
ECO_REPORTS = $(ECO_WORK)/reports/asap7/rxfe/eco
ECO_THREADS ?= 8
ECO_SIGNOFF_RUN ?= $(ECO_ROOT)/build/signoff/rxfe_eco
ECO_HANDOFF_DIR ?= $(ECO_ROOT)/build/handoff
ECO_START = $(ECO_WORK)/start
# The spare kinds of flow/scripts/spares.tcl. The ECO routes from ECO_BOTTOM_LAYER up to the
# first of ECO_TOP_LAYERS on which its nets route clean, so that the masks above stay as
# released.
ECO_SPARE_KINDS = INVx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 AO22x1 XOR2x1
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYERS ?= M3 M4 M5 M6 M7

ECO_CONFIG = $(ECO_ROOT)/flow/rxfe/config.mk
ECO_OPTIONS = TRIB_VIEWS=$(TRIB_VIEWS) RTL_DIR=$(ECO_SOURCES)/rtl \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_CONFIG) \
  WORK_HOME=$(ECO_SYNTH_WORK) NUM_CORES=$(ECO_THREADS) $(ECO_OPTIONS)
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) $(ECO_OPTIONS)
ECO_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_CONFIG) \
  WORK_HOME=$(ECO_SYNTH_WORK) $(ECO_OPTIONS)
ECO_STAMP = python3 $(ECO_ROOT)/flow/rxfe/stamp.py

# $(1) step, $(2) stamp arguments, $(3) the step's commands
define eco_step
	@$(ECO_STAMP) check --stage $(1) --work $(ECO_WORK) --config $(ECO_CONFIG) --flow-home $(FLOW_HOME) \
	  $(2) -- $(ECO_OPTIONS); status=$$?; \
	if [ $$status -eq 10 ]; then \
	  $(3) && $(ECO_STAMP) write --stage $(1) --work $(ECO_WORK) --config $(ECO_CONFIG) $(2); \
	else exit $$status; fi
endef

.PHONY: eco-sources eco-synth eco-start eco-cone eco-rxfe eco-views eco-bench-release eco-bench signoff-eco eco-checks

eco-sources:
	python3 $(ECO_ROOT)/flow/eco/sources.py --root $(ECO_ROOT) --out $(ECO_SOURCES) $(ECO_PATCHES)

# The patched RTL through the top's own synthesis, with the partition's views as black boxes
eco-synth: eco-sources
	@for view in $(TOP_VIEWS); do \
	  test -f $$view || { echo "eco-synth: $$view is missing (make views-rxfe_trib)"; exit 1; }; \
	done
	$(call eco_step,synth,--sections LIBRARIES SYNTHESIS --variables VERILOG_FILES --files $(TOP_VIEWS) \
	  --results $(ECO_SYNTH_RESULTS)/1_2_yosys.v, \
	  $(ECO_SYNTH_ORFS) clean_synth && $(ECO_SYNTH_ORFS) synth)

# The released top's routed database and synthesis, copied once they hold spare cells. The
# copy is the ECO's start and the frozen check's.
ECO_START_FILES = 6_final.odb 6_final.sdc 6_final.spef 6_final.v 1_2_yosys.v
eco-start:
	@grep -q 'spare[0-9]*_tielo' $(TOP_RESULTS)/6_final.v \
	  || { echo "eco-start: $(TOP_RESULTS)/6_final.v has no spare cells"; exit 1; }
	@mkdir -p $(ECO_START) && for file in $(ECO_START_FILES); do \
	  cmp -s $(TOP_RESULTS)/$$file $(ECO_START)/$$file || cp $(TOP_RESULTS)/$$file $(ECO_START)/$$file || exit 1; \
	done; sha256sum $(ECO_START)/6_final.odb

# Where the patched synthesis departs from the released one, in spare kinds. Modules whose RTL
# is unchanged keep their released synthesis here (flow/eco/merge.py).
ECO_RELEASED_SYNTH = $(ECO_START)/1_2_yosys.v
eco-cone: eco-synth eco-start
	$(call eco_step,cone,--files $(ECO_RELEASED_SYNTH) $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  $(addprefix $(ECO_ROOT)/flow/eco/,cone.py flatten.tcl merge.py) --results $(ECO_WORK)/cone.json, \
	  libs="$$($(ECO_PRINT) print-LIB_FILES | sed 's/^[A-Z_]*: //')" && \
	  python3 $(ECO_ROOT)/flow/eco/merge.py --released $(ECO_RELEASED_SYNTH) --patched $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	    --rtl $(ECO_ROOT)/rtl --patched-rtl $(ECO_SOURCES)/rtl --out $(ECO_WORK)/patched_merged.v && \
	  for side in released:$(ECO_RELEASED_SYNTH) patched:$(ECO_WORK)/patched_merged.v; do \
	    ECO_LIBS="$$libs" ECO_NETLIST=$${side#*:} ECO_JSON=$(ECO_WORK)/$${side%%:*}.json \
	      yosys -q -c $(ECO_ROOT)/flow/eco/flatten.tcl > $(ECO_WORK)/flatten_$${side%%:*}.log 2>&1 \
	      || { tail -5 $(ECO_WORK)/flatten_$${side%%:*}.log; exit 1; }; \
	  done && \
	  python3 $(ECO_ROOT)/flow/eco/cone.py --old $(ECO_WORK)/released.json --new $(ECO_WORK)/patched.json \
	    --top rxfe --out $(ECO_WORK)/cone.json --liberty $$libs --kinds $(ECO_SPARE_KINDS) \
	    > $(ECO_WORK)/cone.log || { tail -3 $(ECO_WORK)/cone.log; exit 1; }; grep -v 'changed point' $(ECO_WORK)/cone.log)

ECO_SCRIPTS = $(addprefix $(ECO_ROOT)/flow/eco/,eco.tcl route.tcl check.tcl repair.tcl)
ECO_LOGS = $(ECO_WORK)/logs/asap7/rxfe/eco
# The router's check over the ECO's area in a session of its own, first on the released
# database (the baseline), then on the ECO's, and a repair round for what the ECO's adds
# (flow/eco/repair.tcl), at most eight rounds; the last check must leave nothing to repair.
ECO_REPAIR = ECO_CHECK_ODB=$(ECO_START)/6_final.odb ECO_CHECK_BOX=$(ECO_REPORTS)/eco/check_box.txt \
	    ECO_CHECK_REPORT=$(ECO_REPORTS)/eco/check_released.rpt ECO_REPORT_DIR=$(ECO_REPORTS)/eco openroad -no_init \
	    -no_splash -exit -threads $(ECO_THREADS) $(ECO_RESULTS)/check.tcl > $(ECO_LOGS)/6_0_check_released.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/6_0_check_released.log; exit 1; }; \
	  export ECO_CHECK_BASELINE=$(ECO_REPORTS)/eco/check_released.rpt; \
	  for round in 1 2 3 4 5 6 7 8 9; do \
	    ECO_CHECK_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_CHECK_BOX=$(ECO_REPORTS)/eco/check_box.txt \
	      ECO_CHECK_REPORT=$(ECO_REPORTS)/eco/check_$$round.rpt ECO_REPORT_DIR=$(ECO_REPORTS)/eco openroad -no_init -no_splash -exit \
	      -threads $(ECO_THREADS) $(ECO_RESULTS)/check.tcl > $(ECO_LOGS)/6_0_check_$$round.log 2>&1 \
	      || { tail -5 $(ECO_LOGS)/6_0_check_$$round.log; exit 1; }; \
	    grep '^eco-check: [0-9]' $(ECO_LOGS)/6_0_check_$$round.log || { tail -5 $(ECO_LOGS)/6_0_check_$$round.log; exit 1; }; \
	    if grep -q '^eco-check: .* 0 to repair$$' $(ECO_LOGS)/6_0_check_$$round.log; then break; fi; \
	    if [ $$round = 9 ]; then echo 'eco: markers left after eight repair rounds'; exit 1; fi; \
	    $(ECO_ORFS) run RUN_SCRIPT=$(ECO_RESULTS)/repair.tcl RUN_LOG_NAME_STEM=6_0_repair_$$round \
	      ECO_REPORT_DIR=$(ECO_REPORTS)/eco ECO_CHECK_REPORT=$(ECO_REPORTS)/eco/check_$$round.rpt || exit 1; \
	  done

# The ECO from a fresh copy of the start for each top layer in turn, then the flow's final
# report and GDS merge on the result. openroad reads its script as it goes, so the script
# runs from a copy that an edit during the run cannot change.
ECO_ROUTE = for top in $(ECO_TOP_LAYERS); do \
	    rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) \
	    && cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_0_start.odb \
	    && cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc && cp $(ECO_SCRIPTS) $(ECO_RESULTS)/ || exit 1; \
	    if $(ECO_ORFS) run RUN_SCRIPT=$(ECO_RESULTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_PATCH=$(ECO_WORK)/cone.json \
	      ECO_REPORT_DIR=$(ECO_REPORTS)/eco ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$$top; then break; fi; \
	    grep '^eco: no route between' $(ECO_LOGS)/6_0_eco.log || { tail -5 $(ECO_LOGS)/6_0_eco.log; exit 1; }; \
	    cp $(ECO_LOGS)/6_0_eco.log $(ECO_WORK)/6_0_eco_$$top.log; \
	    if [ $$top = $(lastword $(ECO_TOP_LAYERS)) ]; then exit 1; fi; \
	  done

eco-rxfe: eco-cone eco-start
	$(call eco_step,eco,--sections ROUTING FINAL --variables PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL \
	  ADDITIONAL_GDS --files $(ECO_START)/6_final.odb $(ECO_WORK)/cone.json $(ECO_SCRIPTS) \
	  --results $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds, \
	  $(ECO_ROUTE) \
	  && $(ECO_REPAIR) \
	  && $(ECO_ORFS) do-6_report do-gds \
	  && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc \
	  && rm $(ECO_RESULTS)/6_0_start.odb \
	  && $(MAKE) --no-print-directory eco-paths)
	@grep -hE '^eco(-check|-repair)?: ' $(ECO_LOGS)/6_0_eco.log $(ECO_LOGS)/6_0_check_*.log $(wildcard $(ECO_LOGS)/6_0_repair_*.log)

# Paths through the moved loads before and after, on each database's own extraction
.PHONY: eco-paths
eco-paths:
	@for side in before:$(ECO_START) after:$(ECO_RESULTS); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco/paths.tcl RUN_LOG_NAME_STEM=paths_$${side%%:*} \
	    PATHS_ODB=$${side#*:}/6_final.odb PATHS_THROUGH=$(ECO_REPORTS)/eco/paths_through.txt > /dev/null 2>&1 \
	    || { echo "eco-paths: $${side%%:*} failed"; exit 1; }; \
	  lines=$$(sed -n 's/^paths: \(.*slack.*\)/eco-paths: '$${side%%:*}' \1/p' $(ECO_LOGS)/paths_$${side%%:*}.log); \
	  test -n "$$lines" || { echo "eco-paths: no slack in the $${side%%:*} log"; exit 1; }; \
	  echo "$$lines"; \
	done

# The hand-off views of the ECO'd top, beside the partition's. They replace the released top's
# views that make signoff's own checks read before.
eco-views: eco-rxfe
	$(MAKE) --no-print-directory handoff-views HANDOFF_TOP=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_SDC_TOP=$(ECO_RESULTS) HANDOFF_SDC_LOGS=$(ECO_WORK)/handoff_sdc

# THE PATCHED BENCH
# The bench patch adds the run history_hold, which drives its own words. eco-bench-release runs
# it with the bench patch alone on the released RTL, where that run, and only that run, must
# fail. eco-bench runs it on the copy with every patch in eco/, where every run must pass.
ECO_BENCH_PATCH = $(ECO_ROOT)/eco/bench_hist_freeze.patch
ECO_BENCH_RUN = test=history_hold
ECO_BENCH_THREADS ?= 2
ECO_BENCH_RELEASE = build/eco/bench_release
ECO_BENCH = build/eco/bench

# $(1) folder of the run, $(2) copy of the sources, $(3) folders taken from the copy
define eco_bench_config
	cd $(ECO_ROOT) && mkdir -p $(1) && python3 -c "import json, sys; \
	  copy, out, folders = sys.argv[1], sys.argv[2], sys.argv[3:]; \
	  design = json.load(open('design.json')); \
	  swap = lambda f: copy + '/' + f if f.split('/')[0] in folders else f; \
	  design['files'] = [swap(f) for f in design['files']]; \
	  design['bench']['files'] = [swap(f) for f in design['bench']['files']]; \
	  design['bench']['plusargs'].append('+$(ECO_BENCH_RUN)'); \
	  json.dump(design, open(out, 'w'), indent=2)" $(2) $(1)/design.json $(3) \
	&& printf 'include = ["signoff/rxfe.limits.toml", "signoff/rxfe_setup.toml"]\ndesign = "$(1)/design.json"\n' \
	  > $(1)/bench.toml
endef

eco-bench-release:
	python3 $(ECO_ROOT)/flow/eco/sources.py --root $(ECO_ROOT) --out $(ECO_ROOT)/$(ECO_BENCH_RELEASE)/src $(ECO_BENCH_PATCH)
	$(call eco_bench_config,$(ECO_BENCH_RELEASE),$(ECO_BENCH_RELEASE)/src,tb)
	@cd $(ECO_ROOT) && log=$(ECO_BENCH_RELEASE)/signoff.log; \
	if signoff run $(ECO_BENCH_RELEASE)/bench.toml --only design,bench -j $(ECO_BENCH_THREADS) \
	  --out $(ECO_BENCH_RELEASE)/signoff > $$log 2>&1; then \
	  cat $$log; echo "eco-bench-release: the patched bench passes on the released RTL"; exit 1; \
	fi; \
	failed=$$(grep -E '^ +(fail|error) ' $$log); \
	if [ -z "$$failed" ] || echo "$$failed" | grep -qv '^ *fail run/$(ECO_BENCH_RUN): BENCH FAIL '; then \
	  cat $$log; echo "eco-bench-release: the bench failed for another reason than the run $(ECO_BENCH_RUN)"; exit 1; \
	fi; \
	first=$$(sed -n 's/.*BENCH FAIL //p' $(ECO_BENCH_RELEASE)/signoff/bench/run.$(ECO_BENCH_RUN).log | head -1); \
	test -n "$$first" || { echo "eco-bench-release: no BENCH FAIL line in the run's log"; exit 1; }; \
	echo "eco-bench-release: first failing line: $$first"; \
	echo "eco-bench-release: the patched bench fails on the released RTL in $(ECO_BENCH_RUN) alone, as it must"

eco-bench: eco-sources
	$(call eco_bench_config,$(ECO_BENCH),$(patsubst $(ECO_ROOT)/%,%,$(ECO_SOURCES)),rtl tb)
	@cd $(ECO_ROOT) && log=$(ECO_BENCH)/signoff.log; \
	if ! signoff run $(ECO_BENCH)/bench.toml --only design,bench -j $(ECO_BENCH_THREADS) \
	  --out $(ECO_BENCH)/signoff > $$log 2>&1; then \
	  cat $$log; echo "eco-bench: the patched bench fails on the patched RTL"; exit 1; \
	fi; \
	grep -E '^(PASS|SIGNOFF) ' $$log; \
	grep -qE '^PASS +bench ' $$log || { echo "eco-bench: the bench did not pass"; exit 1; }; \
	echo "eco-bench: every run passes on the patched RTL"

signoff-eco: eco-sources
	signoff run signoff/rxfe_eco.toml -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_RUN) $(SIGNOFF_OPTIONS)

# The project's own checks on the ECO'd top, as on the released one. The partition, its run,
# the floorplan, the tree and the scan chains are the release's.
eco-checks:
	@mkdir -p $(ECO_WORK); failed=""; \
	$(MAKE) --no-print-directory flat-timing-all FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_ALL_OUT=$(ECO_WORK)/flat_timing \
	  || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory check-targets \
	  CHECK_TARGETS_OPTIONS="--partition-report $(TRIB_SIGNOFF_RUN)/report.json \
	    --top-report $(ECO_SIGNOFF_RUN)/report.json --top-final $(ECO_RESULTS)/6_final.odb" \
	  || failed="$$failed check-targets"; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_LEVELS=rxfe SCAN_SHIFT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SCAN_SHIFT_OUT=$(ECO_WORK)/scan_shift || failed="$$failed scan-shift"; \
	XCHECK_OUT=$(ECO_WORK)/xcheck $(MAKE) --no-print-directory xcheck XCHECK_TOP_NETLIST=$(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TOP_RUN=$(ECO_SIGNOFF_RUN) \
	  HANDOFF_CHECK_DIR=$(ECO_WORK)/handoff_sdc_check || failed="$$failed handoff-sdc-check"; \
	$(MAKE) --no-print-directory pin-order PIN_ORDER_TOP=$(ECO_RESULTS)/6_final.odb \
	  PIN_ORDER_TOP_LEF=$(ECO_HANDOFF_DIR)/rxfe/rxfe.lef PIN_ORDER_DOC=$(ECO_WORK)/pin_order.rst \
	  && { diff -I '6_final\.odb' $(ECO_ROOT)/doc/pin_order.rst $(ECO_WORK)/pin_order.rst \
	    && echo "eco-checks: the pin order equals doc/pin_order.rst" \
	    || { echo "eco-checks: the pin order differs from doc/pin_order.rst"; false; }; } \
	  || failed="$$failed pin-order"; \
	$(MAKE) --no-print-directory ir-maps TOP_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) IR_MAPS_OUT=runs/rxfe_eco_ir_full \
	  IR_MAPS_OPTIONS="--top-odb $(ECO_RESULTS)/6_final.odb" \
	  || failed="$$failed ir-maps"; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every step passed"
