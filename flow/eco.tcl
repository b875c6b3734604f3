# =============================================================================
# eco.tcl
# Timing ECO round on the routed database
# =============================================================================

# Usage, in the flow's environment (make's run target or its vars.sh):
#   ECO_INPUT=6_final.odb ECO_SPEF=6_final.spef ECO_OUTPUT=6_1_fill.odb \
#   openroad -no_init -threads N -exit flow/eco.tcl

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CHEST_FLOW_DIR)/stage_report.tcl
source $::env(CHEST_FLOW_DIR)/clock_nets.tcl

set output      $::env(ECO_OUTPUT)
set output_root [file rootname $output]
file mkdir [file dirname $output] $::env(REPORTS_DIR)

# Libraries of both corners and the routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Constraints for the built tree
# SDC_FILE names no file outside the synthesis and floorplan stages, so the
# constraints come by a name of the project's own.
set ::clock_tree_built 1
source $::env(CHEST_SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics at each corner
# One SPEF serves both corners, as in the final report: the corners differ in
# their libraries only.
proc read_corner_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Extraction into a SPEF beside the database
proc extract_corner_parasitics {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
    read_corner_parasitics $spef
}

# Sign-off measures
# Setup at the slow corner, hold at both, slew over the libraries'
# limits at either.
proc report_eco {label} {
    report_stage $label
    set setup_failing [llength [find_timing_paths -path_delay max -scenes slow \
                                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set hold_failing  [llength [find_timing_paths -path_delay min -scenes fast \
                                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set slow_hold_failing [llength [find_timing_paths -path_delay min -scenes slow \
                                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts "eco $label: failing setup endpoints (slow) $setup_failing"
    puts "eco $label: failing hold endpoints (fast)  $hold_failing"
    puts "eco $label: failing hold endpoints (slow)  $slow_hold_failing"
    puts "eco $label: slew violations               [sta::max_slew_violation_count]"
    puts "eco $label: capacitance violations        [sta::max_capacitance_violation_count]"
    report_check_types -max_slew -max_capacitance -violators -digits 1
    report_checks -path_delay max -scenes slow -format full -digits 1
    report_checks -path_delay min -scenes fast -format full -digits 1
}

if {[env_var_exists_and_non_empty ECO_SPEF]} {
    read_corner_parasitics $::env(ECO_SPEF)
} else {
    extract_corner_parasitics ${output_root}_before.spef
}
report_eco before

# Placement before the edits
# Each net's signature holds its pins with their cells' masters, places and
# orientations, so that a net whose pins changed or moved differs after.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        lappend pins [list [$instance getName] [[$iterm getMTerm] getName] \
                          [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

remove_fillers

set signatures [dict create]
foreach net [signal_nets $block] {
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED"} {
        dict set masters [$instance getName] [[$instance getMaster] getName]
    }
}

global_route -start_incremental

# Port registers near the mean clock arrival
# Sign-off holds each register on a dsp_clk port path within 5% of the period
# (44.45 ps) of the registers' mean clock arrival, with the latencies that the
# constraints' own helper measures. A register more than 30 ps off is moved to
# the clock net of its own gating domain whose driver's arrival, with the
# wire to the register at about 0.3 ps/um, comes nearest the mean, within
# 60 um. Hold and setup are repaired after the move.
proc port_registers {} {
    set skipped {dsp_clk apb_clk dsp_rst_n apb_rst_n scan_en}
    set registers [dict create]
    foreach port [all_inputs] {
        if {[get_full_name $port] in $skipped} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set cell [get_cells -of_objects $pin]
            dict set registers [get_full_name $cell] $cell
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![get_property $pin is_port]} {
                set cell [get_cells -of_objects $pin]
                dict set registers [get_full_name $cell] $cell
            }
        }
    }
    return $registers
}

# A net that clocks an SRAM keeps only its SRAM
proc clocks_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc rehome_port_registers {clock corner limit_ps reach_um} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {1e12 * [dict get $means $corner]}]
    set latency [dict create]
    dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
            dict set latency [get_full_name [get_cells -of_objects $pin]] [expr {1e12 * [dict get $corners $corner]}]
        }
    }
    puts [format "eco: mean %s arrival at the %s corner %.1f ps" $clock $corner $mean]
    set moved 0
    dict for {name cell} [port_registers] {
        if {![dict exists $latency $name]} {
            continue
        }
        set arrival [dict get $latency $name]
        if {abs($arrival - $mean) <= $limit_ps} {
            continue
        }
        set instance  [sta::sta_to_db_inst $cell]
        set clock_pin [$instance findITerm CLK]
        set old_net   [$clock_pin getNet]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set domain    [clock_domain $old_net]
        set root      [$block findNet $domain]
        if {$root eq "NULL"} {
            set root [[[$block findInst $domain] findITerm GCLK] getNet]
        }
        set best_net  NULL
        set best_cost [expr {abs($arrival - $mean)}]
        foreach net [clock_branch_nets $root] {
            set driver [net_driver $net]
            if {$driver eq "NULL" || $net eq $old_net || [clocks_macro $net]} {
                continue
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($units)}]
            if {$distance > $reach_um} {
                continue
            }
            set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            set times [::clock_arrival::at_vertex [lindex [$driver_pin vertices] 0] rise 1]
            if {![dict exists $times $clock $corner]} {
                continue
            }
            set estimate [expr {1e12 * [dict get $times $clock $corner] + 0.3 * $distance + 2.0}]
            set cost [expr {abs($estimate - $mean) + 0.1 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_net $net
                set best_estimate $estimate
                set best_distance $distance
            }
        }
        if {$best_net eq "NULL"} {
            puts [format "eco: %s at %.1f ps keeps its clock net: none nearer the mean" $name $arrival]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best_net
        incr moved
        puts [format "eco: %s at %.1f ps moved from %s to %s, %.1f um away, estimated %.1f ps" \
                  $name $arrival [$old_net getName] [$best_net getName] $best_distance $best_estimate]
    }
    puts "eco: $moved port registers moved"
}

rehome_port_registers dsp_clk slow 30.0 60.0

# Repairs at both corners
# Slew is repaired to 20% under the limits. The reroute that follows moves
# wires on long nets: a repair to the limit itself left 6 far loads of one
# 44-load net in u_pilot_window at up to 324 ps at FF (run S5).
set ::env(SLEW_MARGIN) 20
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Legalisation of new and resized cells
# Every other cell is locked, so that the routed wiring around it stays.
set locked    {}
set unchanged [dict create]
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$instance getMaster] getName]} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
        dict set unchanged $name 1
    }
}
puts "eco: [llength $locked] cells locked, [expr {[dict size $masters] - [llength $locked]}] placed cells changed or removed"
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

set changed_nets {}
foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        lappend changed_nets $net
    }
}

# Nets of the changed cells' neighbours
# A cell beside a new or moved one keeps its old access points, and the
# router stopped on one of them (DRT-1231) in its second pass.
proc neighbour_nets {block changed_cells margin} {
    set rows [dict create]
    foreach instance [$block getInsts] {
        dict lappend rows [[$instance getBBox] yMin] $instance
    }
    set nets [dict create]
    foreach cell $changed_cells {
        set box [$cell getBBox]
        set low  [expr {[$box xMin] - $margin}]
        set high [expr {[$box xMax] + $margin}]
        foreach instance [dict get $rows [$box yMin]] {
            set other [$instance getBBox]
            if {[$other xMax] < $low || [$other xMin] > $high} {
                continue
            }
            foreach iterm [$instance getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return [dict values $nets]
}

set changed_cells {}
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && ![dict exists $unchanged [$instance getName]]} {
        lappend changed_cells $instance
    }
}
set neighbour_margin [expr {2 * [$block getDefUnits]}]
set destroyed 0
foreach net [concat $changed_nets [neighbour_nets $block $changed_cells $neighbour_margin]] {
    incr destroyed [destroy_wire $net]
}
puts "eco: [llength $changed_cells] cells changed, [llength $changed_nets] nets changed,\
      wires destroyed on $destroyed nets with their neighbours'"

# Routing of the changed nets
# Access points are found again for every cell, as the flow does before
# global routing: run E1 without this stopped in the router on a pin of an
# unchanged flop beside the new cells (DRT-1231).
set access_arguments {}
append_env_var access_arguments dbProcessNode -db_process_node 1
append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_arguments
global_route -end_incremental

set route_arguments $access_arguments
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$route_arguments

# Remaining violations and open nets
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
puts "eco: routing violations $violations"
if {$violations > 0} {
    error "eco: $violations routing violations remain"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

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

extract_corner_parasitics ${output_root}.spef
report_eco after
