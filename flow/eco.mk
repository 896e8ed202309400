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

.PHONY: eco-sources eco-synth eco-cone eco-rxfe eco-views eco-bench-release signoff-eco eco-checks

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

# The changed points and the new netlist's cones behind them, against the released synthesis
ECO_RELEASED_SYNTH = $(TOP_RESULTS)/1_2_yosys.v
eco-cone: eco-synth
	$(call eco_step,cone,--files $(ECO_RELEASED_SYNTH) $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  $(ECO_ROOT)/flow/eco/cone.py $(ECO_ROOT)/flow/eco/flatten.tcl --results $(ECO_WORK)/cone.json, \
	  libs="$$($(ECO_PRINT) print-LIB_FILES | sed 's/^[A-Z_]*: //')" && \
	  for side in released:$(ECO_RELEASED_SYNTH) patched:$(ECO_SYNTH_RESULTS)/1_2_yosys.v; do \
	    ECO_LIBS="$$libs" ECO_NETLIST=$${side#*:} ECO_JSON=$(ECO_WORK)/$${side%%:*}.json \
	      yosys -q -c $(ECO_ROOT)/flow/eco/flatten.tcl > $(ECO_WORK)/flatten_$${side%%:*}.log 2>&1 \
	      || { tail -5 $(ECO_WORK)/flatten_$${side%%:*}.log; exit 1; }; \
	  done && \
	  python3 $(ECO_ROOT)/flow/eco/cone.py --old $(ECO_WORK)/released.json --new $(ECO_WORK)/patched.json \
	    --top rxfe --out $(ECO_WORK)/cone.json --liberty $$libs | tee $(ECO_WORK)/cone.log)

ECO_SCRIPTS = $(addprefix $(ECO_ROOT)/flow/eco/,eco.tcl route.tcl check.tcl repair.tcl)
ECO_LOGS = $(ECO_WORK)/logs/asap7/rxfe/eco
# The router's check over the ECO's area in a session of its own, first on the released
# database (the baseline), then on the ECO's, and a repair round for what the ECO's adds
# (flow/eco/repair.tcl), at most eight rounds; the last check must leave nothing to repair.
ECO_REPAIR = ECO_CHECK_ODB=$(TOP_RESULTS)/6_final.odb ECO_CHECK_BOX=$(ECO_REPORTS)/eco/check_box.txt \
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

# The ECO on a copy of the released top's routed database, then the flow's final report and
# GDS merge on the result. openroad reads its script as it goes, so the script runs from a
# copy that an edit during the run cannot change.
eco-rxfe: eco-cone final-rxfe
	$(call eco_step,eco,--sections ROUTING FINAL --variables PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL \
	  ADDITIONAL_GDS --files $(TOP_WORK)/stamps/final.sha256 $(ECO_WORK)/cone.json $(ECO_SCRIPTS) \
	  --results $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds, \
	  rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_WORK)/logs && mkdir -p $(ECO_RESULTS) \
	  && cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb \
	  && cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc \
	  && cp $(ECO_SCRIPTS) $(ECO_RESULTS)/ \
	  && $(ECO_ORFS) run RUN_SCRIPT=$(ECO_RESULTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_PATCH=$(ECO_WORK)/cone.json ECO_REPORT_DIR=$(ECO_REPORTS)/eco \
	  && $(ECO_REPAIR) \
	  && $(ECO_ORFS) do-6_report do-gds \
	  && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc \
	  && rm $(ECO_RESULTS)/6_0_start.odb \
	  && openroad -python -no_splash -exit $(ECO_ROOT)/flow/rxfe/picture.py $(ECO_RESULTS)/6_final.odb \
	    $(ECO_ROOT)/runs/rxfe_eco_route.png \
	  && $(MAKE) --no-print-directory eco-paths)
	@grep -hE '^eco(-check|-repair)?: ' $(ECO_LOGS)/6_0_eco.log $(ECO_LOGS)/6_0_check_*.log $(wildcard $(ECO_LOGS)/6_0_repair_*.log)

# Paths to the changed ports before and after, on each database's own extraction
ECO_PATHS_PORTS ?= prdata*
.PHONY: eco-paths
eco-paths:
	@for side in before:$(TOP_RESULTS) after:$(ECO_RESULTS); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco/paths.tcl RUN_LOG_NAME_STEM=paths_$${side%%:*} \
	    PATHS_ODB=$${side#*:}/6_final.odb PATHS_PORTS='$(ECO_PATHS_PORTS)' > /dev/null 2>&1 \
	    || { echo "eco-paths: $${side%%:*} failed"; exit 1; }; \
	  lines=$$(sed -n 's/^paths: \(.*slack.*\)/eco-paths: '$${side%%:*}' \1/p' \
	    $(ECO_WORK)/logs/asap7/rxfe/eco/paths_$${side%%:*}.log); \
	  test -n "$$lines" || { echo "eco-paths: no slack in the $${side%%:*} log"; exit 1; }; \
	  echo "$$lines"; \
	done

# The hand-off views of the ECO'd top, beside the partition's. They replace the released top's
# views that make signoff's own checks read before.
eco-views: eco-rxfe
	$(MAKE) --no-print-directory handoff-views HANDOFF_TOP=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_SDC_TOP=$(ECO_RESULTS) HANDOFF_SDC_LOGS=$(ECO_WORK)/handoff_sdc

# The patched bench on the released RTL, which must fail: the check of the read data that ends
# with PSLVERR is seen to fail once.
eco-bench-release: eco-sources
	@mkdir -p $(ECO_WORK)/bench_release
	python3 -c "import json; d = json.load(open('design.json')); \
	  d['bench']['files'] = [f.replace('tb/', 'build/eco/src/tb/', 1) for f in d['bench']['files']]; \
	  json.dump(d, open('build/eco/bench_release/design.json', 'w'), indent=2)"
	printf 'include = ["signoff/rxfe.limits.toml", "signoff/rxfe_setup.toml"]\ndesign = "build/eco/bench_release/design.json"\n' \
	  > $(ECO_WORK)/bench_release/rxfe_eco_bench_release.toml
	@if signoff run $(ECO_WORK)/bench_release/rxfe_eco_bench_release.toml --only design,bench -j 4 \
	  --out build/signoff/rxfe_eco_bench_release > $(ECO_WORK)/bench_release/signoff.log 2>&1; then \
	  cat $(ECO_WORK)/bench_release/signoff.log; \
	  echo "eco-bench-release: the patched bench passes on the released RTL"; exit 1; \
	fi; \
	grep -E '^(FAIL|ERROR) |fail run/' $(ECO_WORK)/bench_release/signoff.log; \
	grep -q 'read ended with PSLVERR and returned' $(ECO_WORK)/bench_release/signoff.log \
	  || { echo "eco-bench-release: the bench failed for another reason"; exit 1; }; \
	echo "eco-bench-release: the patched bench fails on the released RTL, as it must"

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
