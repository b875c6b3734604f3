# =============================================================================
# detail_place.tcl
# After detailed placement: supplies joined, placement and constraints checked
# =============================================================================

set block [ord::get_db_block]
set problems {}

# Port, repair and scan buffers came after the power grid
global_connect

# Supplies
foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "[$instance getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "$net: $message"
    }
}

# Legal placement, macros included
if {[catch {check_placement -verbose} message]} {
    lappend problems "placement: $message"
}

# Every endpoint constrained, every input delayed, no register unclocked.
# The spare flops have their clock and data pins tied low, so those pins
# leave the report's lists, and no others do.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report

set spare_pin {^spare_c[0-9]+_dff_[0-9]+/(CLK|D)$}
set warnings {}
foreach line [split $report "\n"] {
    if {[string match Warning:* $line]} {
        lappend warnings [list $line {}]
    } elseif {[string trim $line] ne "" && [llength $warnings]} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
    }
}
set spare_pins 0
foreach warning $warnings {
    lassign $warning line items
    set others [lsearch -all -inline -not -regexp $items $spare_pin]
    incr spare_pins [expr {[llength $items] - [llength $others]}]
    if {![llength $items] || [llength $others]} {
        lappend problems "constraints: $line [llength $others] besides the spare flops, such as [lindex $others 0]"
    }
}
puts "check_setup: $spare_pins pins of spare flops left out"

if {[llength $problems]} {
    foreach problem [lrange $problems 0 20] {
        puts "ERROR $problem"
    }
    error "[llength $problems] problems after detailed placement"
}
