# =============================================================================
# floorplan.tcl
# Floorplan hook: scan flops, macros and pins
# =============================================================================

source [file dirname [info script]]/scan_swap.tcl

# Macros and pins from flow/floorplan.py
source $::env(FLOORPLAN_DIR)/placement.tcl
