# =============================================================================
# shift.sdc
# Scan shift mode constraints for chest, in ps and fF
# =============================================================================

# Both clocks run at 100 MHz and scan_en is held at 1. Every other constraint
# is the functional one.
set mode shift
source [file join [file dirname [info script]] func.sdc]
