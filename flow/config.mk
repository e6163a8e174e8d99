# -----------------------------------------------------------------------------
# config.mk    Flow settings of the tl1 block, by stage
# -----------------------------------------------------------------------------

TL1_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TL1_BUILD := $(TL1_ROOT)/build/flow
TL1_LEF   := $(FLOW_HOME)/platforms/asap7/lef

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = tl1
export DESIGN_NICKNAME = tl1
export PLATFORM        = asap7
export WORK_HOME       = $(TL1_BUILD)/orfs

# Placement and repair depend on the thread count, so it is pinned and runs
# repeat exactly.
export NUM_CORES = 4
export OR_SEED   = 1

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT first: it gives the flip-flops, clock gates, tie cells and fillers.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# Run-time copies of the macro views with power zeroed (flow/macro_views.py),
# because sign-off adds the specification's macro power on top.
export TL1_MACRO_LIBS  = $(TL1_BUILD)/macros/fakeram_256x128.lib \
                         $(TL1_BUILD)/macros/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(TL1_LEF)/fakeram_256x128.lef \
                         $(TL1_LEF)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TL1_MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TL1_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TL1_MACRO_LIBS)

# The platform sets this list after this file is read, so it is overridden
# here. DFFHQx4 has no scan twin; the scan swap needs every flop to have one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The fakeregfile has no layout, only an abstract.
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(TL1_BUILD)/synth/tl1.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(TL1_ROOT)/flow/constraints/tl1_flow.sdc

# The clock tree hook sources the constraints again; ORFS clears SDC_FILE
# before that step.
export TL1_FLOW_SDC = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, from the synthesized area at 46% and 1.5:1.
-include $(TL1_BUILD)/outline.mk

# The synthesized netlist is already sized for the clock. The floorplan's
# repair would time it on wire-load models alone and size up thousands of
# cells before any wire is known, so the step only drops stray buffers.
export REMOVE_ABC_BUFFERS = 1

export IO_CONSTRAINTS      = $(TL1_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL  = $(TL1_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TL1_ROOT)/flow/scripts/macros.tcl
export PDN_TCL             = $(TL1_ROOT)/flow/scripts/pdn.tcl

# The rows are cut at the macros' own keep-out, so taps and blockages agree.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Signals on M2 to M7, with M1 left to the cells' pins and rails; M8 and M9
# carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The pins are fixed at the floorplan, so the first global placement is the
# timing-driven one. Before it the macro channels are held to a low density
# (flow/scripts/channels.tcl); after it clock gates whose registers spread
# get local copies (flow/scripts/gate_clones.tcl), and the chains are
# stitched.
export PRE_GLOBAL_PLACE_TCL  = $(TL1_ROOT)/flow/hooks/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TL1_ROOT)/flow/hooks/post_global_place.tcl

# The placer swells cells where its routes would fill more than this share
# of the tracks. At the default of 1.0 global routing was left with a few
# gcells one track over, all in the densest band; 0.85 leaves it margin, as
# the placer's own default under a sign-off aim (0.9) does.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# One site of room on each side of every cell during global placement only:
# the last overflowing gcells lay in the densest band, where pins crowd the
# tracks; legalization packs the cells again without it.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Port budgets count from the built tree, so timing is repaired after the
# hook has read the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TL1_ROOT)/flow/hooks/post_cts.tcl

# The stock tree let skew reach 209 ps and took 5,816 hold buffers. The port
# registers must sit within 30 ps of the mean arrival, so all skew is bound.
export CTS_ARGS = -max_skew 40

# Margin in ps, so hold holds at the fast corner after extraction.
export HOLD_SLACK_MARGIN = 10

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(TL1_ROOT)/flow/hooks/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TL1_ROOT)/flow/hooks/post_detail_route.tcl
export PRE_FINAL_REPORT_TCL  = $(TL1_ROOT)/flow/hooks/pre_final_report.tcl
