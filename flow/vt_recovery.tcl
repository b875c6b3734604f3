# =============================================================================
# vt_recovery.tcl
# SLVT cells with setup slack swapped to LVT
# =============================================================================

# Vt flavour of a standard cell, or empty for taps, fill and macros
proc vt_flavour {master} {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        return ""
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        return $flavour
    }
    return ""
}

# Spare cells and the metal revision's ties keep their masters, so that a
# metal-only ECO finds them as they were placed.
proc keeps_master {instance} {
    expr {[$instance isDoNotTouch] || [regexp {^spare_c[0-9]+_} [$instance getName]]}
}

# Cell counts by flavour
proc vt_counts {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach instance [[ord::get_db_block] getInsts] {
        set flavour [vt_flavour [$instance getMaster]]
        if {$flavour ne ""} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc report_vt_share {} {
    set counts [vt_counts]
    set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
    puts [format "Vt share: SLVT %d (%.1f%%), LVT %d, RVT %d of %d cells" \
              [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
              [dict get $counts L] [dict get $counts R] $total]
}

# Worst setup slack at an instance's outputs, in ps
proc output_slack {instance} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$instance getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap rounds
# Each round takes the SLVT cells with the most slack first, no more than
# the share still needs, and times again, so that a path with many swapped
# cells is seen before the next round. A cell swaps only with more slack than
# the margin.
proc recover_threshold_voltage {target_percent margin_ps} {
    set block [ord::get_db_block]
    set database [ord::get_db]
    for {set round 1} {$round <= 8} {incr round} {
        set counts [vt_counts]
        set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
        set excess [expr {[dict get $counts SL] - int($target_percent * $total / 100.0)}]
        if {$excess <= 0} {
            break
        }
        set candidates {}
        foreach instance [$block getInsts] {
            if {[vt_flavour [$instance getMaster]] ne "SL" || [keeps_master $instance]} {
                continue
            }
            set slack [output_slack $instance]
            if {$slack > $margin_ps} {
                lappend candidates [list $instance $slack]
            }
        }
        if {![llength $candidates]} {
            puts "Vt recovery: no SLVT cell left with over $margin_ps ps of slack"
            break
        }
        set batch [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$excess - 1}]]
        set swapped 0
        foreach item $batch {
            set instance [lindex $item 0]
            regsub {_SL$} [[$instance getMaster] getName] {_L} name
            set master [$database findMaster $name]
            if {$master eq "NULL"} {
                continue
            }
            $instance swapMaster $master
            incr swapped
        }
        puts [format "Vt recovery round %d: %d of %d candidates swapped to LVT, least slack %.1f ps" \
                  $round $swapped [llength $candidates] [lindex $batch end 1]]
        report_worst_slack -max
    }
    report_vt_share
}
