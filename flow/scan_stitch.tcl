# =============================================================================
# scan_stitch.tcl
# Stitch the scan flops into eight chains by location
# =============================================================================

# Chains 0 to 6 take the dsp_clk flops and chain 7 the apb_clk flops, as the
# SDC's scan port budgets assume. Within a clock the flops are ordered along
# a Hilbert curve over the die and cut into chains of equal length.
set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8
set chain_clocks {dsp_clk dsp_clk dsp_clk dsp_clk dsp_clk dsp_clk dsp_clk apb_clk}

# -----------------------------------------------------------------------------
# Net tracing
# -----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port that clocks a pin, through clock gates, buffers and inverters,
# with the number of inversions on the way
proc clock_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB[0-9])} $cell -> kind]} {
            if {$kind eq "INV"} {
                incr inversions
            }
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The instance that drives a net, through buffers and inverters
proc source_instance {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set instance [$driver getInst]
        if {![regexp {^(BUF|INV|HB[0-9])} [[$instance getMaster] getName]]} {
            return $instance
        }
        set net [[$instance findITerm A] getNet]
    }
    return NULL
}

# Hilbert curve index of cell (x, y) on an n by n grid, n a power of two
proc hilbert_index {n x y} {
    set index 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# The net that a port feeds, past the buffer that buffer_ports put there
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getInst}] NULL]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
}

# A new port buffer goes inside the core next to its pin, for the detailed
# placer to legalize
proc place_beside {instance port} {
    set core [[ord::get_db_block] getCoreArea]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
}

proc place_at_centre {instance others} {
    set x 0
    set y 0
    foreach other $others {
        lassign [$other getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
    }
    $instance setLocation [expr {$x / [llength $others]}] [expr {$y / [llength $others]}]
    $instance setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set flops [dict create]
set clock_of [dict create]
foreach instance [$block getInsts] {
    set cell [[$instance getMaster] getName]
    if {![regexp {^SDF([HL])x} $cell -> edge]} {
        continue
    }
    lassign [clock_source [$instance findITerm CLK]] port inversions
    if {$edge eq "L" || $inversions % 2} {
        error "[$instance getName] is clocked on the falling edge of $port, which no chain takes"
    }
    dict lappend flops $port $instance
    dict set clock_of [$instance getName] $port
}

# A flop whose data comes from a flop of the other clock is the first stage
# of a synchronizer or holds crossing data. No chain ends on one, because
# scan_out would then see it outside the scan mux.
set first_stages [dict create]
dict for {port members} $flops {
    foreach instance $members {
        set source [source_instance [[$instance findITerm D] getNet]]
        if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} {
            continue
        }
        set source_clock [lindex [clock_source [$source findITerm CLK]] 0]
        if {$source_clock ne $port} {
            dict set first_stages [$instance getName] 1
        }
    }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set grid 1024
set cell_x [expr {double([$die dx]) / $grid}]
set cell_y [expr {double([$die dy]) / $grid}]
set scan_enable [port_net scan_en]
set scan_enable_group 32
set scan_flop_count 0

foreach port [lsort -unique $chain_clocks] {
    if {![dict exists $flops $port]} {
        error "no scan flop is clocked by $port"
    }
    set chains [lsearch -all $chain_clocks $port]

    # Order along the curve
    set keyed {}
    foreach instance [dict get $flops $port] {
        lassign [$instance getLocation] x y
        set column [expr {min($grid - 1, int($x / $cell_x))}]
        set row    [expr {min($grid - 1, int($y / $cell_y))}]
        lappend keyed [list [hilbert_index $grid $column $row] $instance]
    }
    set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

    # Equal lengths, to one flop
    set total [llength $ordered]
    set start 0
    foreach chain $chains position [lsearch -all $chains *] {
        set end [expr {($position + 1) * $total / [llength $chains]}]
        set members [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        # Begin at the end nearer the scan pins on the left edge
        set first_x [lindex [[lindex $members 0] getLocation] 0]
        set last_x  [lindex [[lindex $members end] getLocation] 0]
        if {$last_x < $first_x} {
            set members [lreverse $members]
        }

        # Move a flop that may end the chain to its end
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stages [[lindex $members $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer stages"
        }
        set ending [lindex $members $index]
        set members [linsert [lreplace $members $index $index] end $ending]

        # scan_in, a buffer at the port, then the flops in order
        set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$in_buffer findITerm A] connect [$in_port getNet]
        [$in_buffer findITerm Y] connect $in_net
        place_beside $in_buffer $in_port

        set previous $in_net
        foreach instance $members {
            [$instance findITerm SI] connect $previous
            set output [$instance findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$instance getName]"]
                $output connect $previous
            }
        }

        # The RTL ties scan_out low: remove the tie and its buffers, then
        # drive the port from the last flop through a buffer of its own.
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$out_port getNet]
        set net $out_net
        while {[set driver [driver_of $net]] ne "NULL"} {
            if {[llength [$net getITerms]] > 1} {
                break
            }
            set constant [$driver getInst]
            if {![regexp {^(TIE|BUF)} [[$constant getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$constant getName], not a tie"
            }
            set input [$constant findITerm A]
            set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $constant
            if {$net ne $out_net} {
                odb::dbNet_destroy $net
            }
            if {$next eq "NULL"} {
                break
            }
            set net $next
        }
        set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net
        place_beside $out_buffer $out_port

        # scan_en tree: a buffer at the centre of every group of consecutive
        # flops, fed by a buffer at the centre of the chain
        # Buffers and nets take different names, since a Verilog netlist
        # has one name space for both
        set chain_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] \
            "scan_enable_chain_${chain}_buffer"]
        set chain_net [odb::dbNet_create $block "scan_enable_chain_$chain"]
        [$chain_buffer findITerm A] connect $scan_enable
        [$chain_buffer findITerm Y] connect $chain_net
        set leaves {}
        for {set first 0} {$first < [llength $members]} {incr first $scan_enable_group} {
            set group [lrange $members $first [expr {$first + $scan_enable_group - 1}]]
            set leaf_name "scan_enable_${chain}_[llength $leaves]"
            set leaf [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${leaf_name}_buffer]
            set leaf_net [odb::dbNet_create $block $leaf_name]
            [$leaf findITerm A] connect $chain_net
            [$leaf findITerm Y] connect $leaf_net
            foreach instance $group {
                [$instance findITerm SE] connect $leaf_net
            }
            place_at_centre $leaf $group
            lappend leaves $leaf
        }
        place_at_centre $chain_buffer $leaves

        puts "Scan: chain $chain, $port, [llength $members] flops"
        incr scan_flop_count [llength $members]
    }
}

puts "Scan: $scan_flop_count flops in $chain_count chains"
