export PLATFORM = asap7
export DESIGN_NAME = rxfe_trib
export DESIGN_NICKNAME = rxfe_trib

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/rxfe_trib
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
RTL_DIR := $(PROJECT_DIR)/rtl
FAKERAMS := fakeram7_256x32 fakeram7_64x28

# LIBRARIES
# LVT first gives the flops and clock buffers. RVT is there for the ICG that the clock gate
# wrapper names, SLVT for the critical paths.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The macro models under rtl/macro stay out, so the fakerams come in as black boxes from
# their Liberty. The clock gate wrapper is replaced by its ICG view.
export VERILOG_FILES = $(RTL_DIR)/rxfe_pkg.sv \
  $(RTL_DIR)/rxfe_snap_ram.sv \
  $(RTL_DIR)/rxfe_preset_ram.sv \
  $(sort $(wildcard $(RTL_DIR)/trib_*.sv)) \
  $(RTL_DIR)/rxfe_trib.sv \
  $(FLOW_SCRIPTS)/rxfe_clock_gate.v
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The core is fixed at RTL freeze, with the cells and macros at 52% of it
# (FLOORPLAN_UTILIZATION, the floorplan check's target). flow/scripts/floorplan.py places
# the macros and pins and prints the utilization that results.
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_CORE_SIZE = 66.582 173.880
-include $(WORK_HOME)/floorplan/outline.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/footprint.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl

# SCAN
# flow/scripts/scan.tcl swaps every DFFHQN for its SDFH twin after the floorplan and
# stitches SCAN_CHAINS chains by location after global placement. SCAN_EXCLUDE takes glob
# patterns of flops that stay off the chains (none here, as the partition has no reset
# synchronizer).
export SCAN_CHAINS = 2
export SCAN_EXCLUDE =
export RXFE_SCAN_FREE = 1

# PLACEMENT
export PLACE_DENSITY = 0.62
# Routed slew came out up to 11% over the placement's estimate: with the spares and a margin
# of 10%, seven pins of one 46-load FIR net read 0.321 ns at SS and 0.337 ns at FF against the
# 0.32 ns limit. The margin is 20%, as the top's 30% left 0.288 ns there.
export SLEW_MARGIN = 20
# Spare clusters after global placement (flow/scripts/spares.tcl, doc/floorplan.rst). The
# control tiles are those of the register bank, the capture and the LMS engine outside its
# product arrays.
export SPARE_PITCH = 22
export SPARE_CONTROL = u_regs/* u_capture/* u_lms/[a-tv-z_]*
# The timing-driven placement keeps its own repairs (2,450 buffers by gain). Without them
# (GPL_KEEP_OVERFLOW = 0, runs/power_trib_1.rst) the placement's slew repair put BUFx16f on
# the same nets, which drew more, and setup at global route fell by 4 ps.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# CLOCK TREE
# BUFx12 throughout, over clock wires estimated on M5 (pre_cts.tcl). Larger leaves drew up to
# 1 mW less but lost 11 to 18 ps of setup between global route and the routed database
# (runs/power_trib_2.rst, power_trib_5.rst), so release 1.1's stock clustering stays.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export RXFE_SDC_FILE = $(SDC_FILE)
# After extraction setup read 7.5 ps and hold 4 ps worse than at global route. Flat timing
# at the top reads hold inside the partition 4 to 6 ps worse again, so the hold margin is
# 15 ps. With the RTL's clock gating and a margin of 15, setup ended at +10.64 ps, 0.22 ps
# under release 1.1 (runs/power_trib_6.rst), on the paths from the FIR's tap registers
# through their 46-load buffers; a margin of 25 gained 4 ps after routing for 0.05 mW
# (runs/power_trib_5.rst, attempt 5b), so the setup margin is 25 ps.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 15

# ROUTING
# Signals on M2 to M6 (set with the floorplan), clocks from M4.
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# The last hold misses are mended on the routed wires, as at the top
# (flow/rxfe/post_detail_route.tcl): the spare build ended at +10.66 ps of hold at FF after
# routing, under release 1.1's +11.4 ps, with the margin of 15 ps at global route. Every
# endpoint under 14 ps gets a buffer where its setup keeps 10 ps.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/rxfe/post_detail_route.tcl
export RXFE_ROUTE_HOLD_TARGET = 14
export RXFE_ROUTE_SETUP_GUARD = 10
export RXFE_ROUTE_HOLD_CELL = BUFx2_ASAP7_75t_R

# FINAL
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/post_final_report.tcl
