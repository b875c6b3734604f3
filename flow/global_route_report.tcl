# =============================================================================
# global_route_report.tcl
# After global routing: last setup round, slack and Vt share
# =============================================================================

source $::env(CHEST_FLOW_DIR)/stage_report.tcl

# Last setup round
# The stage repairs setup before hold. The hold buffers and the reroute after
# them can detour a net past an SRAM: one 37 um net between the TRS SRAMs
# cost 120 ps that way. Setup is repaired once more on the final routes.
log_cmd estimate_parasitics -global_routing
repair_timing_helper -setup
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing

report_stage "global route"
