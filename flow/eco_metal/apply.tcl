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

# Scratch-session routing and splicing, shared with the timing ECO
source $::env(CHEST_FLOW_DIR)/eco_splice.tcl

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
# with every other routed net held as fixed special wiring, and their wiring
# is written back (eco_splice.tcl). Held nets whose wires come too near a
# touched cell, or that the router's remaining violations name, are routed
# as well, in up to three rounds.
set scratch $::env(OBJECTS_DIR)/eco_metal_route
set routed [route_in_scratch apply $scratch $touched_nets $touched_cells \
                $::env(REPORTS_DIR)/eco_metal_route_drc.rpt]
splice_wiring apply $scratch $routed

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
