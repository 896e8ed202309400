export PLATFORM = asap7
export DESIGN_NAME = rxfe
export DESIGN_NICKNAME = rxfe

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/rxfe
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
RTL_DIR := $(PROJECT_DIR)/rtl
TRIB_VIEWS ?= $(PROJECT_DIR)/build/rxfe_trib/views

# LIBRARIES
# Partition views from views-rxfe_trib, one Liberty a corner
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TRIB_VIEWS)/rxfe_trib.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TRIB_VIEWS)/rxfe_trib_ss.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(TRIB_VIEWS)/rxfe_trib_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(TRIB_VIEWS)/rxfe_trib_ff.lib

# SYNTHESIS
# The partition and the SRAM are black boxes from their Liberty. Hierarchy is kept, so that
# the floorplan script can tell the centre units and the APB side from the band.
export VERILOG_FILES = $(RTL_DIR)/rxfe_pkg.sv \
  $(RTL_DIR)/rxfe_sync.sv \
  $(RTL_DIR)/rxfe_reset_sync.sv \
  $(RTL_DIR)/rxfe_hist_ram.sv \
  $(RTL_DIR)/rxfe_gs.sv \
  $(RTL_DIR)/rxfe_stats.sv \
  $(RTL_DIR)/rxfe_isqrt_div.sv \
  $(RTL_DIR)/rxfe_hist.sv \
  $(RTL_DIR)/rxfe_apb.sv \
  $(RTL_DIR)/rxfe_bridge.sv \
  $(RTL_DIR)/rxfe_regs.sv \
  $(RTL_DIR)/rxfe.sv \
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
# The outline is fixed at RTL freeze: 54% of the area outside the partitions and channels,
# 1.6:1. The band is what the partitions leave of the height, the centre column what the
# west strip and the partitions leave of the width (flow/scripts/floorplan_top.py).
export RXFE_DIE_SIZE = 318.924 199.260
# The west strip has no rows: it carries the west pins' wires, and the APB side is placed
# in the band's west end beside those pins. Rows there filled with the centre column's
# overflow, and the register bank missed setup by 209 ps at placement.
export RXFE_WEST_STRIP = 3.0
export RXFE_WEST_ROWS = 0
# Macro and pin places from flow/scripts/floorplan_top.py
-include $(WORK_HOME)/floorplan/outline.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/footprint.tcl
# Half the 4 um channel on either side, so the channels get no rows at all.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.54
# Every macro is fixed by then, but the macro placer still checks that each fits the core
# with this halo around it, and the partitions fill the core's height.
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# flow/scripts/scan.tcl swaps the flops after the floorplan and stitches the top's own two
# chains after global placement: chain 8 of the clk flops and chain 9 of the pclk flops.
# Chains 0 to 7 pass through the partitions. The reset synchronizers stay off the chains,
# and no chain ends on the first stage of a synchronizer. The flow leaves scan_en free
# (func.sdc), so that hold repair covers the shift paths.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_CHAINS = 2
export SCAN_FIRST_CHAIN = 8
export SCAN_CLOCKS = clk pclk
export SCAN_EXCLUDE = u_reset_sync/* u_apb/u_reset_sync/*
export SCAN_NO_TAIL = *_sync/first_stage*
export RXFE_SCAN_FREE = 1
# Each clock gate's flops form one stretch of a chain, so that shift paths seldom cross
# between branches of the tree. The third build's chain wandered between gated and free
# flops, and those hops took about a quarter of its hold repair.
export SCAN_GROUP_BY_CLOCK = 1

# PLACEMENT
# Global placement of this top diverges near an overflow of 0.2 and then reverts to its best
# snapshot (GPL-0998). The timing and routability modes restart it from their own iterations
# and kept the diverged result instead, with the Gram-Schmidt and estimator cells scattered
# over the band and 440 to 880 ps short. Both are off, and the band's wires are sized by the
# floorplan script.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
# A trial placement went on past that point without the revert: between overflows of 0.21
# and 0.13 its wirelength doubled (2.6e5 to 5.8e5 um) and pin registers ended up to 260 um
# from their pins. The placement stops at an overflow of 0.2 and leaves the rest to
# legalization, as the reverted runs did.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
# Spare clusters after global placement (flow/scripts/spares.tcl, doc/floorplan.rst). The
# control tiles are those of the register bank with its APB side, the estimator and the
# history.
export SPARE_PITCH = 22
export SPARE_CONTROL = u_regs/* u_apb/* u_bridge/* u_estimator/* u_hist/*
# Slew and load are repaired with margins from here on, because the routed wires came out
# longer than estimated: 108 pins were up to 95 ps over the 320 ps limit at the slow corner.
export SLEW_MARGIN = 30
export CAP_MARGIN = 10
# test_mode is buffered by the placement's repair_design, with its case analysis lifted
# for that step alone.
export PRE_RESIZE_TCL = $(LEVEL_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/post_resize.tcl

# CLOCK TREE
# BUFx12 throughout, over clock wires estimated on M5. The SRAM clock pins hang on the
# register tree, and the partitions' feed and the clock gates' branches are balanced
# against it (flow/rxfe/post_cts.tcl).
# Leaf clusters are held to 20 um and wires over 40 um get a buffer. On the 54% outline the
# stock clustering fed the band's west end from buffers 120 um away, whose registers came
# 55 ps after the port registers' mean and launched into the statistics 130 ps late.
# BUFx6f leaves saved 0.4 mW of the top's own logic but lost 9 ps of routed setup
# (runs/power_top_1.rst), so the leaves stay BUFx12.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_max_diameter 20 -distance_between_buffers 40
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export RXFE_SDC_FILE = $(SDC_FILE)
# Clock nets longer than this (half perimeter, um) are split in two (flow/rxfe/post_cts.tcl).
export RXFE_CLOCK_SPAN = 40
# Leaves whose port registers are this early (ps, slow corner) against the mean arrival of all
# registers get a delay buffer after the tree, about one BUFx12 (flow/rxfe/post_cts.tcl).
export RXFE_PORT_EARLY = 20
export HOLD_SLACK_MARGIN = 10
# Setup came out 33 to 39 ps worse after detailed routing than at global route. At a margin of
# 40 ps release 1.1 routed at +6.76 ps and the clock-gated top at +2.53 ps, both on register
# reads from u_regs' address into u_hist (runs/power_top_3.rst), so the margin is 50 ps.
export SETUP_SLACK_MARGIN = 50

# ROUTING
# Signals on M2 to M7 (set with the floorplan), clocks from M4. M8 and M9 carry power only.
export MIN_CLK_ROUTING_LAYER = M4
# The tree is balanced again on global-route estimates, the SRAM clock pins get buffers of
# their own, and timing, slew and load are repaired again (flow/rxfe/post_global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
# Leaves whose port registers are farther than this (ps, slow corner) from the registers' mean
# at global route are fed from a level higher or delayed (flow/rxfe/post_global_route.tcl).
export RXFE_PORT_LATE = 25
# The last hold misses are mended on the routed wires (flow/rxfe/post_detail_route.tcl): each
# endpoint under RXFE_ROUTE_HOLD_TARGET ps of hold at the fast corner gets a buffer in front of
# its data pin where its setup keeps RXFE_ROUTE_SETUP_GUARD ps, and its nets are routed again.
# With the repairs at global route alone, the clock-gated top read +9.35 ps of hold at FF
# there and -0.54 ps once routed; a hold margin of 18 ps at global route took 509 buffers and
# left +12.14 ps there (runs/power_top_4.rst).
# Before that, the port registers are read on the routed wires (flow/rxfe/route_ports.tcl,
# which then runs post_detail_route.tcl). Those of a leaf more than RXFE_ROUTE_PORT_LIMIT ps
# early against the registers' mean (sign-off's limit is 47.1 ps) move behind a chain of BUFx12
# clock buffers fed from their leaf, RXFE_ROUTE_PORT_STEP ps a buffer, as many as bring the
# earliest nearest RXFE_ROUTE_PORT_AIM ps early.
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_ports.tcl
export RXFE_ROUTE_PORT_LIMIT = 40
export RXFE_ROUTE_PORT_AIM = 25
export RXFE_ROUTE_PORT_STEP = 27
export RXFE_ROUTE_HOLD_TARGET = 6
export RXFE_ROUTE_SETUP_GUARD = 10
export RXFE_ROUTE_HOLD_CELL = BUFx2_ASAP7_75t_R

# FINAL
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/post_final_report.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rxfe_trib/results/asap7/rxfe_trib/base/6_final.gds
