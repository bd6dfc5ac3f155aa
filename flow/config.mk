# ============================================================================
# config.mk : ORFS settings of the gather engine, by stage
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD  := $(PROJECT_DIR)/build/flow
FLOORPLAN   := $(FLOW_BUILD)/floorplan

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = gather_engine
export DESIGN_NICKNAME = gather_engine
export PLATFORM        = asap7
export WORK_HOME       = $(FLOW_BUILD)

DESIGN_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)

export VERILOG_FILES       = $(addprefix $(PROJECT_DIR)/,$(DESIGN_SOURCES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The register files have one typical view, used at both corners under a 10% derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# An enable shared by fewer than eight flops keeps its mux instead of a gate.
export FINE_GATE_MIN_FLOPS    = 8
# The table entries' update registers are enabled from the lookup (line_hit),
# which reaches a fine gate up to 130 ps before its registers' clock: in run
# P11 these enables missed setup by 102 to 113 ps after global-route repair.
# They keep their enable muxes, whose data path has the whole cycle.
export FINE_GATE_KEEP_MUX     = line_table:count_q line_table:slot_q line_table:cur_pairs_q \
                                line_table:old_pairs_q line_table:deferred_q
export SYNTH_UNITS            = idx_in addr_gen line_table read_picker hit_store \
                                return_path defer_store lane_crossbar line_buffer line_out ctl_regs

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# floorplan.py writes the outline held in floorplan.toml, the pins, macros and
# blockages.
-include $(FLOORPLAN)/outline.mk

export FOOTPRINT_TCL       = $(FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN)/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60

# Runs P9 and P10 left about 32,000 violations after the first detailed
# route pass, a third of them end-of-line keep-outs on M2 between the pins of
# neighbouring cells. One site on each side of every cell, in global and in
# detailed placement, keeps neighbours' M2 access apart for about 14% more
# footprint.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_checks.tcl

# Chains per clock, numbered in this order: 0 to 7 on clk, 8 on ctl_clk.
export SCAN_CHAINS = clk 8 ctl_clk 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Level balancing and BUFx16f beside BUFx12 took the mean insertion at SS from
# 403 to 370 ps and its spread from 9.2 to 7.3 ps (trials T5d and T7c).
# CTS_ARGS replaces the stock arguments, so the buffer list is named there.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -balance_levels -repair_clock_nets \
                                -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/tree_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/tree_repair.tcl

# The port budgets need the built tree, so repair waits for tree_repair.tcl,
# which reads the constraints again. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE         := $(SDC_FILE)

# Repair margins from the tree on. Setup is repaired on nominal timing with
# each register's derate charge as a setup uncertainty on its clock pin, on
# top of the clocks' 30 ps (nominal_timing.tcl), so the margin holds only what
# extraction adds. Hold is
# repaired in two passes, the first without derates and the second with them
# and with reconvergence removal (tree_repair.tcl), so each margin is small.
# The second pass keeps 8 ps, since run P9's detailed route took its FF hold
# from the global route's +3.0 to -9.3 ps (36 endpoints at sign-off, scan inputs
# among them).
export SETUP_SLACK_MARGIN  = 10
# The clocks' setup uncertainty (constraints/clocks.sdc), in ps, under the charges.
export SETUP_UNCERTAINTY   = 30
export HOLD_SLACK_MARGIN   = 4
export SIGNOFF_HOLD_MARGIN = 8

# Sign-off found pins over the 320 ps slew limit that the flow's estimates had
# kept under it: 23 of two scan-stitched nets in run P9, and
# 61 scan enable pins of one BUFx10 in run R5 at 10% (321.7 ps at SS, 334.6 ps
# at FF).
export SLEW_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# route_finish.tcl repairs antennas with a margin in place of the stock repair.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# A marker report after every iteration of the detailed route, so the first
# pass's violations can be mapped.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_DIR)/flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/route_finish.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
