# =============================================================================
# clock_tree.tcl
# Before the clock tree: wire estimate, trunk, gates, SRAM clocks
# =============================================================================

set block [ord::get_db_block]

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 and
# above, and M5's 19 ohm/um gives the tree builder shorter insertion delay.
set_wire_rc -clock -layer M5

# dsp_clk trunk
# The clock enters on the left edge and runs as a chain of tree buffers to
# the centre of the L's area, (5 W / 12, 5 H / 12), where the tree builder
# takes over with every former load of the port.
set trunk_spacing 40.0
set units [$block getDefUnits]
set die [$block getDieArea]
set centre_x [expr {round(5.0 * [$die dx] / 12)}]
set centre_y [expr {round(5.0 * [$die dy] / 12)}]
set port [$block findBTerm dsp_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set distance [expr {hypot($centre_x - $pin_x, $centre_y - $pin_y) / $units}]
set stages [expr {max(1, int(ceil($distance / $trunk_spacing)))}]
set trunk_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set port_net [$port getNet]
set loads {}
foreach iterm [$port_net getITerms] {
    lappend loads $iterm
}
set driven_net $port_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master "dsp_clk_trunk_$stage"]
    set trunk_net [odb::dbNet_create $block "dsp_clk_trunk_${stage}_net"]
    $trunk_net setSigType CLOCK
    [$buffer findITerm A] connect $driven_net
    [$buffer findITerm Y] connect $trunk_net
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($pin_x + $fraction * ($centre_x - $pin_x)) - [$trunk_master getWidth] / 2}]
    set y [expr {round($pin_y + $fraction * ($centre_y - $pin_y)) - [$trunk_master getHeight] / 2}]
    $buffer setLocation [expr {max($x, [[$block getCoreArea] xMin])}] $y
    $buffer setPlacementStatus PLACED
    set driven_net $trunk_net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven_net
}
puts [format "dsp_clk trunk: %d buffers over %.1f um to (%.1f, %.1f), %d loads moved to %s" \
          $stages $distance [expr {$centre_x / double($units)}] [expr {$centre_y / double($units)}] \
          [llength $loads] [$driven_net getName]]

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
