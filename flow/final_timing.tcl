# =============================================================================
# final_timing.tcl
# After the final report: timing with the SPEF at each corner
# =============================================================================

source $::env(CHEST_FLOW_DIR)/stage_report.tcl

# The stock report reads the SPEF once for all corners, which leaves hold at
# the fast corner some picoseconds off.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage "final, extracted"
