# =============================================================================
# clock_balance.tcl
# dsp_clk gating domains balanced on extracted parasitics
# =============================================================================

# Sourced by eco_round.tcl after global_route -start_incremental, with the
# extracted parasitics read at both corners. The step runs inside a
# procedure, because the round keeps its own variables (block, masters,
# cells, signatures) at global level.
#
# Timing of an edited net is wrong in this session. A pin that joins a net
# annotated from the SPEF is timed at the driver's output, with neither its
# wire nor its load, and a pin that leaves such a net takes its node with
# it: u_re_input's gate, taken off its net and put back, lost 2.7 ps of
# wire and its driver 1.1 ps of delay. Every delay is therefore measured
# before the first edit, on the routed tree and on probe cells that hang off
# its nets (a pin outside the SPEF leaves the net's timing as it was), and
# the result of the edits is predicted from those measurements.

source $::env(CHEST_FLOW_DIR)/clock_nets.tcl

# Settings
# Each domain's mean must come within the tolerance of the target, and
# plans aim at half of it. Run E17 had a tolerance of 6 ps and ended with a
# spread of 42.1 ps. Run E18 edited a domain only where its lowest or
# highest register reached out of a 32 ps window around the target: its
# domain means then lay from 14.1 ps below the registers' mean to 18.1 ps
# above it, and the late launches into early captures cost 9.6 ps of setup
# at 833 ps and the spread ended at 47.9 ps.
#
# The target is the mean arrival of release 1.2's registers (reference,
# SS and FF in ps, by scripts/clock_domains.tcl on release 1.2's final
# database, run E15), since a top balanced for 1.2 clocks the block at that
# mean; with the reference empty, the mean found in the first round. Where
# the mean lies below the target by more than the aim, a chain of buffers
# goes into the common trunk, above the point where any two registers'
# clock paths part, so that common path pessimism removal takes its derate
# out of every register-to-register check.
array set ::clock_balance {
    clock      dsp_clk
    tolerance  4.0
    aim        2.0
    reference  {406.5 236.0}
    reach      50.0
    levels     2
    buffers    2
    flavours   {L R}
    sizes      {x2 x3 x4 x5 x6f x8 x10 x12}
    probe_load 2.0
}

# Rising clock arrival at a pin at one corner, in ps
proc balance_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]
            && $scene eq $corner && $clock eq $::clock_balance(clock)} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$found eq "" || $time > $found} {
                set found $time
            }
        }
    }
    $paths finish
    if {$found eq ""} {
        error "clock_balance: no $corner arrival of $::clock_balance(clock) at [get_full_name $pin]"
    }
    return $found
}

proc balance_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_balance: timer has no pin $name"
    }
    return $pin
}

proc balance_arrivals {iterm} {
    set pin [balance_sta_pin $iterm]
    return [dict create slow [balance_arrival $pin slow] fast [balance_arrival $pin fast]]
}

proc balance_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "clock_balance: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
    }
    return [list $x $y]
}

proc balance_distance {from to} {
    lassign [balance_location $from] from_x from_y
    lassign [balance_location $to] to_x to_y
    set units [[ord::get_db_block] getDefUnits]
    return [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($units)}]
}

# Clock input of a tree cell: A of a buffer, CLK of a clock gate
proc balance_clock_input {instance} {
    foreach name {A CLK} {
        set iterm [$instance findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "clock_balance: [$instance getName] ([[$instance getMaster] getName]) has no clock input"
}

proc balance_output {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_balance: [$instance getName] has no output"
}

proc balance_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc balance_is_gate {instance} {
    return [string match ICG* [[$instance getMaster] getName]]
}

proc balance_is_buffer {instance} {
    return [string match BUF* [[$instance getMaster] getName]]
}

# Nets from a pin's net up to the clock port
proc balance_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend path [$net getName]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set net [[balance_clock_input [$driver getInst]] getNet]
    }
    return $path
}

# Domains below a net, not through clock gates: a gate's name, UNGATED for
# ungated registers, a macro's name
proc balance_below {net ungated memo_name} {
    upvar 1 $memo_name memo
    set name [$net getName]
    if {[dict exists $memo $name]} {
        return [dict get $memo $name]
    }
    set below {}
    foreach iterm [balance_loads $net] {
        set instance [$iterm getInst]
        if {[balance_is_gate $instance]} {
            lappend below [$instance getName]
        } elseif {[balance_is_buffer $instance]} {
            set output [[balance_output $instance] getNet]
            if {$output ne "NULL"} {
                lappend below {*}[balance_below $output $ungated memo]
            }
        } elseif {[[$instance getMaster] isBlock]} {
            lappend below [$instance getName]
        } else {
            lappend below $ungated
        }
    }
    set below [lsort -unique $below]
    dict set memo $name $below
    return $below
}

# Fit of wire delay against distance, a L + b L^2, by corner
proc balance_fit {points} {
    set s2 0.0; set s3 0.0; set s4 0.0; set t1 0.0; set t2 0.0
    foreach point $points {
        lassign $point length delay
        set s2 [expr {$s2 + $length ** 2}]
        set s3 [expr {$s3 + $length ** 3}]
        set s4 [expr {$s4 + $length ** 4}]
        set t1 [expr {$t1 + $length * $delay}]
        set t2 [expr {$t2 + $length ** 2 * $delay}]
    }
    set determinant [expr {$s2 * $s4 - $s3 * $s3}]
    if {abs($determinant) < 1e-9} {
        error "clock_balance: wire delay fit is singular over [llength $points] points"
    }
    set linear    [expr {($t1 * $s4 - $t2 * $s3) / $determinant}]
    set quadratic [expr {($s2 * $t2 - $s3 * $t1) / $determinant}]
    set squares 0.0
    foreach point $points {
        lassign $point length delay
        set squares [expr {$squares + ($delay - $linear * $length - $quadratic * $length ** 2) ** 2}]
    }
    return [list $linear $quadratic [expr {sqrt($squares / [llength $points])}]]
}

proc balance_wire {model corner length} {
    lassign [dict get $model $corner] linear quadratic
    return [expr {$linear * $length + $quadratic * $length ** 2}]
}

proc balance_net_capacitance {net} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "clock_balance: timer has no net [$net getName]"
    }
    return [sta::capacitance_sta_ui [$sta_net capacitance [sta::find_scene slow] max]]
}

proc balance_pin_capacitance {master term} {
    set ports [get_lib_pins -quiet */$master/$term]
    if {![llength $ports]} {
        error "clock_balance: no Liberty pin $master/$term"
    }
    return [get_property [lindex $ports 0] capacitance]
}

proc balance_output_mterm {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            return $mterm
        }
    }
    error "clock_balance: master [$master getName] has no output"
}

proc balance_probe_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "clock_balance: probe net $name exists already"
    }
    return $net
}

# Probe nets are unloaded before they go, so that a later net that takes
# the same object does not inherit the load.
proc balance_probe_remove {cells nets} {
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $nets {
        set_load 0 [get_nets [$net getName]]
        odb::dbNet_destroy $net
    }
}

# Probes of one tree net
# A copy of the net's driver hangs off the driver's input net and drives a
# net of its own. For each run {LOAD CHAIN GATE}, that net carries LOAD fF,
# and with GATE a chain of buffer masters and a copy of the domain's root
# cell hang from it; the copy's output carries the root cell's own load.
# Returns for each run the driver copy's delay by corner (drive) and, with
# GATE, the delay from its output to the root copy's output (gate).
# A probe's pin has no node in the input net's parasitics. One such pin
# stays on that net through the runs, and the timing is renewed in full
# once all probes are gone.
proc balance_probe {net root runs} {
    set block    [ord::get_db_block]
    set database [ord::get_db]
    set driver   [net_driver $net]
    if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
        error "clock_balance: probe net [$net getName] is not driven by a buffer"
    }
    set driver_master [[$driver getInst] getMaster]
    set input [balance_clock_input [$driver getInst]]
    set root_instance [$root getInst]
    set root_master   [$root_instance getMaster]
    set root_output   [balance_output $root_instance]
    set root_load     [balance_net_capacitance [$root_output getNet]]
    set root_out_term [[$root_output getMTerm] getName]

    set copy [odb::dbInst_create $block $driver_master clock_balance_probe_driver]
    set copy_input [$copy findITerm [[$input getMTerm] getName]]
    $copy_input connect [$input getNet]
    set copy_pin_in  [balance_sta_pin $copy_input]
    set results {}
    foreach run $runs {
        lassign $run load chain gate
        set cells {}
        set nets  {}
        set source [balance_probe_net $block clock_balance_probe_net]
        lappend nets $source
        [balance_output $copy] connect $source
        set loads [list $source $load]
        set stages [expr {$gate ? [concat $chain [list [$root_master getName]]] : {}}]
        for {set stage 0} {$stage < [llength $stages]} {incr stage} {
            set master [$database findMaster [lindex $stages $stage]]
            set cell [odb::dbInst_create $block $master "clock_balance_probe_$stage"]
            set last [expr {$stage == [llength $stages] - 1}]
            set sink [balance_probe_net $block "clock_balance_probe_net_$stage"]
            lappend cells $cell
            lappend nets $sink
            [$cell findITerm [expr {$last ? [[$root getMTerm] getName] : "A"}]] connect $source
            [balance_output $cell] connect $sink
            lappend loads $sink [expr {$last ? $root_load : 0.0}]
            set source $sink
        }

        # A net's load is set once its pins are on it: set before, it was
        # lost.
        foreach {net_object load} $loads {
            set_load $load [get_nets [$net_object getName]]
        }
        sta::find_timing
        set start [dict create slow [balance_arrival $copy_pin_in slow] fast [balance_arrival $copy_pin_in fast]]
        set middle [balance_arrivals [balance_output $copy]]
        set result [dict create drive [dict create \
            slow [expr {[dict get $middle slow] - [dict get $start slow]}] \
            fast [expr {[dict get $middle fast] - [dict get $start fast]}]]]
        if {$gate} {
            set end [balance_arrivals [$cell findITerm $root_out_term]]
            dict set result gate [dict create \
                slow [expr {[dict get $end slow] - [dict get $middle slow]}] \
                fast [expr {[dict get $end fast] - [dict get $middle fast]}]]
        }
        lappend results $result
        [balance_output $copy] disconnect
        balance_probe_remove $cells $nets
    }
    odb::dbInst_destroy $copy
    return $results
}

# Shift of every sink below a net, by corner
proc balance_event {events net shift} {
    foreach corner {slow fast} {
        set old [expr {[dict exists $events $net $corner] ? [dict get $events $net $corner] : 0.0}]
        dict set events $net $corner [expr {$old + [dict get $shift $corner]}]
    }
    return $events
}

proc balance_difference {after before} {
    return [dict create slow [expr {[dict get $after slow] - [dict get $before slow]}] \
                        fast [expr {[dict get $after fast] - [dict get $before fast]}]]
}

proc balance_event_sum {events path corner} {
    set sum 0.0
    foreach net $path {
        if {[dict exists $events $net $corner]} {
            set sum [expr {$sum + [dict get $events $net $corner]}]
        }
    }
    return $sum
}

proc balance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Pin that leaves a net when ROOT moves off it: the root itself, or the
# input of the highest buffer that would be left without loads, which goes
# with its net. CHANGES holds the loads that planned edits add to a net or
# take from it. Returns the pin, its net and the buffers taken out.
proc balance_leaving {root changes} {
    set pin $root
    set removed {}
    while {1} {
        set net [$pin getNet]
        set driver [net_driver $net]
        set loads [llength [balance_loads $net]]
        if {[dict exists $changes [$net getName]]} {
            incr loads [dict get $changes [$net getName]]
        }
        if {$loads > 1 || $driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
            return [list $pin $net $removed]
        }
        lappend removed [$driver getInst]
        set pin [balance_clock_input [$driver getInst]]
    }
}

# Chain of buffer masters put in front of a tree pin, placed on its cell
proc balance_insert_chain {block database root chain count_name} {
    upvar 1 $count_name count
    set descriptions {}
    set location [[$root getInst] getLocation]
    foreach master_name $chain {
        while {[$block findInst "clock_balance_buffer_$count"] ne "NULL"
               || [$block findNet "clock_balance_net_$count"] ne "NULL"} {
            incr count
        }
        set buffer [odb::dbInst_create $block [$database findMaster $master_name] "clock_balance_buffer_$count"]
        set output [odb::dbNet_create $block "clock_balance_net_$count"]
        $output setSigType CLOCK
        set input_net [$root getNet]
        $root disconnect
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output
        $root connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend descriptions "[$buffer getName] $master_name"
    }
    return $descriptions
}

proc balance_clock_domains {} {
    set block    [ord::get_db_block]
    set database [ord::get_db]
    set clock    $::clock_balance(clock)
    set round    [expr {[info exists ::eco_round] ? $::eco_round : 1}]

    # Clock, corners and port
    if {[sta::find_clock $clock] in {NULL ""}} {
        error "clock_balance: no clock $clock"
    }
    foreach corner {slow fast} {
        if {[sta::find_scene $corner] in {NULL ""}} {
            error "clock_balance: no $corner corner in this session"
        }
    }
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock_balance: no port $clock"
    }
    set port_net [[$port getNet] getName]

    # Buffer masters
    set buffer_masters {}
    foreach flavour $::clock_balance(flavours) {
        foreach size $::clock_balance(sizes) {
            set name "BUF${size}_ASAP7_75t_$flavour"
            set cells [get_lib_cells -quiet */$name]
            if {[$database findMaster $name] eq "NULL" || ![llength $cells]} {
                error "clock_balance: buffer master $name not found"
            }
            if {[get_property [lindex $cells 0] dont_use]} {
                error "clock_balance: buffer master $name is dont_use"
            }
            lappend buffer_masters $name
        }
    }

    # Clock sinks by domain
    sta::find_timing
    set domains {}
    set macros  {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set instance [$iterm getInst]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock_balance: [get_full_name $pin] has no net"
        }
        set arrival [balance_arrivals $iterm]
        set path [balance_path $iterm]
        if {[lindex $path end] ne $port_net} {
            error "clock_balance: the clock of [$instance getName] does not reach $port_net"
        }
        if {[[$instance getMaster] isBlock]} {
            lappend macros [list $iterm $arrival $path]
            continue
        }
        set domain [clock_domain $net]
        if {$domain ne $port_net} {
            set gate [$block findInst $domain]
            if {$gate eq "NULL" || ![balance_is_gate $gate]} {
                error "clock_balance: the clock of [$instance getName] traces to $domain, neither a clock gate nor $port_net"
            }
        }
        dict lappend domains $domain [list [dict get $arrival slow] [dict get $arrival fast] \
                                          [expr {[llength $path] - 1}]]
    }
    if {![dict size $domains]} {
        error "clock_balance: no registers on $clock"
    }

    # Target and spans
    set all_slow {}
    set all_fast {}
    set below_span 0.0
    set above_span 0.0
    dict for {domain entries} $domains {
        set slow [lsort -real [lmap entry $entries {lindex $entry 0}]]
        lappend all_slow {*}$slow
        lappend all_fast {*}[lmap entry $entries {lindex $entry 1}]
        set mean [balance_mean $slow]
        set below_span [expr {max($below_span, $mean - [lindex $slow 0])}]
        set above_span [expr {max($above_span, [lindex $slow end] - $mean)}]
    }
    set mean_slow [balance_mean $all_slow]
    set mean_fast [balance_mean $all_fast]
    set reference $::clock_balance(reference)
    if {[llength $reference] && ([llength $reference] != 2 || ![string is double -strict [lindex $reference 0]]
                                 || ![string is double -strict [lindex $reference 1]])} {
        error "clock_balance: the reference must give the slow and the fast mean in ps, not '$reference'"
    }
    if {$round > 1 && [info exists ::clock_balance_target]} {
        set target $::clock_balance_target
    } elseif {[llength $reference]} {
        set target [lindex $reference 0]
        set ::clock_balance_target $target
    } else {
        set target $mean_slow
        set ::clock_balance_target $target
    }
    puts [format "clock balance: round %d, %d registers, mean %.1f ps at SS and %.1f ps at FF, target %.1f ps, tolerance %.1f ps" \
              $round [llength $all_slow] $mean_slow $mean_fast $target $::clock_balance(tolerance)]
    puts [format "clock balance: domains reach %.1f ps below their mean and %.1f ps above, so the spread stays within %.1f ps at the tolerance" \
              $below_span $above_span [expr {2 * $::clock_balance(tolerance) + $below_span + $above_span}]]

    # Nets of the tree above the gates
    set tree_nets {}
    set frontier [list [$block findNet $port_net]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend tree_nets $net
            foreach iterm [balance_loads $net] {
                set instance [$iterm getInst]
                if {[balance_is_buffer $instance] && [[balance_output $instance] getNet] ne "NULL"} {
                    lappend next [[balance_output $instance] getNet]
                }
            }
        }
        set frontier $next
    }

    # Domain roots
    # A gated domain's root is its gate's clock pin. The ungated registers'
    # root is the input of the highest buffer that serves only them.
    set memo {}
    set roots {}
    dict for {domain entries} $domains {
        if {$domain ne $port_net} {
            set root [[$block findInst $domain] findITerm CLK]
            if {$root eq "NULL" || [$root getNet] eq "NULL"} {
                error "clock_balance: clock gate $domain has no clock net"
            }
        } else {
            set root NULL
            foreach net $tree_nets {
                set driver [net_driver $net]
                if {$driver eq "NULL" || [balance_below $net $port_net memo] ne [list $port_net]} {
                    continue
                }
                set input [balance_clock_input [$driver getInst]]
                if {[balance_below [$input getNet] $port_net memo] ne [list $port_net]} {
                    if {$root ne "NULL"} {
                        error "clock_balance: the ungated registers hang from two branches, [[$root getInst] getName] and [[$driver getInst] getName]"
                    }
                    set root $input
                }
            }
            if {$root eq "NULL"} {
                puts "clock balance: no buffer serves only the ungated registers, which cannot be moved"
            }
        }
        if {$root ne "NULL"} {
            foreach net [lrange [balance_path $root] 0 end-1] {
                set driver [net_driver [$block findNet $net]]
                if {$driver ne "NULL" && [balance_is_gate [$driver getInst]]} {
                    error "clock_balance: $domain lies below clock gate [[$driver getInst] getName], which the step does not handle"
                }
            }
        }
        dict set roots $domain $root
    }

    # Wire delay and capacitance of the routed tree
    # Every load of a tree net above the gates gives its distance from the
    # driver and its wire delay. Two-pin nets of 10 um and more give the
    # wire capacitance per um, as their median. One such net is enough: the
    # tree of run E22 had one above the gates, and the step stopped there
    # when it asked for three (E21's tree had four).
    set points {slow {} fast {}}
    set per_um {}
    foreach net $tree_nets {
        set driver [net_driver $net]
        set loads [balance_loads $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inner 1
        foreach iterm $loads {
            if {![balance_is_buffer [$iterm getInst]] && ![balance_is_gate [$iterm getInst]]} {
                set inner 0
            }
        }
        if {!$inner} {
            continue
        }
        set start [balance_arrivals $driver]
        foreach iterm $loads {
            set length [balance_distance $driver $iterm]
            set end [balance_arrivals $iterm]
            foreach corner {slow fast} {
                dict lappend points $corner [list $length [expr {[dict get $end $corner] - [dict get $start $corner]}]]
            }
            if {[llength $loads] == 1 && $length >= 10.0} {
                lappend per_um [expr {[balance_net_capacitance $net] / $length}]
            }
        }
    }
    if {[llength [dict get $points slow]] < 8 || [llength $per_um] < 1} {
        error "clock_balance: too few tree nets to measure wires: [llength [dict get $points slow]] loads, [llength $per_um] two-pin nets"
    }
    set wire_model {}
    foreach corner {slow fast} {
        lassign [balance_fit [dict get $points $corner]] linear quadratic rms
        dict set wire_model $corner [list $linear $quadratic]
        puts [format "clock balance: wire delay at %s %.4f ps/um L + %.6f ps/um2 L^2, %.2f ps rms over %d loads" \
                  $corner $linear $quadratic $rms [llength [dict get $points $corner]]]
    }
    set c_um [lindex [lsort -real $per_um] [expr {[llength $per_um] / 2}]]
    puts [format "clock balance: wire capacitance %.3f fF/um, median of %d two-pin tree nets" $c_um [llength $per_um]]

    # Domain state
    # path: nets from the root's net up to the port; direct: the domain's
    # own shift by corner, beside the events on its path
    set state {}
    set root_arrivals {}
    dict for {domain entries} $domains {
        set depths [lsort -integer [lmap entry $entries {lindex $entry 2}]]
        set root [dict get $roots $domain]
        dict set state $domain [dict create \
            sinks  [llength $entries] \
            depth  [list [lindex $depths 0] [lindex $depths end]] \
            mean   [dict create slow [balance_mean [lmap entry $entries {lindex $entry 0}]] \
                                fast [balance_mean [lmap entry $entries {lindex $entry 1}]]] \
            path   [expr {$root eq "NULL" ? {} : [balance_path $root]}] \
            direct {slow 0.0 fast 0.0} \
            plan   {} \
            edit   -]
        if {$root ne "NULL"} {
            dict set root_arrivals $domain [balance_arrivals $root]
        }
    }
    set events {}

    # Chains of one and two buffers
    set chains [list {}]
    foreach first $buffer_masters {
        lappend chains [list $first]
    }
    foreach first $buffer_masters {
        foreach second $buffer_masters {
            lappend chains [list $first $second]
        }
    }

    # Arrivals at the tree's drivers, before any probe
    set driver_arrivals {}
    foreach net $tree_nets {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            dict set driver_arrivals [$net getName] [balance_arrivals $driver]
        }
    }

    # Common trunk
    # The trunk is the run of single-load buffers from the port. Its last
    # buffer's input is the root of a chain that delays every register, SRAM
    # clock pin and port-facing register alike. The chain is chosen on
    # probes as a domain's is, for the least error at both corners.
    set trunk {}
    if {[llength $reference]} {
        set need_slow [expr {[lindex $reference 0] - $mean_slow}]
        set need_fast [expr {[lindex $reference 1] - $mean_fast}]
        puts [format "clock balance: mean %+.1f ps at SS and %+.1f ps at FF from the reference %.1f and %.1f ps" \
                  [expr {-$need_slow}] [expr {-$need_fast}] {*}$reference]
        if {$need_slow > $::clock_balance(aim)} {
            set trunk_root NULL
            set net [$block findNet $port_net]
            while {1} {
                set loads [balance_loads $net]
                if {[llength $loads] != 1 || ![balance_is_buffer [[lindex $loads 0] getInst]]} {
                    break
                }
                set load [lindex $loads 0]
                set driver [net_driver $net]
                if {$driver ne "NULL" && [balance_is_buffer [$driver getInst]]} {
                    set trunk_root $load
                }
                set net [[balance_output [$load getInst]] getNet]
            }
            if {$trunk_root eq "NULL"} {
                error "clock_balance: no trunk of two single-load buffers below $port_net to delay"
            }
            set trunk_net [$trunk_root getNet]
            set trunk_load [expr {[balance_net_capacitance $trunk_net]
                                  - [balance_pin_capacitance [[[$trunk_root getInst] getMaster] getName] A]}]
            set runs [list [list $trunk_load {} 1]]
            lappend runs {*}[lmap chain [lrange $chains 1 end] {list $trunk_load $chain 1}]
            set results [balance_probe $trunk_net $trunk_root $runs]
            set trunk_base [lindex $results 0]
            set options {}
            foreach run [lrange $runs 1 end] result [lrange $results 1 end] {
                set shift {}
                foreach corner {slow fast} {
                    dict set shift $corner [expr {[dict get $result drive $corner] + [dict get $result gate $corner]
                                                  - [dict get $trunk_base drive $corner] - [dict get $trunk_base gate $corner]}]
                }
                set score [expr {max(abs([dict get $shift slow] - $need_slow), abs([dict get $shift fast] - $need_fast))}]
                lappend options [dict create chain [lindex $run 1] shift $shift score $score \
                                     edits [llength [lindex $run 1]] root $trunk_root]
            }
            # The fewest buffers within the aim at both corners, else the
            # least error
            set within {}
            foreach option $options {
                if {[dict get $option score] <= $::clock_balance(aim)} {
                    lappend within $option
                }
            }
            set best ""
            foreach option [expr {[llength $within] ? $within : $options}] {
                set key [dict get $option score]
                if {[llength $within]} {
                    set key [expr {1000.0 * [dict get $option edits] + $key}]
                }
                if {$best eq "" || $key < $best} {
                    set best $key
                    set trunk $option
                }
            }
            set events [balance_event $events [$trunk_net getName] [dict get $trunk shift]]
            puts [format "clock balance: trunk at %s, buffers {%s}, %+.1f ps at SS and %+.1f ps at FF expected" \
                      [[$trunk_root getInst] getName] [join [dict get $trunk chain] " "] \
                      [dict get $trunk shift slow] [dict get $trunk shift fast]]
        } elseif {$need_slow < -$::clock_balance(aim)} {
            puts [format "clock balance: the mean lies %.1f ps above the reference, which the trunk cannot take back" \
                      [expr {-$need_slow}]]
        }
    }

    # Plans, largest error first
    set order {}
    dict for {domain values} $state {
        set mean_now [expr {[dict get $values mean slow] + [balance_event_sum $events [dict get $values path] slow]}]
        lappend order [list [expr {abs($mean_now - $target)}] $domain]
    }
    set changes {}
    set load_changes {}
    foreach domain [lmap entry [lsort -real -decreasing -index 0 $order] {lindex $entry 1}] {
        set values [dict get $state $domain]
        set root [dict get $roots $domain]
        set mean_now [expr {[dict get $values mean slow] + [balance_event_sum $events [dict get $values path] slow]}]
        set now [expr {$mean_now - $target}]
        if {abs($now) <= $::clock_balance(tolerance)} {
            continue
        }
        if {$root eq "NULL"} {
            puts [format "clock balance: %s %+.1f ps from the target, without a root of its own, left as it is" $domain $now]
            continue
        }
        set root_capacitance [balance_pin_capacitance [[[$root getInst] getMaster] getName] [[$root getMTerm] getName]]
        set root_arrival     [dict get $root_arrivals $domain]
        set root_net         [$root getNet]
        set root_total       [balance_net_capacitance $root_net]

        # Levels: the root's net and up to two nets higher, each driven by a
        # buffer within reach of the root. An early domain can go up as well,
        # with buffers that more than make up for it, where a buffer alone
        # would overshoot.
        set levels [list $root_net]
        set net $root_net
        while {[llength $levels] <= $::clock_balance(levels)} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
                break
            }
            set parent [[balance_clock_input [$driver getInst]] getNet]
            if {$parent eq "NULL"} {
                break
            }
            set parent_driver [net_driver $parent]
            if {$parent_driver eq "NULL" || ![balance_is_buffer [$parent_driver getInst]]
                || [balance_distance $parent_driver $root] > $::clock_balance(reach)} {
                break
            }
            lappend levels $parent
            set net $parent
        }

        # Root cell on its own net, as it is
        set base [lindex [balance_probe $root_net $root [list [list [expr {$root_total - $root_capacitance}] {} 1]]] 0]

        # Candidates from measured delays
        set candidates {}
        for {set level 0} {$level < [llength $levels]} {incr level} {
            set level_net [lindex $levels $level]
            set net_name  [$level_net getName]
            set driver    [net_driver $level_net]
            set above     [balance_path $driver]
            if {$level == 0} {
                if {$now > 0} {
                    continue
                }
                set length 0.0
                set load [expr {$root_total - $root_capacitance}]
                set reference $base
                set runs [lmap chain [lrange $chains 1 end] {list $load $chain 1}]
            } else {
                # Pin that leaves its net: the root, or a buffer above it
                # that would serve nothing more
                set changes_here $load_changes
                dict incr changes_here $net_name
                lassign [balance_leaving $root $changes_here] leaving leaving_net removed
                set leaving_total [balance_net_capacitance $leaving_net]
                set leaving_capacitance [balance_pin_capacitance [[[$leaving getInst] getMaster] getName] \
                                             [[$leaving getMTerm] getName]]
                set leaving_length [balance_distance [net_driver $leaving_net] $leaving]
                lassign [balance_probe $leaving_net $root [list [list $leaving_total {} 0] \
                    [list [expr {max(0.0, $leaving_total - $leaving_capacitance - $c_um * $leaving_length)}] {} 0]]] \
                    full lighter
                set leave_shift [balance_difference [dict get $lighter drive] [dict get $full drive]]

                set length [balance_distance $driver $root]
                set load [expr {[balance_net_capacitance $level_net] + $c_um * $length}]
                lassign [balance_probe $level_net $root [list [list [balance_net_capacitance $level_net] {} 0] \
                                                                 [list $load {} 1]]] reference alone
                set runs [list [list $load {} 1]]
                set error [expr {[dict get $values mean slow] - $target
                                 + [dict get $driver_arrivals $net_name slow] + [balance_wire $wire_model slow $length]
                                 + [dict get $alone gate slow] - [dict get $root_arrival slow] - [dict get $base gate slow]}]
                if {$error < -$::clock_balance(aim)} {
                    lappend runs {*}[lmap chain [lrange $chains 1 end] {list $load $chain 1}]
                }
            }
            set results [balance_probe $level_net $root $runs]
            foreach run $runs result $results {
                set chain [lindex $run 1]
                set join [balance_difference [dict get $result drive] [dict get $reference drive]]
                set trial [balance_event $events $net_name $join]
                if {$level > 0} {
                    set trial [balance_event $trial [$leaving_net getName] $leave_shift]
                }
                set leave [expr {$level > 0 ? [list [$leaving_net getName] $leave_shift] : {}}]
                set direct {}
                set shift {}
                foreach corner {slow fast} {
                    if {$level == 0} {
                        set own [expr {[dict get $result gate $corner] - [dict get $base gate $corner]}]
                    } else {
                        set own [expr {[dict get $driver_arrivals $net_name $corner]
                                       + [balance_wire $wire_model $corner $length]
                                       + [dict get $result gate $corner]
                                       - [dict get $root_arrival $corner] - [dict get $base gate $corner]}]
                    }
                    dict set direct $corner $own
                    dict set shift $corner [expr {$own + [balance_event_sum $trial $above $corner]}]
                }
                lappend candidates [dict create level $level chain $chain direct $direct shift $shift \
                    join $join error [expr {[dict get $values mean slow] + [dict get $shift slow] - $target}] \
                    edits [expr {$level + [llength $chain]}] net $net_name path $above leave $leave]
            }
        }

        # Choice: the fewest edits within the aim, else the nearest
        set chosen {}
        foreach candidate $candidates {
            set error [expr {abs([dict get $candidate error])}]
            if {$error > $::clock_balance(aim)} {
                continue
            }
            if {$chosen eq "" || [dict get $candidate edits] < [dict get $chosen edits]
                || ([dict get $candidate edits] == [dict get $chosen edits] && $error < abs([dict get $chosen error]))} {
                set chosen $candidate
            }
        }
        if {$chosen eq ""} {
            foreach candidate $candidates {
                if {$chosen eq "" || abs([dict get $candidate error]) < abs([dict get $chosen error]) - 0.5} {
                    set chosen $candidate
                }
            }
        }
        if {$chosen eq "" || abs([dict get $chosen error]) >= abs($now)} {
            puts [format "clock balance: %s %+.1f ps from the target, and no edit brings it nearer (%d candidates)" \
                      $domain $now [llength $candidates]]
            continue
        }

        # Events of the plan
        set events [balance_event $events [dict get $chosen net] [dict get $chosen join]]
        if {[dict get $chosen level] > 0} {
            lassign [dict get $chosen leave] leaving_name leave_shift
            set events [balance_event $events $leaving_name $leave_shift]
            dict incr load_changes $leaving_name -1
            dict incr load_changes [dict get $chosen net]
        }
        dict set state $domain direct [dict get $chosen direct]
        dict set state $domain path [dict get $chosen path]
        dict set state $domain plan $chosen
        lappend changes $domain
        puts [format "clock balance: %s %+.1f ps from the target, plan %d up and buffers {%s}, %+.1f ps expected (%d candidates)" \
                  $domain $now [dict get $chosen level] [join [dict get $chosen chain] " "] \
                  [dict get $chosen error] [llength $candidates]]
    }

    # Timing as it was
    # Probe pins may leave stale delays on the nets they hung from, so the
    # delays are found again in full and compared.
    sta::delays_invalid
    sta::find_timing
    dict for {domain arrival} $root_arrivals {
        set again [balance_arrivals [dict get $roots $domain]]
        foreach corner {slow fast} {
            if {abs([dict get $again $corner] - [dict get $arrival $corner]) > 0.05} {
                error "clock_balance: the $corner arrival at the root of $domain moved from [dict get $arrival $corner] to [dict get $again $corner] while probing"
            }
        }
    }

    # Edits
    # New buffers are placed on their gate, and the round's detailed
    # placement legalises them.
    set count 0
    if {$trunk ne ""} {
        set descriptions [balance_insert_chain $block $database [dict get $trunk root] [dict get $trunk chain] count]
        puts "clock balance: trunk edit [join $descriptions {, }]"
    }
    foreach domain $changes {
        set plan [dict get $state $domain plan]
        set root [dict get $roots $domain]
        set descriptions {}
        if {[dict get $plan level] > 0} {
            set net [$root getNet]
            $root disconnect
            $root connect [$block findNet [dict get $plan net]]
            lappend descriptions "up [dict get $plan level] onto [dict get $plan net]"

            # Buffers left without loads
            while {![llength [balance_loads $net]] && ![llength [$net getBTerms]]} {
                set driver [net_driver $net]
                if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
                    error "clock_balance: [$net getName] is left without loads and without a buffer to take out"
                }
                set instance [$driver getInst]
                set input_net [[balance_clock_input $instance] getNet]
                lappend descriptions "[$instance getName] out"
                odb::dbInst_destroy $instance
                odb::dbNet_destroy $net
                set net $input_net
            }
        }
        lappend descriptions {*}[balance_insert_chain $block $database $root [dict get $plan chain] count]
        dict set state $domain edit [join $descriptions ", "]
    }

    # Domains before and expected after
    puts "clock balance: $clock registers by domain, arrival in ps, after = expected after the edits"
    puts [format "%-48s %6s %7s %8s %8s %8s %8s  %s" domain sinks depth "SS mean" "SS after" "FF mean" "FF after" edit]
    set after_slow {}
    set after_fast {}
    set outside 0
    foreach domain [lsort [dict keys $state]] {
        set values [dict get $state $domain]
        set shift {}
        foreach corner {slow fast} {
            dict set shift $corner [expr {[dict get $values direct $corner]
                                          + [balance_event_sum $events [dict get $values path] $corner]}]
        }
        lassign [dict get $values depth] low_depth high_depth
        set depth_text [expr {$low_depth == $high_depth ? $low_depth : "$low_depth-$high_depth"}]
        if {[dict get $values plan] ne ""} {
            set change [expr {[llength [dict get $values plan chain]] - [dict get $values plan level]}]
            append depth_text ">[expr {$high_depth + $change}]"
        }
        set slow_after [expr {[dict get $values mean slow] + [dict get $shift slow]}]
        set fast_after [expr {[dict get $values mean fast] + [dict get $shift fast]}]
        if {abs($slow_after - $target) > $::clock_balance(tolerance)} {
            incr outside
        }
        puts [format "%-48s %6d %7s %8.1f %8.1f %8.1f %8.1f  %s" $domain [dict get $values sinks] $depth_text \
                  [dict get $values mean slow] $slow_after [dict get $values mean fast] $fast_after \
                  [dict get $values edit]]
        foreach entry [dict get $domains $domain] {
            lappend after_slow [expr {[lindex $entry 0] + [dict get $shift slow]}]
            lappend after_fast [expr {[lindex $entry 1] + [dict get $shift fast]}]
        }
    }
    foreach entry $macros {
        lassign $entry iterm arrival path
        puts [format "%-48s %6d %7s %8.1f %8.1f %8.1f %8.1f  SRAM clock pin" [[$iterm getInst] getName] 1 \
                  [expr {[llength $path] - 1}] \
                  [dict get $arrival slow] [expr {[dict get $arrival slow] + [balance_event_sum $events $path slow]}] \
                  [dict get $arrival fast] [expr {[dict get $arrival fast] + [balance_event_sum $events $path fast]}]]
    }
    set before [lsort -real $all_slow]
    set after  [lsort -real $after_slow]
    set before_fast [lsort -real $all_fast]
    set after_fast  [lsort -real $after_fast]
    puts [format "clock balance: all registers at SS, mean %.1f > %.1f ps, spread %.1f > %.1f ps" \
              $mean_slow [balance_mean $after] [expr {[lindex $before end] - [lindex $before 0]}] \
              [expr {[lindex $after end] - [lindex $after 0]}]]
    puts [format "clock balance: all registers at FF, mean %.1f > %.1f ps, spread %.1f > %.1f ps" \
              $mean_fast [balance_mean $after_fast] [expr {[lindex $before_fast end] - [lindex $before_fast 0]}] \
              [expr {[lindex $after_fast end] - [lindex $after_fast 0]}]]
    puts "clock balance: [llength $changes] domains edited[expr {$trunk eq "" ? "" : " and the trunk delayed"}], $outside expected outside the tolerance"
    set ::clock_balance_edits   [llength $changes]
    set ::clock_balance_outside $outside
}

balance_clock_domains
