# =============================================================================
# power.tcl
# Instance power from simulated activity, by scenario
# =============================================================================

# Usage: DATABASE=x.odb SPEF=x.spef CORNER=TT|SS DSP_PERIOD=ps [ACTIVITY=x.tsv] OUTPUT=folder \
#            openroad -no_init -exit scripts/power/power.tcl
# Without ACTIVITY only leakage is reported. DSP_PERIOD is the dsp_clk period
# of the speed grade in ps, at which the activity was simulated; the
# constraints read it.

source [file dirname [info script]]/../../flow/clock_nets.tcl

# Inputs
foreach name {DATABASE SPEF CORNER OUTPUT DSP_PERIOD} {
    if {![info exists ::env($name)]} {
        puts "power: $name is not set"
        exit 1
    }
}
foreach name {DATABASE SPEF} {
    if {![file readable $::env($name)]} {
        puts "power: cannot read $name $::env($name)"
        exit 1
    }
}
set activity_file ""
if {[info exists ::env(ACTIVITY)]} {
    set activity_file $::env(ACTIVITY)
    if {![file readable $activity_file]} {
        puts "power: cannot read ACTIVITY $activity_file"
        exit 1
    }
}
set corner $::env(CORNER)
set output_folder $::env(OUTPUT)
file mkdir $output_folder

# Libraries of the corner, all three flavours; the macros have a typical view only
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {R L SL} {
    foreach kind {AO INVBUF OA SIMPLE} {
        foreach file [glob $library_folder/asap7sc7p5t_${kind}_${flavour}VT_${corner}_nldm_2*.lib*] {
            read_liberty $file
        }
    }
    read_liberty $library_folder/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
read_liberty $library_folder/fakeram_256x64.lib
read_liberty $library_folder/fakeram_256x128.lib

# Design, constraints, parasitics
read_db $::env(DATABASE)
read_sdc [file dirname [info script]]/../../constraints/func.sdc
read_spef $::env(SPEF)
set_cmd_units -time ns

# The clock that the constraints set is the period of the activity
set dsp_period_ns [get_property [get_clocks dsp_clk] period]
if {abs($dsp_period_ns * 1000.0 - $::env(DSP_PERIOD)) > 0.5} {
    puts "power: FAIL, dsp_clk is constrained at $dsp_period_ns ns, not DSP_PERIOD $::env(DSP_PERIOD) ps"
    exit 1
}
puts "power: dsp_clk at $::env(DSP_PERIOD) ps"

set block [ord::get_db_block]
set instances_by_name [dict create]
foreach instance [$block getInsts] {
    dict set instances_by_name [string map {\\ {}} [$instance getName]] $instance
}

# Every driver with a load must carry parasitics. Dummy clock loads, unused
# macro outputs and unused inputs drive no wire and are left out.
report_parasitic_annotation -report_unannotated > $output_folder/unannotated.txt
set stream [open $output_folder/unannotated.txt]
set unannotated 0
set loaded 0
while {[gets $stream line] >= 0} {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    incr unannotated
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set separator [string last / $name]
        set instance_name [string range $name 0 [expr {$separator - 1}]]
        if {![dict exists $instances_by_name $instance_name]} {
            puts "power: unannotated driver $name not found"
            exit 1
        }
        set instance [dict get $instances_by_name $instance_name]
        set net [[$instance findITerm [string range $name [expr {$separator + 1}] end]] getNet]
    }
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    if {$loads > 0} {
        incr loaded
        if {$loaded <= 10} {
            puts "power: driver $name has loads but no parasitics"
        }
    }
}
close $stream
puts "power: $unannotated unannotated drivers, $loaded of them with loads"
if {$loaded > 0} {
    puts "power: FAIL, the parasitics do not cover the netlist"
    exit 1
}

# Database names escape the hierarchy separator, which the netlist and
# the activity do not
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Clock nets: from the clock ports through buffers, inverters and clock gates
set clock_nets [dict create]
set frontier {}
foreach port {dsp_clk apb_clk} {
    lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        if {[dict exists $clock_nets [plain [$net getName]]]} {
            continue
        }
        dict set clock_nets [plain [$net getName]] [plain [clock_domain $net]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set passes [regexp {^(BUF|INV|CKINV|HB)} $master]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set passes 1
            }
            if {!$passes} {
                continue
            }
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}
puts "power: [dict size $clock_nets] clock nets"

# Instance classes: clock cell (drives a clock net), register, macro, physical, logic
set table [open $output_folder/instances.tsv w]
puts $table "instance\tcell\tclass\tdomain"
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [plain [$instance getName]]
    set class logic
    set domain ""
    if {[$master isBlock]} {
        set class macro
        set domain [dict get $clock_nets [plain [[[$instance findITerm clk] getNet] getName]]]
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set class physical
    } else {
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $clock_nets [plain [$net getName]]]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set class clock
                set domain [dict get $clock_nets [plain [$net getName]]]
                break
            }
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                set class register
                set domain [dict get $clock_nets [plain [$net getName]]]
            }
        }
        if {$class eq "clock" && [string match ICG* [$master getName]]} {
            set domain $name
        }
    }
    puts $table "$name\t[$master getName]\t$class\t$domain"
}
close $table

# Annotation of every connected pin from a scenario's columns
proc annotate {activity column} {
    set missing 0
    set count 0
    foreach instance [get_cells *] {
        foreach pin [get_pins -quiet -of_objects $instance] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            set name [plain [get_full_name $net]]
            if {![dict exists $activity $name]} {
                incr missing
                if {$missing <= 10} {
                    puts "power: no activity for net $name"
                }
                continue
            }
            lassign [dict get $activity $name] duty density(all) density(idle)
            set density(clock) 0.0
            if {[dict exists $::clock_nets $name]} {
                set density(clock) $density(all)
                set density(idle) 0.0
            }
            set_power_activity -pins $pin -density $density($column) -duty $duty
            incr count
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![dict exists $activity $name]} {
            incr missing
            continue
        }
        lassign [dict get $activity $name] duty density(all) density(idle)
        set density(clock) 0.0
        if {[dict exists $::clock_nets $name]} {
            set density(clock) $density(all)
            set density(idle) 0.0
        }
        set_power_activity -input_ports $port -density $density($column) -duty $duty
    }
    puts "power: $column activity on $count pins, $missing without activity"
    if {$missing > 0} {
        puts "power: FAIL, the activity does not cover the netlist"
        exit 1
    }
}

# Leakage alone
if {$activity_file eq ""} {
    report_power > $output_folder/summary_$corner.txt
    report_power -instances [get_cells *] -format json > $output_folder/power_${corner}_leakage.json
    puts "power: leakage written for $corner"
    exit 0
}

# Activity: net, duty, toggle density of all cycles and of cycles without a
# beat. The clock scenario keeps the clock nets' toggles alone, and the
# no-beat scenario leaves clock nets out.
set activity [dict create]
set stream [open $activity_file]
gets $stream header
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set activity [lindex $fields 0] [lrange $fields 1 3]
}
close $stream
puts "power: activity for [dict size $activity] nets"

foreach scenario {all idle clock} {
    annotate $activity $scenario
    report_power > $output_folder/summary_${corner}_$scenario.txt
    report_power -instances [get_cells *] -format json > $output_folder/power_${corner}_$scenario.json
}
puts "power: done"
