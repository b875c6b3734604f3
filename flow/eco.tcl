# =============================================================================
# eco.tcl
# Timing ECO round on the routed database
# =============================================================================

# Usage, in the flow's environment (make's run target or its vars.sh):
#   ECO_INPUT=6_final.odb ECO_SPEF=6_final.spef ECO_OUTPUT=6_1_fill.odb \
#   openroad -no_init -threads N -exit flow/eco.tcl

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CHEST_FLOW_DIR)/stage_report.tcl

set output      $::env(ECO_OUTPUT)
set output_root [file rootname $output]
file mkdir [file dirname $output] $::env(REPORTS_DIR)

# Libraries of both corners and the routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Constraints for the built tree
# SDC_FILE names no file outside the synthesis and floorplan stages, so the
# constraints come by a name of the project's own.
set ::clock_tree_built 1
source $::env(CHEST_SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics at each corner
# One SPEF serves both corners, as in the final report: the corners differ in
# their libraries only.
proc read_corner_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Extraction of a written database into a SPEF
# Extraction orders every wire of the session's database into driver-to-load
# paths, which drops their patches and end extensions. A second round that
# wrote such a database gave 17,529 routing markers and 7 shapes missing from
# the GDS (run E8), so each extraction runs in a session of its own on the
# database just written.
proc extract_corner_parasitics {database spef} {
    set ::env(ECO_EXTRACT_DATABASE) $database
    set ::env(ECO_EXTRACT_SPEF)     $spef
    exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
        $::env(CHEST_FLOW_DIR)/eco_extract.tcl \
        >@ stdout 2>@ stderr
    read_corner_parasitics $spef
}

# Sign-off measures
# Setup at the slow corner, hold at both, slew over the libraries'
# limits at either. Hold at FF counts as failing below the floor that a
# metal-only ECO asks the base to keep (Cornwallite-CHEST Metal-Only ECO,
# section 5), in ps: run E17 ended its two rounds at 9.5 ps, since only
# negative slack sent it into another.
set ::eco_hold_floor 12
proc report_eco {label} {
    report_stage $label
    set setup_failing [llength [find_timing_paths -path_delay max -scenes slow \
                                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set hold_failing  [llength [find_timing_paths -path_delay min -scenes fast \
                                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $::eco_hold_floor]]
    set slow_hold_failing [llength [find_timing_paths -path_delay min -scenes slow \
                                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set ::eco_failing [expr {$setup_failing + $hold_failing + $slow_hold_failing}]
    puts "eco $label: failing setup endpoints (slow) $setup_failing"
    puts "eco $label: hold endpoints (fast) under $::eco_hold_floor ps $hold_failing"
    puts "eco $label: failing hold endpoints (slow)  $slow_hold_failing"
    puts "eco $label: slew violations               [sta::max_slew_violation_count]"
    puts "eco $label: capacitance violations        [sta::max_capacitance_violation_count]"
    report_check_types -max_slew -max_capacitance -violators -digits 1
    report_checks -path_delay max -scenes slow -format full -digits 1
    report_checks -path_delay min -scenes fast -format full -digits 1
}

if {[env_var_exists_and_non_empty ECO_SPEF]} {
    read_corner_parasitics $::env(ECO_SPEF)
} else {
    write_db ${output_root}_before.odb
    extract_corner_parasitics ${output_root}_before.odb ${output_root}_before.spef
}
report_eco before

# Threshold-voltage recovery
# Before the placement snapshot, so that the swapped cells stay locked and
# keep their wires.
source $::env(CHEST_FLOW_DIR)/power_recovery.tcl

# Placement before the edits
# Each net's signature holds its pins with their cells' footprints, places
# and orientations, so that a net whose pins changed or moved differs after.
# The footprint is the master's pin and routing-layer obstruction geometry:
# a swap between threshold-voltage flavours keeps it, and the routes with it.
set ::footprints [dict create]
proc footprint {master} {
    set name [$master getName]
    if {![dict exists $::footprints $name]} {
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [box_shape $box]]
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] eq "ROUTING"} {
                lappend shapes [box_shape $box]
            }
        }
        dict set ::footprints $name [lsort $shapes]
    }
    return [dict get $::footprints $name]
}

proc box_shape {box} {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cell_signature {instance} {
    return [list [footprint [$instance getMaster]] [$instance getLocation] [$instance getOrient]]
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        lappend pins [list [$instance getName] [[$iterm getMTerm] getName] [cell_signature $instance]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Scratch-session routing and splicing, shared with the metal-only ECO
source $::env(CHEST_FLOW_DIR)/eco_splice.tcl

# Repair rounds
# A round repairs on the extracted parasitics, routes the changed nets again
# and extracts. The repairs time the nets that they create on wire-load
# estimates, so a path through one can come out short once it is routed
# (run E6: a scan input 30.3 ps over the hold margin before the ECO read
# -1.6 ps after it, once a slew buffer had taken the other loads off its
# driver). A second round repairs what the first left, and a third, which
# does not balance the clock, what the second's balance moved.
set ::eco_rounds 3
for {set ::eco_round 1} {$::eco_round <= $::eco_rounds} {incr ::eco_round} {
    source $::env(CHEST_FLOW_DIR)/eco_round.tcl
    if {$::eco_failing == 0} {
        break
    }
}
puts "eco: [expr {min($::eco_round, $::eco_rounds)}] rounds, $::eco_failing failing endpoints left"
