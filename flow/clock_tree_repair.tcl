# =============================================================================
# clock_tree_repair.tcl
# After the clock tree: SRAM clocks, port budgets, Vt, repair
# =============================================================================

source $::env(CHEST_FLOW_DIR)/stage_report.tcl
source $::env(CHEST_FLOW_DIR)/clock_nets.tcl

set block [ord::get_db_block]

# SRAM clocks onto the register tree
# Each SRAM gets a clock buffer beside its clock pin, fed from the net of its
# old clock's tree, below no clock gate, whose estimated arrival at the SRAM
# comes nearest the registers' mean arrival: the driver's arrival, the wire
# at about 0.3 ps/um and the buffer's own 25 ps. The nearest leaf alone can
# lie 150 um away and arrive 300 ps late.
proc join_sram_clocks {} {
    set block    [ord::get_db_block]
    set units    [$block getDefUnits]
    set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
    set target   [mean_clock_arrival dsp_clk slow]
    puts [format "registers' mean clock arrival at the slow corner: %.1f ps" $target]
    foreach entry $::sram_clock_nets {
        lassign $entry name net_name
        set instance  [$block findInst $name]
        set clock_pin [$instance findITerm clk]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set best_net  [$block findNet $net_name]
        set best_cost 1e30
        foreach net [clock_branch_nets [$block findNet $net_name]] {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($units)}]
            set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            set arrival [get_property $driver_pin arrival_max_rise]
            set estimate [expr {$arrival + 0.3 * $distance + 25.0}]
            set cost [expr {abs($estimate - $target) + 0.1 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_net $net
                set best_estimate $estimate
                set best_distance $distance
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "${net_name}_sram_buffer_[llength [$block getInsts]]"]
        set stub   [odb::dbNet_create $block "[$buffer getName]_net"]
        $stub setSigType CLOCK
        [$buffer findITerm A] connect $best_net
        [$buffer findITerm Y] connect $stub
        $clock_pin connect $stub
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "SRAM %s clocked from %s by %s, %.1f um away, estimated arrival %.1f ps" \
                  $name [$best_net getName] [$buffer getName] $best_distance $best_estimate]
    }
}

# Port budgets from the built tree
# SDC_FILE is unset in this stage, so the constraints come by a name of the
# project's own.
set ::clock_tree_built 1
source $::env(CHEST_SDC_FILE)
estimate_parasitics -placement

# SRAM clocks, legalised beside their pins
join_sram_clocks
detailed_placement
global_connect
estimate_parasitics -placement
foreach entry $::sram_clock_nets {
    set pin [get_pins [lindex $entry 0]/clk]
    puts [format "SRAM %s clock arrival %.1f ps" [lindex $entry 0] [get_property $pin arrival_max_rise]]
}

report_stage "clock tree, before repair"

# Threshold voltage recovery
# Master swaps leave the estimated parasitics stale (EST-0104).
recover_threshold_voltage $::env(SLVT_SHARE_TARGET) $::env(VT_RECOVERY_MARGIN)
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Repair can choose SLVT again
recover_threshold_voltage $::env(SLVT_SHARE_TARGET) $::env(VT_RECOVERY_MARGIN)
estimate_parasitics -placement

report_stage "clock tree, after repair"
check_placement -verbose
