# =============================================================================
# power_recovery.tcl
# Threshold-voltage swaps on cells with timing slack
# =============================================================================

# Sourced by eco.tcl on the routed database, with both corners' libraries,
# the constraints and the extracted parasitics read, and with the procs of
# vt_recovery.tcl defined.

set block    [ord::get_db_block]
set database [ord::get_db]

# Margins
# Setup slack after the swaps stays at or above the margin, in ps at the slow
# corner at the flow's period, or at the worst slack before them where that
# is lower. Hold slack stays at or above zero, or at its value before the
# swaps. The margin is set in flow/config.mk (RECOVERY_SETUP_MARGIN) from
# the two speed grades.
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set setup_floor  [expr {min($setup_margin, [sta::worst_slack -max])}]
set hold_floor   [expr {min(0.0, [sta::worst_slack -min])}]
puts [format "power recovery: setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]
report_power -scene slow -digits 5

# Twin masters
# A cell swaps only to a master with its footprint: the same size, the same
# pins with the same shapes, and the same obstructions on the routing and cut
# layers. The routed wires then still reach every pin, so the swap needs no
# routing. The flavours differ only in their implant layers.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [$mterm getIoType] [box_on_layer $box]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
            lappend shapes [box_on_layer $box]
        }
    }
    return [lsort $shapes]
}

proc box_on_layer {box} {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set twins [dict create]
set refused {}
proc twin_master {master flavour} {
    set key [list [$master getName] $flavour]
    if {![dict exists $::twins $key]} {
        regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$flavour" name
        set twin [$::database findMaster $name]
        if {$twin ne "NULL" && [master_shapes $twin] ne [master_shapes $master]} {
            lappend ::refused $name
            set twin NULL
        }
        dict set ::twins $key $twin
    }
    return [dict get $::twins $key]
}

# Cells that may swap
# Clock tree cells and the tree's dummy loads keep their flavour, because a
# slower buffer or another load moves the skew that hold repair was done
# against. Registers may swap.
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        set drives 0
        foreach other [$instance getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set drives 1
            }
        }
        if {[$iterm isOutputSignal] || !$drives} {
            dict set clock_cells [$instance getName] 1
        }
    }
}
# The timer escapes brackets in some instance names, and the database does not.
proc pin_instance {pin} {
    set name [get_full_name $pin]
    return [string map {\\ {}} [string range $name 0 [expr {[string last / $name] - 1}]]]
}

set signal_pins [dict create]
foreach pin [get_pins -hierarchical *] {
    dict lappend signal_pins [pin_instance $pin] $pin
}
puts "power recovery: [dict size $clock_cells] clock tree cells kept"

# Worst setup slack at a cell's pins, in ps
proc cell_slack {name} {
    if {![dict exists $::signal_pins $name]} {
        return -1e30
    }
    set worst 1e30
    foreach pin [dict get $::signal_pins $name] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swaps undone on failing paths
# Every swap of the round on a path under its floor is undone, and that cell
# keeps its master from then on. Where no swap lies on the path, the search
# widens to the cells on the nets of its cells, clock nets included, up to
# four nets away: their pin capacitance changes a driver's delay, and their
# slew reaches the path through side inputs. Failing that, the whole round
# is undone. Timing is checked again until no path fails.
# Each search's paths are read before the next search or swap, which leaves
# them stale.
proc failing_cells {levels} {
    set count 0
    set names {}
    foreach {delay floor} [list max $::setup_floor min $::hold_floor] {
        set ends [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$floor - 0.01}]]
        incr count [llength $ends]
        foreach end $ends {
            set pins [[$end path] pins]
            for {set level 0} {$level < $levels} {incr level} {
                set cells [get_cells -of_objects $pins]
                set nets  [get_nets -quiet -of_objects [get_pins -of_objects $cells]]
                set pins  [get_pins -of_objects $nets]
            }
            foreach pin $pins {
                lappend names [pin_instance $pin]
            }
        }
    }
    return [list $count [lsort -unique $names]]
}

proc undo_failing {round_swaps} {
    upvar $round_swaps swaps
    for {set pass 1} {$pass <= 30} {incr pass} {
        set undone 0
        foreach levels {0 1 2 3 4 round} {
            lassign [failing_cells [expr {$levels eq "round" ? 0 : $levels}]] count names
            if {!$count} {
                return
            }
            if {$levels eq "round"} {
                set names [dict keys $swaps]
            }
            foreach name $names {
                if {[dict exists $swaps $name]} {
                    [$::block findInst $name] swapMaster [dict get $swaps $name]
                    dict unset swaps $name
                    dict set ::frozen $name 1
                    incr undone
                }
            }
            if {$undone} {
                break
            }
        }
        puts "power recovery: $count failing endpoints, $undone swaps undone"
        if {!$undone} {
            error "power recovery: failing paths with no swap of this round left to undo"
        }
    }
    error "power recovery: failing paths left after 30 passes"
}

# Masters before the swaps
set original [dict create]
foreach instance [$block getInsts] {
    dict set original [$instance getName] [$instance getMaster]
}
set frozen [dict create]

# Swap rounds
# SLVT goes to LVT first, because that saves about four times the leakage of
# an LVT to RVT swap. Each round takes the cells with more setup slack than
# its threshold, so that the cells with the most slack swap first and the
# later, smaller thresholds see the slack that is left. The thresholds stand
# above the setup floor.
foreach {from to} {SL L L R} {
    foreach offset {190 130 90 60 40 25 15 8} {
        set threshold [expr {$setup_floor + $offset}]
        set swaps [dict create]
        foreach instance [$block getInsts] {
            set name [$instance getName]
            set master [$instance getMaster]
            if {[vt_flavour $master] ne $from || [dict exists $clock_cells $name]
                || [dict exists $frozen $name] || [keeps_master $instance]} {
                continue
            }
            set twin [twin_master $master $to]
            if {$twin ne "NULL" && [cell_slack $name] > $threshold} {
                dict set swaps $name $master
            }
        }
        set tried [dict size $swaps]
        dict for {name master} $swaps {
            [$block findInst $name] swapMaster [twin_master $master $to]
        }
        undo_failing swaps
        puts [format "power recovery: %s to %s over %.0f ps: %d swapped, %d undone, worst setup %.1f ps, worst hold %.1f ps" \
                  $from $to $threshold [dict size $swaps] [expr {$tried - [dict size $swaps]}] \
                  [sta::worst_slack -max] [sta::worst_slack -min]]
    }
}

# Swaps by kind
# Every changed cell must have gone to a higher threshold with its footprint,
# and the SLVT share must be within the specification's 32%.
set kinds [dict create]
set wrong {}
dict for {name master} $original {
    set now [[$block findInst $name] getMaster]
    if {$now eq $master} {
        continue
    }
    set kind "[vt_flavour $master] to [vt_flavour $now]"
    if {$kind ni {"SL to L" "SL to R" "L to R"} || [master_shapes $now] ne [master_shapes $master]} {
        lappend wrong "$name [$master getName] [$now getName]"
    }
    dict incr kinds $kind
}
dict for {kind count} $kinds {
    puts "power recovery: $kind $count cells"
}
if {[llength $refused]} {
    puts "power recovery: twins refused for another footprint: [lsort -unique $refused]"
}
report_vt_share
report_power -scene slow -digits 5

set counts [vt_counts]
set share [expr {100.0 * [dict get $counts SL] / ([dict get $counts SL] + [dict get $counts L] + [dict get $counts R])}]
if {[llength $wrong]} {
    error "power recovery: [llength $wrong] cells changed other than by a threshold swap: [lrange $wrong 0 9]"
}
if {$share > 32.0} {
    error [format "power recovery: SLVT share %.1f%% over the specification's 32%%" $share]
}
