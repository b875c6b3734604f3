# =============================================================================
# config.mk
# OpenROAD-flow-scripts settings for chest, by stage
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

export FLOW_VARIANT ?= base

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = chest
export DESIGN_NICKNAME = chest

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/chest_pkg.sv \
                        $(filter-out %/chest_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/func.sdc

# Read by the SDC: scan_en stays free in the flow so that shift paths get
# hold repair. Sign-off holds it by mode.
export SCAN_EN_FREE = 1

# Speed grade
# The flow implements the 833 ps grade (1.2 GHz). The 889 ps grade is signed
# off on the same database, with 56 ps more of every dsp_clk period.
export DSP_PERIOD = 833

# SRAM macros, with their typical-only view at every corner
FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)

# Signals on M2 to M7, with M1 for cell pins only; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Corners for timing repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The platform maps at its fast corner unless told otherwise. LVT comes first,
# so flops and clock buffers are LVT. DONT_USE_CELLS is given on make's
# command line, because the platform overwrites it.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export ABC_CLOCK_PERIOD_IN_PS  = $(DSP_PERIOD)
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ABC's area script maps for delay here. After placement it left 6 endpoints
# 14 ps short, against 144 endpoints 241 ps short with the speed script, for
# 21% more cells and an SLVT share of 37% against 23%. Vt recovery after the
# clock tree has to bring that share under the specification's 32%.
export ABC_AREA ?= 1

# Units stay whole, so that their cells carry the instance names that the
# floorplan and the region guides query.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# flow/floorplan.py writes the L outline with the macro keep-outs
# (outline.mk), the placement of macros and pins, and the region guides for
# the global placer, from the synthesized netlist.
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
-include $(FLOORPLAN_DIR)/outline.mk

# floorplan_pre.tcl keeps both tie cells of every metal revision bit from
# the stage's dead-logic removal and tie-fanout repair.
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         ?= 0.62
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place_guides.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/detail_place.tcl

# Spare cells, placed after global placement: every register lies within
# this many um of a spare of each kind, centre to centre along x and y.
export SPARE_REACH = 15

# Hold inside the block reads some picoseconds worse in flat timing than
# alone, and a metal-only ECO asks the base to keep 12 ps of hold slack at
# FF (Cornwallite-CHEST Metal-Only ECO, section 5). Routing and extraction
# took 2.7 ps of the repairs' 10 ps aim in run E12, so every hold repair
# aims 15 ps past zero. At global route this cost 1,258 hold buffers more
# than a 10 ps aim, and no setup slack (trial runs T1 and T2 on the
# placement of F8).
export HOLD_SLACK_MARGIN = 15

# Setup margin of the ECO stage's threshold recovery, at the flow's 833 ps.
# A metal-only ECO asks 37 ps of setup slack at SS on the path through any
# net it reads (Cornwallite-CHEST Metal-Only ECO, section 5, run M1). The
# 889 ps grade keeps 56 ps more than the 833 ps grade on every dsp_clk path,
# which covers that margin, so at 833 ps the swaps keep only 5 ps for the
# difference between the stage's timing and sign-off's. The 833 ps grade
# holds no metal-only ECO margin of its own.
export RECOVERY_SETUP_MARGIN = 5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# clock_tree.tcl moves the clock gates and takes the SRAM clock pins off the
# tree; clock_tree_repair.tcl joins them to the register tree, reads the
# constraints again for the built tree and repairs at both corners. SDC_FILE
# is unset in that stage, so the constraints go under a name of their own.
export CHEST_FLOW_DIR         = $(FLOW_DIR)
export CHEST_SDC_FILE         = $(PROJECT_ROOT)/constraints/func.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# SLVT share after the tree. Cell leakage at TT must stay within 0.15 mW at
# the 889 ps grade, and at run B1's 9.6 nW per SLVT cell that leaves room
# for about 12,000 SLVT cells (17%) less what LVT takes, so the tree stage
# aims at 14% and the repairs at global route add to it. A cell leaves SLVT
# only with 100 ps of slack.
export SLVT_SHARE_TARGET  = 14
export VT_RECOVERY_MARGIN = 100

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl

# ASAP7's technology LEF has no antenna rules: antenna.tcl checks that and
# repairs only where rules exist.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/antenna.tcl
export POST_FILLCELL_TCL            = $(FLOW_DIR)/fill.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
