# =============================================================================
# eco_splice.tcl
# Routing of changed nets in a scratch session, spliced into the database
# =============================================================================

# Shared by the timing ECO (eco_round.tcl) and the metal-only ECO
# (eco_metal/apply.tcl). Both route the nets that they change in a scratch
# session (flow/eco_route.py), with every other routed net held as fixed
# special wiring, and write the new wiring back into the session's database,
# so that no other wire moves.

proc write_names {path names} {
    set file [open $path w]
    puts -nonewline $file [join [concat $names {{}}] \n]
    close $file
}

# Routes NETS, with CELLS as the changed cells, from the session's DEF and
# guides in the folder SCRATCH. Held nets whose wires come too near a
# changed cell, or that the router's remaining violations name, are routed
# as well, in up to three rounds. Stops with an error on any violation or
# open net that is left; returns the names of the nets routed again.
# PREFIX starts the messages, DRC_REPORT names the router's report.
proc route_in_scratch {prefix scratch nets cells drc_report} {
    file mkdir $scratch
    write_def $scratch/patched.def
    write_guides $scratch/patched.guide
    write_names $scratch/changed_nets.txt  $nets
    write_names $scratch/changed_cells.txt $cells

    set released {}
    for {set round 1} {1} {incr round} {
        write_names $scratch/released_nets.txt $released
        file delete -force $scratch/status.txt $scratch/wiring.txt
        exec $::env(OPENROAD_EXE) -python -exit -no_splash -threads $::env(NUM_CORES) \
            $::env(CHEST_FLOW_DIR)/eco_route.py -- \
            --def $scratch/patched.def --guides $scratch/patched.guide \
            --nets $scratch/changed_nets.txt \
            --cells $scratch/changed_cells.txt --release $scratch/released_nets.txt \
            --drc $drc_report --wiring $scratch/wiring.txt \
            --status $scratch/status.txt --threads $::env(NUM_CORES) >@ stdout 2>@ stderr
        set status [dict create violations {} open {} release {} route {}]
        set file [open $scratch/status.txt]
        foreach line [split [read $file] \n] {
            set fields [split $line " "]
            if {[llength $fields] == 2} {
                dict lappend status [lindex $fields 0] [lindex $fields 1]
            }
        }
        close $file
        set violations [dict get $status violations]
        set more [lsort -unique [concat $released [dict get $status release]]]
        if {$violations == 0 || $round == 3 || [llength $more] == [llength $released]} {
            break
        }
        puts "$prefix: round $round left $violations violations, [expr {[llength $more] - [llength $released]}] held nets released"
        set released $more
    }

    puts "$prefix: routing violations $violations"
    if {$violations eq "" || $violations > 0} {
        error "$prefix: $violations routing violations remain"
    }
    set opens [dict get $status open]
    if {[llength $opens] > 0} {
        error "$prefix: [llength $opens] routed nets left open: [lrange $opens 0 9]"
    }
    return [dict get $status route]
}

# Writes the scratch session's wiring of the ROUTED nets back. Each line of
# the wiring file is one opcode of a net's wire, with the scratch wire's
# shape ids, which junctions refer to. A routed net without wiring, such as
# one left with a single pin, loses its old wire. Stops with an error on a
# line that it does not understand or on an unrouted design.
proc splice_wiring {prefix scratch routed} {
    set block [ord::get_db_block]
    foreach name $routed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set tech    [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    set spliced 0
    set wiring  [open $scratch/wiring.txt]
    while {[gets $wiring line] >= 0} {
        set fields [split $line " "]
        switch [lindex $fields 0] {
            net {
                set net [$block findNet [lindex $fields 1]]
                if {$net eq "NULL" || [$net getWire] ne "NULL"} {
                    error "$prefix: wiring for net [lindex $fields 1], which is not in the database or not routed again"
                }
                $encoder begin [odb::dbWire_create $net]
                set shape_ids [dict create]
                incr spliced
            }
            path - junction {
                lassign $fields kind start type rule_name rule_layer
                if {$kind eq "path"} {
                    set start [$tech findLayer $start]
                } else {
                    set start [dict get $shape_ids $start]
                }
                if {$rule_name eq ""} {
                    $encoder newPath $start $type
                } else {
                    set rule [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $rule_layer]]
                    $encoder newPath $start $type $rule
                }
            }
            point {
                dict set shape_ids [lindex $fields 1] [$encoder addPoint {*}[lrange $fields 2 end]]
            }
            tech_via {
                dict set shape_ids [lindex $fields 1] [$encoder addTechVia [$tech findVia [lindex $fields 2]]]
            }
            via {
                set via [$block findVia [lindex $fields 2]]
                if {$via eq "NULL"} {
                    error "$prefix: via [lindex $fields 2] of net [$net getName] is not in the database"
                }
                dict set shape_ids [lindex $fields 1] [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}[lrange $fields 1 end]
            }
            end {
                $encoder end
            }
            default {
                error "$prefix: wiring line not understood: $line"
            }
        }
    }
    close $wiring
    puts "$prefix: wires of [llength $routed] nets routed again, $spliced written back"
    if {![design_is_routed -verbose]} {
        error "$prefix: the design has unrouted nets"
    }
}
