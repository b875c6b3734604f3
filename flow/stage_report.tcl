# =============================================================================
# stage_report.tcl
# Slack by corner, clock skew and Vt share of a stage
# =============================================================================

source $::env(CHEST_FLOW_DIR)/vt_recovery.tcl

proc report_stage {label} {
    puts "stage report: $label"

    # Setup at the slow corner, hold at the fast
    foreach {corner delay} {slow max fast min} {
        puts "$corner corner, $delay paths:"
        report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1
    }
    report_tns -max -digits 1
    report_tns -min -digits 1

    # Tree
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_clock_latency -digits 1

    report_vt_share
}
