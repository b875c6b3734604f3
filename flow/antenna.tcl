# =============================================================================
# antenna.tcl
# After detailed routing: antenna rules checked, repaired where present
# =============================================================================

# Antenna rules in the technology
set ruled_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
        incr ruled_layers
    }
}

# Repair rounds
# ASAP7's technology LEF states no antenna rule, so this stage finds nothing
# to repair there. The stage's own check_antennas follows this script.
if {$ruled_layers == 0} {
    puts "antenna: the technology states no antenna rule, nothing to repair"
} else {
    for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$::all_args
    }
}
