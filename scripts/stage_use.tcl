# ============================================================================
# stage_use.tcl
# Longest path into each multiply-and-sum stage
# ============================================================================

# Usage: DATABASE=x.odb [SPEF=x.spef] openroad -no_init -exit scripts/stage_use.tcl
# Functional mode at the slow corner. The figure is the data path delay of
# the longest path into a stage's registers, from the clock pin of the
# launching register, against the specification's 60% of the period.

set use_limit 0.60

proc fail {message} {
  puts "stage_use: $message"
  puts "STAGE FAIL"
  exit 1
}

foreach name {DATABASE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  fail "cannot read $::env(DATABASE)"
}
if {[info exists ::env(SPEF)] && ![file readable $::env(SPEF)]} {
  fail "cannot read $::env(SPEF)"
}

# Slow corner libraries
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {L R SL} {
  foreach kind {AO_ INVBUF_ OA_ SIMPLE_} {
    foreach file [glob $library_folder/asap7sc7p5t_${kind}${flavour}VT_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $library_folder/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $library_folder/$macro.lib
}

# Design
read_db $::env(DATABASE)
set block [ord::get_db_block]

# A built tree puts buffers between the clock port and its first gate
set clock_net [[$block findBTerm dsp_clk] getNet]
set ::clock_tree_built 0
foreach iterm [$clock_net getITerms] {
  if {[regexp {^(BUF|CLKBUF|INV|HB[0-9])} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}

# Constraints and parasitics, with scan_en held at 0 as in sign-off
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc [file dirname [file normalize [info script]]]/../constraints/func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set period [get_property [get_clocks dsp_clk] period]
if {$period <= 0} {
  fail "no dsp_clk period"
}
puts [format "stage_use: dsp_clk %.1f ps, clocks %s, %s" $period \
        [expr {$::clock_tree_built ? "propagated" : "ideal"}] $parasitics]

# Stages of each unit: the register at REG_LEVEL, then the output register
set failures 0
foreach unit {u_wiener_interp u_rotator} {
  foreach {stage register} {1 staged 2 sum} {
    set data_pins {}
    foreach sum {u_in_phase_sum u_quadrature_sum} {
      foreach instance [$block getInsts] {
        if {[string match "$unit/$sum/${register}*" [$instance getName]]} {
          lappend data_pins [get_pins [$instance getName]/D]
        }
      }
    }
    if {[llength $data_pins] == 0} {
      fail "no $register registers in $unit"
    }

    # Longest path over the stage's endpoints. The path ends are read out
    # before any pin query, because a query may free them.
    set paths {}
    foreach path_end [find_timing_paths -to $data_pins -path_delay max -group_path_count [llength $data_pins] \
                        -endpoint_path_count 1] {
      lappend paths [list [get_property $path_end startpoint] [$path_end pin] \
                          [sta::time_sta_ui [$path_end data_arrival_time]]]
    }
    # The path is timed from the launching register's clock pin. Ideal
    # clocks reach it at time zero. The pin's own arrival is used only with
    # a built tree, because with ideal clocks it also carries the clock
    # gates' enable paths.
    set worst 0.0
    set worst_path {}
    foreach path $paths {
      lassign $path start end arrival
      set launch 0.0
      if {$::clock_tree_built} {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start]] {
          if {[get_property $pin lib_pin_name] eq "CLK"} {
            set launch [get_property $pin arrival_max_rise]
          }
        }
      }
      if {$arrival - $launch > $worst} {
        set worst [expr {$arrival - $launch}]
        set worst_path [list [get_full_name $start] [get_full_name $end]]
      }
    }
    if {$worst_path eq {}} {
      fail "no timed path into the $register registers of $unit"
    }

    set use [expr {$worst / $period}]
    set verdict ok
    if {$use < $use_limit} {
      set verdict short
      incr failures
    }
    puts [format "%-16s stage %d  %3d registers  longest %6.1f ps  use %5.1f%%  %s" \
            $unit $stage [llength $data_pins] $worst [expr {100 * $use}] $verdict]
    puts [format "    from %s\n    to   %s" {*}$worst_path]
  }
}

puts [format "stage_use: limit %.1f ps (%.0f%% of %.1f ps)" [expr {$use_limit * $period}] \
        [expr {100 * $use_limit}] $period]
if {$failures > 0} {
  puts "STAGE FAIL"
  exit 1
}
puts "STAGE PASS"
