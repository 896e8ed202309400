# INTEGRATION FIGURES
# The figures table at the end of doc/integration.rst, from the routed top, its abstract,
# both sign-off runs and the flat timing logs. Run names and other options go in
# FIGURES_OPTIONS, for example FIGURES_OPTIONS='--top-name "top sign-off, fourth build"'.
FIGURES_ODB ?= build/rxfe/results/asap7/rxfe/base/6_final.odb
FIGURES_LEF ?= build/handoff/rxfe/rxfe.lef
FIGURES_TOP_RUN ?= build/signoff/rxfe_full
FIGURES_PARTITION_RUN ?= build/signoff/rxfe_trib
FIGURES_FLAT_TIMING ?= build/flat_timing
FIGURES_DOC ?= doc/integration_figures.rst
FIGURES_OPTIONS ?=

.PHONY: integration-figures
integration-figures:
	openroad -python -no_splash -exit scripts/integration_figures.py --odb $(FIGURES_ODB) --lef $(FIGURES_LEF) \
	  --top-run $(FIGURES_TOP_RUN) --partition-run $(FIGURES_PARTITION_RUN) \
	  --flat-timing $(FIGURES_FLAT_TIMING) --out $(FIGURES_DOC) $(FIGURES_OPTIONS)
