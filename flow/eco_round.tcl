# =============================================================================
# eco_round.tcl
# One ECO round: repair, legalise, route, extract
# =============================================================================

# Sourced by eco.tcl at global level, once for each round, with the
# extracted parasitics of the database read.

remove_fillers

set signatures [dict create]
foreach net [signal_nets $block] {
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
set cells   [dict create]
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED"} {
        dict set masters [$instance getName] [[$instance getMaster] getName]
        dict set cells   [$instance getName] [cell_signature $instance]
    }
}

global_route -start_incremental

# Clock tree balance
# Not in the last round, whose repairs then take what the balance moved:
# run E18 balanced in its third and last round and ended with 25 setup
# endpoints failing at 833 ps and hold at 6.0 ps at FF.
if {$::eco_round < $::eco_rounds} {
    source $::env(CHEST_FLOW_DIR)/clock_balance.tcl
}

# Repairs at both corners
# Slew is repaired to 20% under the limits. The reroute that follows moves
# wires on long nets: a repair to the limit itself left 6 far loads of one
# 44-load net in u_pilot_window at up to 324 ps at FF (run S5).
set ::env(SLEW_MARGIN) 20
repair_design_helper

# Setup is repaired to 3 ps past zero. The repairs time the nets that they
# create on estimates, and the reroute moves the slack of a repaired path
# by about a picosecond: run E24 repaired 23 endpoints at 833 ps in its
# third round and ended with one at -0.77 ps (sign-off run S40), where E23
# had ended at +0.3 ps. The rounds still count a failing endpoint at 0.
set ::env(SETUP_SLACK_MARGIN) 3
repair_timing_helper -setup
repair_timing_helper -hold

# Legalisation of new and resized cells
# Every other cell is locked, so that the routed wiring around it stays.
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$instance getMaster] getName]} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
puts "eco: [llength $locked] cells locked, [expr {[dict size $masters] - [llength $locked]}] placed cells changed or removed"
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
check_placement -verbose

# Nets and cells to route again
set changed_nets {}
foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        lappend changed_nets $name
    }
}
set changed_cells {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED"
        && (![dict exists $cells $name] || [dict get $cells $name] ne [cell_signature $instance])} {
        lappend changed_cells $name
    }
}
puts "eco: [llength $changed_cells] cells changed, [llength $changed_nets] nets changed"

# Guides for the changed nets
# Incremental global routing routes the changed nets among the guides of
# all others, and takes up their wires. Run after pin_access, it took up
# every signal wire of the block (runs E1 and E2), so the router is not run
# in this session.
global_route -end_incremental

# Routing in a scratch session
# flow/eco_route.py routes the changed nets from this DEF and these guides,
# with every other routed net held as fixed special wiring, and writes their
# wiring back (eco_splice.tcl). On the routed database itself the detailed
# router keeps the untouched wires but checks them all again: with 33 nets
# to route it found 339 violations in the untouched wiring as read back,
# took 8 minutes a pass over the whole block on 6 threads, and stopped on a
# pin of an untouched flop (DRT-1231). Held nets whose wires come too near a
# changed cell, or that the router's remaining violations name, are routed
# as well, in up to three rounds.
set routed [route_in_scratch eco $::env(OBJECTS_DIR)/eco_route $changed_nets $changed_cells \
                $::env(REPORTS_DIR)/eco_route_drc.rpt]
splice_wiring eco $::env(OBJECTS_DIR)/eco_route $routed

# Fill and supplies
filler_placement $::env(FILL_CELLS)
source $::env(POST_FILLCELL_TCL)
check_placement

# Outputs
# The database and DEF are written before extraction, which adds nothing
# that they should keep.
write_db $output
write_def ${output_root}.def
write_sdc -no_timestamp ${output_root}.sdc

extract_corner_parasitics $output ${output_root}.spef
report_eco "after round $::eco_round"
