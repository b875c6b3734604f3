# =============================================================================
# clock_tree_repair.tcl
# After the clock tree: SRAM clocks, port budgets, Vt, repair
# =============================================================================

source $::env(CHEST_FLOW_DIR)/stage_report.tcl
source $::env(CHEST_FLOW_DIR)/clock_nets.tcl

set block [ord::get_db_block]

# SRAM clocks onto the register tree
# Each SRAM's clock gate is joined, through a tree buffer beside it, to a net
# of its old clock's tree, below no clock gate, whose SRAM arrival comes
# nearest the registers' mean. The net can lie 150 um away, and in a trial
# run its wire gave the gate's clock pin 145 ps of slew at SS, so the
# buffer takes the wire. The estimate for a net is the driver's arrival, the
# wire at about 0.3 ps/um, and the delay from the buffer's input to the
# SRAM's clock pin, measured with each buffer on the gate's old net. It
# missed by up to 50 ps in trial runs, so up to six nets are tried and timed
# in turn, each chosen by the estimate moved by the mean miss of the nets
# tried before. A net already taken by another SRAM's buffer is left out,
# since a second long wire slows the first SRAM.
proc join_sram_clock {name net_name target gate_delay taken} {
    set block    [ord::get_db_block]
    set units    [$block getDefUnits]
    set gate_pin [sram_gate_input $name]
    set sram_pin [sram_clock_pin $name]
    lassign [$gate_pin getAvgXY] found pin_x pin_y

    # Estimates
    set candidates {}
    foreach net [clock_branch_nets [$block findNet $net_name]] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$net getName] in $taken} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($units)}]
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set estimate [expr {[get_property $driver_pin arrival_max_rise] + 0.3 * $distance + $gate_delay}]
        dict set candidates [$net getName] [list $distance $estimate]
    }

    # Trials
    set best_net  NULL
    set best_miss 1e30
    set misses    {}
    for {set trial 0} {$trial < 6 && [dict size $candidates] && $best_miss > 5.0} {incr trial} {
        set correction [expr {[llength $misses] ? [tcl::mathop::+ {*}$misses] / [llength $misses] : 0.0}]
        set chosen NULL
        set chosen_cost 1e30
        dict for {candidate values} $candidates {
            lassign $values distance estimate
            set cost [expr {abs($estimate + $correction - $target) + 0.1 * $distance}]
            if {$cost < $chosen_cost} {
                set chosen $candidate
                set chosen_cost $cost
            }
        }
        lassign [dict get $candidates $chosen] distance estimate
        dict unset candidates $chosen
        $gate_pin connect [$block findNet $chosen]
        estimate_parasitics -placement
        set arrival [get_property $sram_pin arrival_max_rise]
        $gate_pin disconnect
        lappend misses [expr {$arrival - $estimate}]
        puts [format "SRAM clock gate %s on %s, %.1f um away: estimated %.1f ps, timed %.1f ps" \
                  $name $chosen $distance [expr {$estimate + $correction}] $arrival]
        if {abs($arrival - $target) < $best_miss} {
            set best_miss [expr {abs($arrival - $target)}]
            set best_net $chosen
        }
    }
    $gate_pin connect [$block findNet $best_net]
    puts [format "SRAM clock gate %s joined to %s, %.1f ps from the mean" $name $best_net $best_miss]
    return $best_net
}

# A later join can move an earlier SRAM's arrival, by 29 ps in a trial run,
# and the joins moved the registers' mean by 4 to 9 ps, so an SRAM that then
# lies more than 10 ps from the new mean is joined once more.
proc join_sram_clocks {} {
    set block  [ord::get_db_block]
    set target [mean_clock_arrival dsp_clk slow]
    puts [format "registers' mean clock arrival at the slow corner: %.1f ps" $target]

    # Buffers beside the gates
    set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
    foreach entry $::sram_clock_nets {
        lassign $entry name net_name
        set gate    [$block findInst $name]
        set wrapper [lindex [split $name /] 0]
        set buffer  [odb::dbInst_create $block $buffer_master "${wrapper}_clock_gate_buffer"]
        set stub    [odb::dbNet_create $block "${wrapper}_clock_gate_net"]
        $stub setSigType CLOCK
        [$buffer findITerm Y] connect $stub
        [$gate findITerm CLK] connect $stub
        $buffer setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$block findNet $net_name]
    }

    # Buffer to SRAM delay
    estimate_parasitics -placement
    set gate_delay {}
    foreach entry $::sram_clock_nets {
        set name [lindex $entry 0]
        set input [sram_gate_input $name]
        dict set gate_delay $name [expr {[get_property [sram_clock_pin $name] arrival_max_rise]
                                         - [get_property [get_pins "[[$input getInst] getName]/A"] arrival_max_rise]}]
        $input disconnect
    }

    # Joins
    set taken {}
    foreach entry $::sram_clock_nets {
        lassign $entry name net_name
        dict set taken $name [join_sram_clock $name $net_name $target [dict get $gate_delay $name] \
                                  [dict values $taken]]
    }
    estimate_parasitics -placement
    set target [mean_clock_arrival dsp_clk slow]
    puts [format "registers' mean clock arrival at the slow corner once joined: %.1f ps" $target]
    foreach entry $::sram_clock_nets {
        lassign $entry name net_name
        set arrival [get_property [sram_clock_pin $name] arrival_max_rise]
        if {abs($arrival - $target) <= 10.0} {
            continue
        }
        puts [format "SRAM clock gate %s: %.1f ps from the mean once all are joined" $name [expr {$arrival - $target}]]
        [sram_gate_input $name] disconnect
        set others [dict values [dict remove $taken $name]]
        dict set taken $name [join_sram_clock $name $net_name $target [dict get $gate_delay $name] $others]
        estimate_parasitics -placement
    }
}

# Input of the tree buffer that clocks an SRAM's gate
proc sram_gate_input {gate_name} {
    set block [ord::get_db_block]
    set net [[[$block findInst $gate_name] findITerm CLK] getNet]
    return [[[net_driver $net] getInst] findITerm A]
}

# SRAM clock pin behind a gate, through its buffer
proc sram_clock_pin {gate_name} {
    set block [ord::get_db_block]
    set net [[[$block findInst $gate_name] findITerm GCLK] getNet]
    foreach branch [clock_branch_nets $net] {
        foreach iterm [$branch getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    error "no SRAM behind $gate_name"
}

# SRAM clock arrivals and gate enable slacks
proc report_sram_clocks {} {
    puts [format "registers' mean clock arrival at the slow corner: %.1f ps, at the fast corner: %.1f ps" \
              [mean_clock_arrival dsp_clk slow] [mean_clock_arrival dsp_clk fast]]
    foreach entry $::sram_clock_nets {
        set name [lindex $entry 0]
        set sram_pin [sram_clock_pin $name]
        set enable [get_pins $name/ENA]
        puts [format "SRAM %s clock arrival %.1f ps, gate %s clock arrival %.1f ps, enable slack setup %.1f ps, hold %.1f ps" \
                  [get_full_name $sram_pin] [get_property $sram_pin arrival_max_rise] $name \
                  [get_property [get_pins $name/CLK] arrival_max_rise] \
                  [get_property $enable slack_max] [get_property $enable slack_min]]
    }
}

# Balancing chains trimmed to the registers' mean arrival
# The tree builder balances the ungated registers against the gated
# subtrees with a chain of delay buffers (delaybuf_*) from the trunk, and
# some gated subtrees against each other with shorter ones. On F2 the long
# chain put the ungated registers 22 ps after the others' mean on this
# stage's estimate and 53 ps after it once routed, because the chain is
# buffer delay that routing does not shorten while the wires of the rest of
# the tree get faster. The routing shift, 31 ps there, is taken as 12.5% of a
# chain's delay. Chain buffers are taken out one at a time while that brings
# the registers behind one nearer the others' mean less the routing shift of
# the chain below it.
set ::chain_routing_shift 0.125
# On E12 and E13 the trim took three buffers out ahead of the Gold
# generator's clock gate, since later registers behind the same buffers
# pulled the group's mean up, and its 190 registers arrived 41.6 ps before
# the registers' mean once routed, which set the block's clock skew (70.7 ps
# against 56.3 ps in release 1.1). A buffer is therefore also judged by the
# earliest gating domain behind it, which may end at most this far before
# the others' mean.
set ::chain_domain_tolerance 10.0

# Each register behind a net, with the clock gate nearest above it (its
# gating domain), or the empty name where it has none below the net.
proc registers_behind {net} {
    set found {}
    set frontier [list [list $net {}]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net domain
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {[string match BUF* $master] || [string match ICG* $master]} {
                    set below $domain
                    if {[string match ICG* $master]} {
                        set below [$instance getName]
                    }
                    foreach output [$instance getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] $below]
                        }
                    }
                } else {
                    dict set found [$instance getName] $domain
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The registers behind a chain buffer against all others: the mean arrival
# of the group less the others' mean, then the same for each gating domain
# of the group, as a dictionary from domain to excess.
proc chain_excess {clock chain_buffer} {
    set behind [registers_behind [[$chain_buffer findITerm Y] getNet]]
    set inside 0.0
    set inside_count 0
    set outside 0.0
    set outside_count 0
    set domain_sum {}
    set domain_count {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [[sta::sta_to_db_pin $pin] getInst]
        if {[[$instance getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set name [$instance getName]
        if {[dict exists $behind $name]} {
            set inside [expr {$inside + $arrival}]
            incr inside_count
            set domain [dict get $behind $name]
            dict set domain_sum $domain [expr {[dict_value $domain_sum $domain] + $arrival}]
            dict set domain_count $domain [expr {[dict_value $domain_count $domain] + 1}]
        } else {
            set outside [expr {$outside + $arrival}]
            incr outside_count
        }
    }
    if {$inside_count == 0 || $outside_count == 0} {
        return [list 0.0 {}]
    }
    set outside_mean [expr {$outside / $outside_count}]
    set domains {}
    dict for {domain sum} $domain_sum {
        dict set domains $domain [expr {$sum / [dict get $domain_count $domain] - $outside_mean}]
    }
    return [list [expr {$inside / $inside_count - $outside_mean}] $domains]
}

proc dict_value {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return 0
}

proc chain_end_arrival {chain_buffer} {
    set last $chain_buffer
    while {1} {
        set next NULL
        foreach iterm [[[$last findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [string match *delaybuf_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            return [get_property [sta::find_pin [$last getName]/Y] arrival_max_rise]
        }
        set last $next
    }
}

proc trim_balancing_chains {clock} {
    set block [ord::get_db_block]
    set trimmed 0
    while {1} {
        set chain_buffers {}
        foreach instance [$block getInsts] {
            if {[string match *delaybuf_*_$clock [$instance getName]]} {
                lappend chain_buffers $instance
            }
        }
        set removed NULL
        foreach candidate $chain_buffers {
            lassign [chain_excess $clock $candidate] excess domains
            set input [get_property [sta::find_pin [$candidate getName]/A] arrival_max_rise]
            set output [get_property [sta::find_pin [$candidate getName]/Y] arrival_max_rise]
            set step [expr {$output - $input}]
            set first $candidate
            while {1} {
                set driver [net_driver [[$first findITerm A] getNet]]
                if {$driver eq "NULL" || ![string match *delaybuf_* [[$driver getInst] getName]]} {
                    break
                }
                set first [$driver getInst]
            }
            set chain_start [get_property [sta::find_pin [$first getName]/A] arrival_max_rise]
            set shift [expr {$::chain_routing_shift * ([chain_end_arrival $candidate] - $chain_start)}]
            puts [format "%s: registers behind %s %.1f ps from the others' mean, routing shift %.1f ps, step %.1f ps" \
                      $clock [$candidate getName] $excess $shift $step]
            if {$step > 2 * ($excess + $shift)} {
                continue
            }
            # The mean of a group can hide an early gating domain behind a
            # later one: no buffer is taken out that would leave one domain
            # behind it earlier than the others' mean, after the routing
            # shift, by more than the trim's tolerance.
            set earliest ""
            set earliest_excess 0.0
            dict for {domain domain_excess} $domains {
                if {$earliest eq "" || $domain_excess < $earliest_excess} {
                    set earliest $domain
                    set earliest_excess $domain_excess
                }
            }
            if {$earliest_excess + $shift - $step < -$::chain_domain_tolerance} {
                puts [format "%s: %s kept, registers behind gate %s %.1f ps from the others' mean" \
                          $clock [$candidate getName] [expr {$earliest eq "" ? "(none)" : $earliest}] $earliest_excess]
                continue
            }
            set removed $candidate
            break
        }
        if {$removed eq "NULL"} {
            puts "$clock: $trimmed balancing buffers taken out"
            return
        }
        set upper [[$removed findITerm A] getNet]
        set lower [[$removed findITerm Y] getNet]
        foreach iterm [$lower getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $upper
            }
        }
        odb::dbInst_destroy $removed
        odb::dbNet_destroy $lower
        incr trimmed
        estimate_parasitics -placement
    }
}

# The mean clock arrival of each gating domain, against the clock's mean,
# with the spread of all register arrivals on this stage's estimate.
proc report_domain_arrivals {clock} {
    set root [[ord::get_db_block] findNet $clock]
    set domain_of [registers_behind $root]
    set sums {}
    set counts {}
    set all 0.0
    set count 0
    set low ""
    set high ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [[sta::sta_to_db_pin $pin] getInst]
        if {[[$instance getMaster] isBlock] || ![dict exists $domain_of [$instance getName]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set domain [dict get $domain_of [$instance getName]]
        dict set sums $domain [expr {[dict_value $sums $domain] + $arrival}]
        dict set counts $domain [expr {[dict_value $counts $domain] + 1}]
        set all [expr {$all + $arrival}]
        incr count
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    if {$count == 0} {
        puts "$clock: no registers found behind the clock's source net"
        return
    }
    set mean [expr {$all / $count}]
    set rows {}
    dict for {domain sum} $sums {
        lappend rows [list [expr {$sum / [dict get $counts $domain] - $mean}] [dict get $counts $domain] \
                          [expr {$domain eq "" ? "(no gate)" : $domain}]]
    }
    foreach row [lsort -real -index 0 $rows] {
        puts [format "%s domain %s: %d registers, %+.1f ps from the mean" $clock [lindex $row 2] [lindex $row 1] [lindex $row 0]]
    }
    puts [format "%s: %d registers, arrivals %.1f to %.1f ps, spread %.1f ps" $clock $count $low $high [expr {$high - $low}]]
}

# Registers on inner tree buffers
# The tree builder can leave a register on a buffer that otherwise drives
# buffers, one level above the leaves. On F2 one rotator register hung so and
# arrived 35 ps before the other registers of its gate, the earliest of the
# block. Such registers go to the nearest leaf net of their gating domain.
proc hang_registers_on_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    set inner {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                incr buffers
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {$buffers == 0 && [llength $registers]} {
            dict lappend leaves [clock_domain $net] $net
        } elseif {$buffers > 0 && [llength $registers]} {
            lappend inner [list $net $registers]
        }
    }
    set moved 0
    foreach entry $inner {
        lassign $entry net registers
        set domain [clock_domain $net]
        if {![dict exists $leaves $domain]} {
            continue
        }
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            set best NULL
            set best_distance 1e30
            foreach leaf [dict get $leaves $domain] {
                lassign [[net_driver $leaf] getAvgXY] found leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "%s moved from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] \
                      [$net getName] [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
        }
    }
    puts "registers moved from inner tree buffers to leaves: $moved"
}

# Distant registers on buffers of their own
# The tree builder hangs a register on the nearest leaf of its gate's tree,
# however far that is. Where a gate's registers lie in two groups apart, the
# smaller group ends up on the long wire of a leaf in the larger one. On E9
# the eight tag registers of each held kernel word sat 61 to 65 um from
# their leaf buffers and saw up to 57 ps of clock slew at TT, against at most
# 34 ps for every register within 40 um. Registers beyond that reach are
# gathered by gating domain into groups, and each group gets a tree buffer
# at its centre. The buffer is driven by the net that drove the old leaf
# buffer, so that its registers keep their depth in the tree.
proc buffer_distant_registers {reach} {
    set block  [ord::get_db_block]
    set units  [$block getDefUnits]
    set limit  [expr {$reach * $units}]
    set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

    # Distant registers by domain
    set distant {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            set register [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || ![$register isSequential] || [$register isBlock]
                || [string match ICG* [$register getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
                dict lappend distant [clock_domain $net] [list $iterm $x $y]
            }
        }
    }

    # Groups within half the reach of their first register
    set count 0
    dict for {domain registers} $distant {
        while {[llength $registers]} {
            lassign [lindex $registers 0] first first_x first_y
            set group {}
            set rest {}
            foreach entry $registers {
                lassign $entry iterm x y
                if {abs($x - $first_x) + abs($y - $first_y) <= $limit / 2} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set registers $rest

            # Parent net of the leaf that held most of the group
            set sum_x 0
            set sum_y 0
            set leaves {}
            foreach entry $group {
                lassign $entry iterm x y
                incr sum_x $x
                incr sum_y $y
                dict incr leaves [[$iterm getNet] getName]
            }
            set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
            set parent [[[[net_driver [$block findNet $leaf]] getInst] findITerm A] getNet]

            # Buffer at the group's centre
            set buffer [odb::dbInst_create $block $master "distant_clock_buffer_$count"]
            set output [odb::dbNet_create $block "distant_clock_net_$count"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $output
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] \
                                [expr {$centre_y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $output
            }
            puts [format "%s: %d registers from %s onto %s at (%.1f, %.1f), driven from %s" \
                      $domain [llength $group] $leaf [$buffer getName] \
                      [expr {$centre_x / double($units)}] [expr {$centre_y / double($units)}] \
                      [$parent getName]]
            incr count
        }
    }
    puts "buffers for registers more than $reach um from their leaf: $count"
}

# Port budgets from the built tree
# SDC_FILE is unset in this stage, so the constraints come by a name of the
# project's own.
set ::clock_tree_built 1
source $::env(CHEST_SDC_FILE)
estimate_parasitics -placement

trim_balancing_chains dsp_clk
trim_balancing_chains apb_clk
hang_registers_on_leaves
buffer_distant_registers 40
estimate_parasitics -placement
report_domain_arrivals dsp_clk
report_domain_arrivals apb_clk

# SRAM clocks, legalised beside their gates
join_sram_clocks
detailed_placement
global_connect
estimate_parasitics -placement
report_sram_clocks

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
report_sram_clocks
check_placement -verbose
