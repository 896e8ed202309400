# SPECIFICATION TARGETS
# SLVT share, floorplan utilization, channels, clock skew and IR drop of both levels, from
# the final and floorplan databases, the full sign-off reports and the top's clock tree log.
# Paths and limits can be changed with CHECK_TARGETS_OPTIONS (see --help).
CHECK_TARGETS_OPTIONS ?=

.PHONY: check-targets
check-targets:
	openroad -python -no_splash -exit scripts/check_targets.py $(CHECK_TARGETS_OPTIONS)
