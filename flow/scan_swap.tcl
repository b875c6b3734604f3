# =============================================================================
# scan_swap.tcl
# Replace every plain flop by its scan twin
# =============================================================================

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt,
# keeping its name and nets. SE and SI stay open until the chains are
# stitched after global placement. Flops with an asynchronous clear have no
# scan twin and stay as they are.
set block [ord::get_db_block]
set db    [ord::get_db]
set swapped 0

foreach instance [$block getInsts] {
    set master_name [[$instance getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }

    # Old connections
    set name [$instance getName]
    set nets {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    # odb swaps masters only between equal pin lists, so the flop is rebuilt.
    odb::dbInst_destroy $instance
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}

puts "Scan: $swapped flops replaced by scan flops"
