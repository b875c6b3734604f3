# =============================================================================
# spare_cells.tcl
# Fixed spare cell clusters and revision tie pairs
# =============================================================================

# The flow sources this file inside a procedure, and the procedures below
# share these variables.
global units supplies reach coverage lattice_radius lattice_slack rows row_orient row_ys row_base \
    row_height site_width site_origin blocked reserved spots registers register_bins row_widths \
    cluster_width cluster_height

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDefUnits]

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

# Every cluster is four rows of abutting cells, about 2 um wide, so that it
# also fits between two macros' halos. Its tie cell holds every input of its
# spares low, and all outputs stay open.
set spare_masters {
    dff     DFFHQNx1_ASAP7_75t_R
    xor2    XOR2x2_ASAP7_75t_R
    nand2   NAND2x2_ASAP7_75t_R
    nor2    NOR2x2_ASAP7_75t_R
    inv     INVx2_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    buf     BUFx4_ASAP7_75t_R
    tie_low TIELOx1_ASAP7_75t_R
}
set cluster_rows {
    {dff_0 nand2_0 inv_0}
    {dff_1 nor2_0 inv_1}
    {xor2_0 nand2_1 tie_low_0 aoi21_0}
    {xor2_1 nor2_1 oai21_0 buf_0}
}

# -----------------------------------------------------------------------------
# Spacing
# -----------------------------------------------------------------------------

# Every register must lie within SPARE_REACH of a spare of each kind, counted
# from cell centre to cell centre along x and y. Legalisation still moves the
# registers, so clusters are placed to 1 um inside it.
set reach [expr {round(($::env(SPARE_REACH) - 1.0) * $units)}]

# Keep-outs besides the notch and the macro halos, which hold no rows: the
# room for hold buffers at each SRAM's pin edge, and a band either side of
# the dsp_clk trunk, which clock_tree.tcl lays from the clock pin to the
# centre of the L's area, (5 W / 12, 5 H / 12).
set pin_room         [expr {round(5.4 * $units)}]
set trunk_half_width [expr {round(2.16 * $units)}]

# -----------------------------------------------------------------------------
# Rows and free sites
# -----------------------------------------------------------------------------

set first_row   [lindex [$block getRows] 0]
set site_width  [[$first_row getSite] getWidth]
set row_height  [[$first_row getSite] getHeight]
set site_origin [[$first_row getBBox] xMin]

set rows [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_base [lindex $row_ys 0]

# Supply nets
set supplies [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[dict exists $supplies [$net getSigType]]} {
            error "spare cells: more than one [string tolower [$net getSigType]] net"
        }
        dict set supplies [$net getSigType] $net
    }
}
if {[dict size $supplies] != 2} {
    error "spare cells: no power or ground net"
}

# Taken sites by row: fixed cells, keep-outs and every cell placed here.
# The SRAMs' pin rooms are reserved, and a cluster goes there only for
# registers that no other place reaches.
set blocked  [dict create]
set reserved [dict create]
proc block_box {x_low y_low x_high y_high {table blocked}} {
    set y [expr {$::row_base + (($y_low - $::row_base) / $::row_height) * $::row_height}]
    for {} {$y < $y_high} {incr y $::row_height} {
        if {$y + $::row_height > $y_low && [dict exists $::rows $y]} {
            dict lappend ::$table $y [list $x_low $x_high]
        }
    }
}

foreach instance [$block getInsts] {
    if {[$instance isFixed]} {
        set box [$instance getBBox]
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free intervals of the row at y
proc row_gaps {y use_reserved} {
    set taken [expr {[dict exists $::blocked $y] ? [dict get $::blocked $y] : {}}]
    if {!$use_reserved && [dict exists $::reserved $y]} {
        lappend taken {*}[dict get $::reserved $y]
    }
    set taken [lsort -integer -index 0 $taken]
    set gaps {}
    foreach segment [dict get $::rows $y] {
        lassign $segment start end
        foreach interval $taken {
            lassign $interval low high
            if {$high <= $start || $low >= $end} {
                continue
            }
            if {$low > $start} {
                lappend gaps [list $start $low]
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < $end} {
            lappend gaps [list $start $end]
        }
    }
    return $gaps
}

# Lower-left corner nearest to centring a block on (x, y), where each row of
# the block (width in widths) finds free sites in consecutive rows, within a
# Manhattan displacement of limit, or an empty list
proc find_spot {x y widths limit {use_reserved 0}} {
    set width  [tcl::mathfunc::max {*}$widths]
    set height [expr {[llength $widths] * $::row_height}]
    set best {}
    set best_cost $limit
    foreach y_low $::row_ys {
        set dy [expr {abs($y_low + $height / 2 - $y)}]
        if {$dy > $best_cost} {
            continue
        }

        # Left edges allowed in every row of the block
        set allowed {{-1e12 1e12}}
        set row_y $y_low
        foreach row_width $widths {
            if {![dict exists $::rows $row_y]} {
                set allowed {}
                break
            }
            set ranges {}
            foreach gap [row_gaps $row_y $use_reserved] {
                lassign $gap low high
                if {$high - $low >= $row_width} {
                    lappend ranges [list $low [expr {$high - $row_width}]]
                }
            }
            set next {}
            foreach a $allowed {
                foreach b $ranges {
                    set low  [expr {max([lindex $a 0], [lindex $b 0])}]
                    set high [expr {min([lindex $a 1], [lindex $b 1])}]
                    if {$low <= $high} {
                        lappend next [list $low $high]
                    }
                }
            }
            set allowed $next
            incr row_y $::row_height
        }

        # Nearest left edge on the site grid
        set wanted [expr {round(double($x - $width / 2 - $::site_origin) / $::site_width)}]
        foreach range $allowed {
            lassign $range low high
            set first [expr {int(ceil(double($low - $::site_origin) / $::site_width))}]
            set last  [expr {int(floor(double($high - $::site_origin) / $::site_width))}]
            if {$first > $last} {
                continue
            }
            set x_low [expr {$::site_origin + min(max($wanted, $first), $last) * $::site_width}]
            set cost [expr {abs($x_low + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x_low $y_low]
            }
        }
    }
    return $best
}

# A cell at the next free place of its row, with the row's orientation.
# global_connect skips dont_touch cells, so the supplies are joined here, and
# odb joins no pin of a dont_touch cell, so the mark is lifted meanwhile.
proc place_cell {instance x y} {
    $instance setOrient [dict get $::row_orient $y]
    $instance setLocation $x $y
    $instance setPlacementStatus FIRM
    set kept [$instance isDoNotTouch]
    $instance setDoNotTouch 0
    foreach iterm [$instance getITerms] {
        set type [$iterm getSigType]
        if {$type in {POWER GROUND}} {
            $iterm connect [dict get $::supplies $type]
        }
    }
    $instance setDoNotTouch $kept
    return [expr {$x + [[$instance getMaster] getWidth]}]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Pin rooms, on the side of each macro where its signal pins lie
set pin_edges {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set pin_x 0
    set pin_count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            incr pin_x $x
            incr pin_count
        }
    }
    if {$pin_count == 0} {
        error "spare cells: macro [$macro getName] has no connected pins"
    }
    if {$pin_x / $pin_count < ([$box xMin] + [$box xMax]) / 2} {
        set edge [$box xMin]
        set outward -1
        block_box [expr {$edge - $pin_room}] [$box yMin] $edge [$box yMax] reserved
    } else {
        set edge [$box xMax]
        set outward 1
        block_box $edge [$box yMin] [expr {$edge + $pin_room}] [$box yMax] reserved
    }
    lappend pin_edges [list [$macro getName] $edge $outward [$box yMin] [$box yMax]]
}

# dsp_clk trunk, sampled every micrometre
set die [$block getDieArea]
set trunk_end_x [expr {round(5.0 * [$die dx] / 12)}]
set trunk_end_y [expr {round(5.0 * [$die dy] / 12)}]
set clock_pin [[lindex [[$block findBTerm dsp_clk] getBPins] 0] getBBox]
set trunk_start_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set trunk_start_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set trunk_length [expr {hypot($trunk_end_x - $trunk_start_x, $trunk_end_y - $trunk_start_y)}]
set samples [expr {int(ceil($trunk_length / $units))}]
for {set sample 0} {$sample <= $samples} {incr sample} {
    set x [expr {round($trunk_start_x + ($trunk_end_x - $trunk_start_x) * $sample / double($samples))}]
    set y [expr {round($trunk_start_y + ($trunk_end_y - $trunk_start_y) * $sample / double($samples))}]
    block_box [expr {$x - $trunk_half_width}] [expr {$y - $trunk_half_width}] \
              [expr {$x + $trunk_half_width}] [expr {$y + $trunk_half_width}]
}

# -----------------------------------------------------------------------------
# Cluster places
# -----------------------------------------------------------------------------

set row_widths {}
foreach cluster_row $cluster_rows {
    set width 0
    foreach cell $cluster_row {
        regexp {^(.*)_[0-9]+$} $cell -> kind
        incr width [[$db findMaster [dict get $spare_masters $kind]] getWidth]
    }
    lappend row_widths $width
}
set cluster_width  [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]
set cluster_extent [expr {($cluster_width + $cluster_height) / 2}]

# A register within the coverage of a cluster's centre is within reach of
# every cell of it. Diamonds round the lattice's points tile the plane, and
# their radius is 1 um less than the coverage, so that a cluster may move by
# up to 1 um off its point, round a tap cell for one. Clusters are added
# where a register is still out of reach.
set coverage       [expr {$reach - $cluster_extent}]
set lattice_slack  $units
set lattice_radius [expr {$coverage - $lattice_slack}]

set spots {}
proc add_spot {x y limit {use_reserved 0}} {
    set spot [find_spot $x $y $::row_widths $limit $use_reserved]
    if {![llength $spot]} {
        return 0
    }
    lassign $spot x_low y_low
    block_box $x_low $y_low [expr {$x_low + $::cluster_width}] [expr {$y_low + $::cluster_height}]
    lappend ::spots $spot
    return 1
}

proc spot_centre {spot} {
    lassign $spot x_low y_low
    return [list [expr {$x_low + $::cluster_width / 2}] [expr {$y_low + $::cluster_height / 2}]]
}

proc near_a_spot {x y distance} {
    foreach spot $::spots {
        lassign [spot_centre $spot] centre_x centre_y
        if {abs($centre_x - $x) + abs($centre_y - $y) <= $distance} {
            return 1
        }
    }
    return 0
}

# SRAM pin edges: outside the pin room at the middle of the edge, or at an
# end of the edge where another macro lies beyond the room
foreach pin_edge $pin_edges {
    lassign $pin_edge name edge outward y_low y_high
    set room_x [expr {$edge + $outward * $pin_room / 2}]
    set clearance [expr {$cluster_height + $row_height}]
    set best {}
    set best_cost 1e30
    foreach target [list \
        [list [expr {$edge + $outward * ($pin_room + $cluster_width / 2 + $site_width)}] [expr {($y_low + $y_high) / 2}]] \
        [list $room_x [expr {$y_low - $clearance}]] \
        [list $room_x [expr {$y_high + $clearance}]]] {
        set spot [find_spot {*}$target $row_widths $reach]
        if {[llength $spot]} {
            lassign [spot_centre $spot] x y
            set cost [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [spot_centre $spot]
            }
        }
    }
    if {![llength $best]} {
        error "spare cells: no place near the pins of $name"
    }
    if {![near_a_spot {*}$best [expr {$reach / 2}]]} {
        add_spot {*}$best $site_width
        puts "spare cells: cluster at the pins of $name"
    }
}

# Port edges: one cluster inside the core at every run of pins on an edge, a
# run being at most twice the reach long. The RE pins over the DMRS SRAMs
# have no rows beneath, so a run's cluster goes to the free sites nearest its
# middle or either end.
set core [$block getCoreArea]
set port_points [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        # A pin is drawn across its edge
        set box [$bpin getBBox]
        if {[$box dx] > [$box dy]} {
            dict lappend port_points "x [$box xMin]" [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            dict lappend port_points "y [$box yMin]" [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set inset [expr {$units + $cluster_height}]
dict for {edge positions} $port_points {
    lassign $edge axis at
    set positions [lsort -integer $positions]
    set run_start [lindex $positions 0]
    set previous $run_start
    foreach position [concat $positions [list 1e15]] {
        if {$position - $run_start > 2 * $reach || $position == 1e15} {
            set best {}
            set best_cost 1e30
            foreach along [list [expr {($run_start + $previous) / 2}] $run_start $previous] {
                if {$axis eq "x"} {
                    set target [list [expr {min(max($at, [$core xMin] + $inset), [$core xMax] - $inset)}] $along]
                } else {
                    set target [list $along [expr {min(max($at, [$core yMin] + $inset), [$core yMax] - $inset)}]]
                }
                set spot [find_spot {*}$target $row_widths [expr {2 * $reach}]]
                if {[llength $spot]} {
                    lassign [spot_centre $spot] x y
                    set cost [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $x $y]
                    }
                }
            }
            if {![llength $best]} {
                error "spare cells: no place near the pins at $axis $at"
            }
            if {![near_a_spot {*}$best [expr {$reach / 2}]]} {
                add_spot {*}$best $site_width
            }
            set run_start $position
        }
        set previous $position
    }
}
puts "spare cells: [llength $spots] clusters at SRAM pins and port edges"

# Lattice, on the points that reach a register, and clusters for the
# registers that it leaves out of reach
set registers {}
foreach instance [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$instance getMaster] getName]]} {
        set box [$instance getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc out_of_reach {points} {
    set far {}
    foreach point $points {
        if {![near_a_spot {*}$point $::coverage]} {
            lappend far $point
        }
    }
    return $far
}

# Registers in square bins as wide as the coverage, for the lattice to skip
# points that reach none
set register_bins [dict create]
foreach point $registers {
    lassign $point x y
    dict lappend register_bins [list [expr {$x / $coverage}] [expr {$y / $coverage}]] $point
}

proc reaches_a_register {x y} {
    set column [expr {$x / $::coverage}]
    set row    [expr {$y / $::coverage}]
    foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
        foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![dict exists $::register_bins [list $i $j]]} {
                continue
            }
            foreach point [dict get $::register_bins [list $i $j]] {
                lassign $point register_x register_y
                if {abs($register_x - $x) + abs($register_y - $y) <= $::coverage} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc lay_lattice {phase} {
    set core [[ord::get_db_block] getCoreArea]
    set placed 0
    set row_index 0
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $::lattice_radius} {
        set offset [expr {$phase + ($row_index % 2) * $::lattice_radius}]
        for {set x [expr {[$core xMin] + $offset}]} {$x <= [$core xMax]} {incr x [expr {2 * $::lattice_radius}]} {
            if {[reaches_a_register $x $y] && ![near_a_spot $x $y [expr {$::lattice_radius / 2}]]
                && [add_spot $x $y $::lattice_slack]} {
                incr placed
            }
        }
        incr row_index
    }
    return $placed
}

# Each added cluster goes where it reaches the most registers still out of
# reach
proc reach_registers {} {
    set uncovered [out_of_reach $::registers]
    set added 0
    while {[llength $uncovered]} {
        set best_count 0
        foreach candidate $uncovered {
            lassign $candidate candidate_x candidate_y
            set count 0
            foreach point $uncovered {
                lassign $point x y
                if {abs($x - $candidate_x) + abs($y - $candidate_y) <= $::coverage} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                lassign $candidate best_x best_y
            }
        }
        set limit [expr {$::reach / 2}]
        if {![add_spot $best_x $best_y $limit] && ![add_spot $best_x $best_y $limit 1]} {
            error [format "spare cells: no place within reach of the register at (%.2f, %.2f)" \
                       [expr {$best_x / double($::units)}] [expr {$best_y / double($::units)}]]
        }
        set before [llength $uncovered]
        set uncovered [out_of_reach $uncovered]
        if {[llength $uncovered] == $before} {
            error [format "spare cells: no cluster reaches the register at (%.2f, %.2f)" \
                       [expr {$best_x / double($::units)}] [expr {$best_y / double($::units)}]]
        }
        incr added
    }
    return $added
}

# The lattice is laid at eight phases along x, and the one needing the
# fewest clusters is kept. Tap cells stand in columns about as far apart as
# the lattice's points, so the phase decides how many points they block.
set start_blocked $blocked
set start_spots   $spots
set best_total 1e30
for {set step 0} {$step < 8} {incr step} {
    set blocked $start_blocked
    set spots   $start_spots
    set phase   [expr {$step * $lattice_radius / 4}]
    set lattice [lay_lattice $phase]
    set added   [reach_registers]
    puts [format "spare cells: lattice phase %.2f um, %d clusters on the lattice, %d added for registers out of reach" \
              [expr {$phase / double($units)}] $lattice $added]
    if {$lattice + $added < $best_total} {
        set best_total   [expr {$lattice + $added}]
        set best_blocked $blocked
        set best_spots   $spots
        set best_phase   $phase
    }
}
set blocked $best_blocked
set spots   $best_spots
puts [format "spare cells: lattice phase %.2f um kept, %d clusters in all" \
          [expr {$best_phase / double($units)}] [llength $spots]]

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Numbered from the bottom row up, left to right
set spots [lsort -integer -index 0 $spots]
set spots [lsort -integer -index 1 $spots]
set number_width [expr {max(2, [string length [llength $spots]])}]
set number 0
set spare_count 0
foreach spot $spots {
    lassign $spot x_low y_low
    set prefix [format "spare_c%0*d" $number_width $number]
    set tie_net [odb::dbNet_create $block "${prefix}_tie_net"]
    set row_y $y_low
    foreach cluster_row $cluster_rows {
        set x $x_low
        foreach cell $cluster_row {
            regexp {^(.*)_[0-9]+$} $cell -> kind
            set instance [odb::dbInst_create $block [$db findMaster [dict get $spare_masters $kind]] "${prefix}_$cell"]
            set x [place_cell $instance $x $row_y]
            foreach iterm [$instance getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isInputSignal] || $kind eq "tie_low"} {
                    $iterm connect $tie_net
                }
            }

            # The tree builder stops on a dont_touch flop whose clock pin it
            # reconnects (ODB-0370). A spare flop's clock pin is tied, off
            # every clock net, so the flops are dont_touch too (run P16).
            $instance setDoNotTouch 1
            incr spare_count
        }
        incr row_y $row_height
    }
    $tie_net setDoNotTouch 1
    incr number
}
puts "spare cells: $number clusters, $spare_count cells"

# -----------------------------------------------------------------------------
# Revision tie pairs
# -----------------------------------------------------------------------------

# Each bit of the metal revision has a tie-high and a tie-low cell, one of
# which drives the bit's read logic. The pair goes side by side, tie-high on
# the left, in the free sites nearest that load.
set pairs [dict create]
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[string match *u_metal_revision* $name]
        && [regexp {^TIE(HI|LO)} [[$instance getMaster] getName] -> level]} {
        regsub {[./][^./]*$} $name {} bit
        dict set pairs $bit $level $instance
    }
}
if {![dict size $pairs]} {
    error "spare cells: no revision tie cells under u_metal_revision"
}
foreach bit [lsort -dictionary [dict keys $pairs]] {
    set pair [dict get $pairs $bit]
    if {![dict exists $pair HI] || ![dict exists $pair LO]} {
        error "spare cells: revision bit $bit lacks its tie-high or tie-low cell"
    }
    set high [dict get $pair HI]
    set low  [dict get $pair LO]

    set load NULL
    foreach tie [list $high $low] {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        set load [$other getInst]
                    }
                }
            }
        }
    }
    if {$load eq "NULL"} {
        error "spare cells: revision bit $bit drives no logic"
    }

    set box [$load getBBox]
    set widths [list [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]]
    set spot [find_spot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                  $widths $reach]
    if {![llength $spot]} {
        error "spare cells: no place near the load of revision bit $bit"
    }
    lassign $spot x y
    block_box $x $y [expr {$x + [lindex $widths 0]}] [expr {$y + $row_height}]
    set x [place_cell $high $x $y]
    place_cell $low $x $y
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    puts [format "revision bit %s: ties at (%.3f, %.3f) beside %s" $bit \
              [expr {[lindex $spot 0] / double($units)}] [expr {$y / double($units)}] [$load getName]]
}
