# =============================================================================
# floorplan_pre.tcl
# Before the floorplan: revision tie pairs kept
# =============================================================================

# Each metal revision bit has a tie-high and a tie-low cell, and only one of
# them drives the read logic. The floorplan stage's tie-fanout repair gives
# each load of a tie cell of its kind a new cell beside it and removes the
# old cells, the unused one too. With LVT ties and no mark, none of the eight
# cells was left (run P13). Both are therefore marked dont_touch here, which
# keeps them from the stage's dead-logic removal as well.
set block [ord::get_db_block]
set level_names {HI tie-high LO tie-low}

set pairs [dict create]
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[string match *u_metal_revision* $name]
        && [regexp {^TIE(HI|LO)} [[$instance getMaster] getName] -> level]} {
        regsub {[./][^./]*$} $name {} bit
        if {[dict exists $pairs $bit $level]} {
            error "revision bit $bit has two [dict get $level_names $level] cells"
        }
        dict set pairs $bit $level $instance
    }
}
if {![dict size $pairs]} {
    error "no revision tie cells under u_metal_revision"
}

foreach bit [lsort -dictionary [dict keys $pairs]] {
    set pair [dict get $pairs $bit]
    foreach level {HI LO} {
        if {![dict exists $pair $level]} {
            error "revision bit $bit has no [dict get $level_names $level] cell"
        }
        [dict get $pair $level] setDoNotTouch 1
    }
    puts "revision bit $bit: [[dict get $pair HI] getName] and [[dict get $pair LO] getName] kept"
}
puts "revision ties: [dict size $pairs] bits"
