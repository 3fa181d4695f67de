# ======================================================================
# config.mk  OpenROAD-flow-scripts settings for rse
# ======================================================================

RSE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RSE_BUILD ?= $(RSE_ROOT)/build/rse
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME     = rse
export DESIGN_NICKNAME = rse
export PLATFORM        = ihp-sg13g2

RTL_FILES ?= $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(RSE_ROOT)/design.json'))['files']))")
export VERILOG_FILES      = $(addprefix $(RSE_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(RSE_ROOT)/constraints/rse_func.sdc

# The SDC is sourced again after the tree is built, under this name.
export RSE_SDC = $(SDC_FILE)

export WORK_HOME = $(RSE_BUILD)

# One thread count for every stage and the ECO stage, since results
# repeat exactly only at a fixed count
export NUM_CORES = 12

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# The buffers that ABC leaves are stripped at the floorplan, where the
# placer's own repair replaces the few that are needed.
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Die and core come from the synthesized area, at 53% and 3:1.
-include $(RSE_BUILD)/floorplan/floorplan.mk

export RSE_FLOORPLAN_DIR   = $(RSE_BUILD)/floorplan
export MAKE_TRACKS         = $(RSE_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL       = $(RSE_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(RSE_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RSE_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(RSE_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(RSE_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# Lane layout and fences (flow/floorplan.py, flow/lane_fences.tcl).
# spread: each lane group at the middle of its quarter of the south edge
# under the south row, with a 640 x 160 um fence. closed: the lane groups
# at a 180 um pitch in a street between the south pairs, each fence one
# pitch wide and as tall as its group needs at RSE_LANE_FENCE_DENSITY.
# Closed, with the read multiplexer in the fences and the south row flush
# (trial C2), global routing overflowed by 26,889 in the street after
# three rounds, where spread (trial A) routed without overflow, so spread
# is the layout built.
export RSE_LANE_LAYOUT ?= spread
ifeq ($(RSE_LANE_LAYOUT),closed)
export RSE_LANE_FENCE_W ?= 179.5
export RSE_LANE_FENCE_H ?= auto
else
export RSE_LANE_FENCE_W ?= 640
export RSE_LANE_FENCE_H ?= 160
endif
export RSE_LANE_FENCE_DENSITY ?= 0.5

# The read multiplexer joins its lane's group (fence) or stays on the
# core_clk side (free). In a closed layout it must join: left free, its
# 576 storage inputs a lane cross the fence's north edge, and in trial B
# the placer left its gates inside the abutting fences, where 11 failed to
# legalize. Under the spread layout's low fences it stays free.
export RSE_LANE_READ_MUX ?= free

# South row height above the core's south edge, in um. The spread layout
# keeps the lane fences under it.
export RSE_SOUTH_ROW_Y ?= 200

# Row cut around every macro, in um. The x halo closes the 40 um
# channels between banks of one row.
export RSE_HALO_X = 20
export RSE_HALO_Y = 6

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Sign-off's slow and fast parasitics are its typical extraction with the
# capacitance unit scaled by these factors. The estimates after global
# routing (layer_rc.tcl) and the ECO stage scale the layers' capacitance
# alike.
export RSE_SLOW_CAP = 1.12
export RSE_FAST_CAP = 0.88

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export SETUP_SLACK_MARGIN    = 0.0
export TNS_END_PERCENT       = 100

# Hold is repaired to 0.15 ns. Sign-off read hold 0.11 ns below the
# flow's own figure at one lane input of run full1, and in run full4 a
# path repaired to 0.15 ns read -0.089 ns at the fast corner, all of it
# in the clock: a tap's arrival on the tree step's estimate differs from
# the extracted one with a deviation of 0.104 ns and up to 0.235 ns
# (make clock-estimate). A 0.30 ns margin (trial F) took 15,784 delay
# gates and global routing overflowed, since about 24,500 endpoints lie
# under 0.30 ns against 3,400 under 0.15 ns.
export HOLD_SLACK_MARGIN     = 0.15

# The placement improver after legalization ignores the lane fences: in
# a trial it left 116 cells on the wrong side of a fence edge, which the
# placement check failed.
export ENABLE_DPO            = 0
export PRE_DETAIL_PLACE_TCL  = $(RSE_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(RSE_ROOT)/flow/post_place.tcl

# SRAM interface flops move beside their pins, then the scan chains are
# stitched by placement, ahead of the resizer's repair.
export POST_GLOBAL_PLACE_TCL = $(RSE_ROOT)/flow/post_global_place.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree as well.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(RSE_ROOT)/flow/cts.tcl
export POST_CTS_TCL           = $(RSE_ROOT)/flow/post_cts.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(RSE_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RSE_ROOT)/flow/post_global_route.tcl

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

# Fill without decap cells, which break Metal1 rules before routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
