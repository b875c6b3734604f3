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

# Every endpoint constrained, every input delayed, no register unclocked
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report
foreach line [split $report "\n"] {
    if {[string match Warning:* $line]} {
        lappend problems "constraints: $line"
    }
}

if {[llength $problems]} {
    foreach problem [lrange $problems 0 20] {
        puts "ERROR $problem"
    }
    error "[llength $problems] problems after detailed placement"
}
