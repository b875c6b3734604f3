# =============================================================================
# apply.tcl
# Metal-only edits, routing and extraction on the routed base
# =============================================================================

# Run through the flow's run target, with ECO_METAL_INPUT (the base's
# 6_final.odb), ECO_METAL_EDITS (from select_spares.py) and ECO_METAL_OUTPUT
# (6_1_fill.odb of the ECO's own variant) set.

source $::env(SCRIPTS_DIR)/load.tcl

set output      $::env(ECO_METAL_OUTPUT)
set output_root [file rootname $output]
set folder      [file dirname $::env(ECO_METAL_EDITS)]
file mkdir [file dirname $output] $::env(REPORTS_DIR)

# Libraries of both corners, the routed base and its constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_METAL_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CHEST_SDC_FILE)
source $::env(SET_RC_TCL)

proc write_names {path names} {
    set file [open $path w]
    puts -nonewline $file [join [concat $names {{}}] \n]
    close $file
}

# -----------------------------------------------------------------------------
# Base counts
# -----------------------------------------------------------------------------

# Every cell's master, place and orientation, and the fill, so that the end
# can show that none changed.
proc cell_record {block} {
    set record [dict create]
    foreach instance [$block getInsts] {
        dict set record [$instance getName] [list [[$instance getMaster] getName] \
            [$instance getLocation] [$instance getOrient] [$instance getPlacementStatus]]
    }
    return $record
}
set cells_before [cell_record $block]

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

global_route -start_incremental

# Each line: "net NAME" makes a net, "connect CELL PIN NET" moves a pin onto
# a net. Names keep their escapes, so the lines are split, never evaluated.
set touched_nets  {}
set touched_cells {}
set edits [open $::env(ECO_METAL_EDITS)]
set count 0
while {[gets $edits line] >= 0} {
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        "" - "#" {
            continue
        }
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} {
                error "apply: net $name is already in the base"
            }
            odb::dbNet_create $block $name
            lappend touched_nets $name
        }
        connect {
            lassign $fields - cell_name pin_name net_name
            set instance [$block findInst $cell_name]
            if {$instance eq "NULL"} {
                error "apply: cell $cell_name is not in the base"
            }
            set iterm [$instance findITerm $pin_name]
            set net   [$block findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "apply: pin $cell_name/$pin_name or net $net_name is not in the base"
            }

            # odb joins no pin of a dont_touch cell or net, so the mark is
            # lifted for the edit alone.
            set old [$iterm getNet]
            set kept [$instance isDoNotTouch]
            $instance setDoNotTouch 0
            set kept_nets {}
            foreach item [list $old $net] {
                if {$item ne "NULL" && [$item isDoNotTouch]} {
                    lappend kept_nets $item
                    $item setDoNotTouch 0
                }
            }
            if {$old ne "NULL"} {
                lappend touched_nets [$old getName]
                $iterm disconnect
            }
            $iterm connect $net
            lappend touched_nets $net_name
            lappend touched_cells $cell_name
            $instance setDoNotTouch $kept
            foreach item $kept_nets {
                $item setDoNotTouch 1
            }
            incr count
        }
        default {
            error "apply: edit line not understood: $line"
        }
    }
}
close $edits
set touched_nets  [lsort -unique $touched_nets]
set touched_cells [lsort -unique $touched_cells]
puts "apply: $count pins moved, [llength $touched_nets] nets and [llength $touched_cells] cells touched"

# A net left with one pin keeps no wire
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing in a scratch session
# -----------------------------------------------------------------------------

# flow/eco_route.py routes the touched nets from this DEF and these guides,
# with every other routed net held as fixed special wiring, and writes their
# wiring back. Held nets whose wires come too near a touched cell, or that
# the router's remaining violations name, are routed as well, in up to three
# rounds.
set scratch $::env(OBJECTS_DIR)/eco_metal_route
file mkdir $scratch
write_def $scratch/patched.def
write_guides $scratch/patched.guide
write_names $scratch/changed_nets.txt  $touched_nets
write_names $scratch/changed_cells.txt $touched_cells

set released {}
for {set round 1} {1} {incr round} {
    write_names $scratch/released_nets.txt $released
    file delete -force $scratch/status.txt $scratch/wiring.txt
    exec $::env(OPENROAD_EXE) -python -exit -no_splash -threads $::env(NUM_CORES) \
        $::env(CHEST_FLOW_DIR)/eco_route.py -- \
        --def $scratch/patched.def --guides $scratch/patched.guide \
        --nets $scratch/changed_nets.txt \
        --cells $scratch/changed_cells.txt --release $scratch/released_nets.txt \
        --drc $::env(REPORTS_DIR)/eco_metal_route_drc.rpt --wiring $scratch/wiring.txt \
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
    puts "apply: round $round left $violations violations, [expr {[llength $more] - [llength $released]}] held nets released"
    set released $more
}

puts "apply: routing violations $violations"
if {$violations eq "" || $violations > 0} {
    error "apply: $violations routing violations remain"
}
set opens [dict get $status open]
if {[llength $opens] > 0} {
    error "apply: [llength $opens] routed nets left open: [lrange $opens 0 9]"
}

# -----------------------------------------------------------------------------
# Wiring of the routed nets
# -----------------------------------------------------------------------------

# Each line of the wiring is one opcode of a net's wire, with the scratch
# wire's shape ids, which junctions refer to. A routed net without wiring,
# such as one left with a single pin, loses its old wire.
set routed [dict get $status route]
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
                error "apply: wiring for net [lindex $fields 1], which is not in the database or not routed again"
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
                error "apply: via [lindex $fields 2] of net [$net getName] is not in the database"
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
            error "apply: wiring line not understood: $line"
        }
    }
}
close $wiring
puts "apply: wires of [llength $routed] nets routed again, $spliced written back"
if {![design_is_routed -verbose]} {
    error "apply: the design has unrouted nets"
}

# -----------------------------------------------------------------------------
# Cells and fill as they were
# -----------------------------------------------------------------------------

set cells_after [cell_record $block]
set differences 0
foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    if {![dict exists $cells_before $name] || ![dict exists $cells_after $name]
        || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
        puts "apply: cell $name differs from the base"
        incr differences
    }
}
if {$differences > 0} {
    error "apply: $differences cells added, removed, moved or resized"
}
puts "apply: every cell, fill and tap as in the base"

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

write_names $folder/routed_nets.txt  $routed
write_names $folder/touched_nets.txt $touched_nets
write_db $output
write_def ${output_root}.def
write_sdc -no_timestamp ${output_root}.sdc

# Extraction in a session of its own, as the timing ECO does
set ::env(ECO_EXTRACT_DATABASE) $output
set ::env(ECO_EXTRACT_SPEF)     ${output_root}.spef
exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::env(CHEST_FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
puts "apply: done"
