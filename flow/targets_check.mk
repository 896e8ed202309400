# SPECIFICATION TARGETS
# SLVT share, floorplan utilization, channels, clock skew, IR drop, slice power and spare
# cells of both levels, from the final and floorplan databases, the full sign-off reports and
# the top's clock tree log. Paths, limits and the checks to run (--checks) can be changed with
# CHECK_TARGETS_OPTIONS (see --help).
CHECK_TARGETS_OPTIONS ?=

.PHONY: check-targets
check-targets:
	openroad -python -no_splash -exit scripts/check_targets.py $(CHECK_TARGETS_OPTIONS)
