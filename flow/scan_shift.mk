# SCAN SHIFT
# Every chain of the final netlists shifted in simulation, the partition first and then the
# top with the partition netlist linked in each u_trib instance. SCAN_SHIFT_LEVELS=rxfe_trib
# runs the partition alone.
SCAN_SHIFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_SHIFT_LEVELS ?= rxfe_trib rxfe
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_OUT ?= $(SCAN_SHIFT_ROOT)/build/scan_shift
SCAN_SHIFT_TRIB_NETLIST ?= $(SCAN_SHIFT_ROOT)/build/rxfe_trib/results/asap7/rxfe_trib/base/6_final.v
SCAN_SHIFT_TRIB_CHAINS ?= $(SCAN_SHIFT_ROOT)/build/rxfe_trib/reports/asap7/rxfe_trib/base/scan_chains.txt
SCAN_SHIFT_TOP_NETLIST ?= $(SCAN_SHIFT_ROOT)/build/rxfe/results/asap7/rxfe/base/6_final.v
SCAN_SHIFT_TOP_CHAINS ?= $(SCAN_SHIFT_ROOT)/build/rxfe/reports/asap7/rxfe/base/scan_chains.txt
SCAN_SHIFT_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SCAN_SHIFT_ROOT)/flow/rxfe_trib/config.mk WORK_HOME=$(SCAN_SHIFT_ROOT)/build/rxfe_trib

.PHONY: scan-shift
scan-shift:
	@platform=$$($(SCAN_SHIFT_PRINT) print-PLATFORM_DIR | sed 's/^[A-Z_]*: //'); \
	kit=$$($(SCAN_SHIFT_PRINT) print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	test -n "$$platform" -a -n "$$kit" || { echo "scan-shift: no Liberty from $(FLOW_HOME)"; exit 1; }; \
	macros="$$platform/lib/NLDM/fakeram7_256x32.lib $$platform/lib/NLDM/fakeram7_64x28.lib \
	  $$platform/lib/NLDM/fakeram_256x64.lib"; \
	status=0; \
	for level in $(SCAN_SHIFT_LEVELS); do \
	  case $$level in \
	    rxfe_trib) inputs="--netlist $(SCAN_SHIFT_TRIB_NETLIST) --chains $(SCAN_SHIFT_TRIB_CHAINS)";; \
	    rxfe) inputs="--netlist $(SCAN_SHIFT_TOP_NETLIST) --chains $(SCAN_SHIFT_TOP_CHAINS) \
	      --partition-netlist $(SCAN_SHIFT_TRIB_NETLIST) --partition-chains $(SCAN_SHIFT_TRIB_CHAINS)";; \
	    *) echo "scan-shift: no level $$level"; exit 1;; \
	  esac; \
	  python3 $(SCAN_SHIFT_ROOT)/scripts/scan_shift.py --level $$level $$inputs \
	    --liberty $$kit --macro-liberty $$macros \
	    --work $(SCAN_SHIFT_OUT)/$$level --threads $(SCAN_SHIFT_THREADS) || status=1; \
	done; \
	exit $$status
