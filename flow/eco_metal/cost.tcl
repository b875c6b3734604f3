# =============================================================================
# cost.tcl
# Slack and clock figures of the nets an ECO touched
# =============================================================================

# Usage: DATABASE=x.odb SPEF=x.spef CORNER=SS|FF|TT NETS=nets.txt
#        CLOCKS=clock_nets.txt PINS=pins.txt OUTPUT=figures.txt
#        openroad -no_init -exit flow/eco_metal/cost.tcl
# One corner a session, functional mode, with the built tree and extracted
# parasitics. A name that the database lacks (a net that only the ECO has)
# is written with no figures.

proc fail {message} {
    puts "cost: $message"
    exit 1
}

foreach name {DATABASE SPEF CORNER NETS CLOCKS PINS OUTPUT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
if {$corner ni {SS FF TT}} {
    fail "CORNER is $corner, not SS, FF or TT"
}

# Libraries of the corner; the SRAMs have one typical view for all
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {L R SL} {
    foreach kind {AO_ INVBUF_ OA_ SIMPLE_} {
        set files [glob -nocomplain $library_folder/asap7sc7p5t_${kind}${flavour}VT_${corner}_nldm_2*.lib*]
        if {[llength $files] == 0} {
            fail "no $kind$flavour library at $corner"
        }
        foreach file $files {
            read_liberty $file
        }
    }
    read_liberty $library_folder/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $library_folder/$macro.lib
}

read_db $::env(DATABASE)
read_spef $::env(SPEF)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc [file dirname [file normalize [info script]]]/../../constraints/func.sdc

proc names {path} {
    set file [open $path]
    set names {}
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $file
    return $names
}

proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set output [open $::env(OUTPUT) w]
puts $output "corner $corner"

proc arrival {pin kind} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${kind}_$edge]
        if {$value ne "" && abs($value) < 1e20} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        return "-"
    }
    set pick [expr {$kind eq "max" ? "max" : "min"}]
    return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

# Worst path through each touched net, and the arrival at each of its loads
foreach name [names $::env(NETS)] {
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
        puts $output "net $name absent"
        continue
    }
    puts $output "net $name setup [worst_slack max -through $sta_net] hold [worst_slack min -through $sta_net]"
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
        puts $output "load $name:[get_full_name $pin] late [arrival $pin max] early [arrival $pin min]"
    }
}

# Endpoints of the change
foreach name [names $::env(PINS)] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $output "pin $name absent"
        continue
    }
    puts $output "pin $name setup [worst_slack max -to $pin] hold [worst_slack min -to $pin]"
}

# Clock nets that the change loads: slew and arrival at every sink, on the
# loaded net and on every net of its clock gate's tree
proc sink_figures {names} {
    set slews {}
    set arrivals {}
    foreach name $names {
        set sta_net [get_nets -quiet $name]
        if {$sta_net eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
            lappend slews [get_property $pin slew_max]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e20} {
                lappend arrivals $arrival
            }
        }
    }
    if {[llength $arrivals] == 0} {
        fail "no clock arrival on $names"
    }
    return [format "sinks %d slew %.1f arrival %.1f %.1f" [llength $slews] \
        [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

foreach line [names $::env(CLOCKS)] {
    set nets [split $line " "]
    set name [lindex $nets 0]
    if {[get_nets -quiet $name] eq ""} {
        puts $output "clock $name absent"
        continue
    }
    puts $output "clock $name [sink_figures [list $name]]"
    puts $output "tree $name [sink_figures [lrange $nets 1 end]]"
}
close $output
puts "cost: $corner figures of [file tail $::env(DATABASE)] in $::env(OUTPUT)"
