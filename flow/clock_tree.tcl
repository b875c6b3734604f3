# =============================================================================
# clock_tree.tcl
# Before the clock tree: wire estimate, gates, SRAM clocks
# =============================================================================

set block [ord::get_db_block]

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 and
# above, and M5's 19 ohm/um gives the tree builder shorter insertion delay.
set_wire_rc -clock -layer M5

# Clock gates to the centre of their registers
# A centre inside a macro or outside the core leaves the gate where the
# placer put it. Detailed placement then legalises the moved gates.
proc inside {box x y} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

set core [$block getCoreArea]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros [$instance getBBox]
    }
}
set moved 0
foreach instance [$block getInsts] {
    if {![string match ICG* [[$instance getMaster] getName]]} {
        continue
    }
    set gated_net [[$instance findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    set blocked [expr {![inside $core $centre_x $centre_y]}]
    foreach box $macros {
        if {[inside $box $centre_x $centre_y]} {
            set blocked 1
        }
    }
    if {$blocked} {
        puts "clock gate [$instance getName] stays: its registers centre on a macro"
        continue
    }
    set master [$instance getMaster]
    $instance setLocation [expr {$centre_x - [$master getWidth] / 2}] \
                          [expr {$centre_y - [$master getHeight] / 2}]
    incr moved
}
puts "clock gates moved to the centre of their registers: $moved"
detailed_placement

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, balanced apart from the
# registers, and clocks them well before their flops. Their clock pins are
# disconnected here and joined to the register tree once it is built
# (clock_tree_repair.tcl).
set ::sram_clock_nets {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set clock_pin [$instance findITerm clk]
    set clock_net [$clock_pin getNet]
    lappend ::sram_clock_nets [list [$instance getName] [$clock_net getName]]
    $clock_pin disconnect
    puts "SRAM [$instance getName] clock pin taken off [$clock_net getName]"
}
