# ============================================================================
# timing_classes.tcl
# Placed setup and hold slack, failing endpoints by unit
# ============================================================================

# Usage: DATABASE=x.odb [SPEF=x.spef] openroad -no_init -exit scripts/timing_classes.tcl
# Slow corner for setup and fast for hold. Without SPEF: ideal clocks and
# placement parasitics, with scan_en left free as in the flow. With SPEF:
# the built tree and extracted parasitics, with scan_en held at 0 as in the
# functional sign-off mode.

set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Libraries
define_corners slow fast
foreach flavour {L R SL} {
  foreach kind {AO_ INVBUF_ OA_ SIMPLE_} {
    foreach file [glob $library_folder/asap7sc7p5t_${kind}${flavour}VT_SS_nldm_*.lib*] {
      read_liberty -corner slow $file
    }
    foreach file [glob $library_folder/asap7sc7p5t_${kind}${flavour}VT_FF_nldm_2*.lib*] {
      read_liberty -corner fast $file
    }
  }
  read_liberty -corner slow $library_folder/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  read_liberty -corner fast $library_folder/asap7sc7p5t_SEQ_${flavour}VT_FF_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty -corner slow $library_folder/$macro.lib
  read_liberty -corner fast $library_folder/$macro.lib
}

# Design and constraints
read_db $::env(DATABASE)
if {[info exists ::env(SPEF)]} {
  unset -nocomplain ::env(SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  set ::env(SCAN_EN_FREE) 1
  set ::clock_tree_built 0
  read_sdc constraints/func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Worst slack by group
foreach corner {slow fast} {
  puts "corner $corner:"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -scenes slow -path_group dsp_clk -format full -digits 1

# Unit of a pin: the first level of its instance path
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port:[regsub {\[.*} $name {}]"
  }
  set parts [split $name /]
  set unit [lindex $parts 0]
  if {[string match *_sum [lindex $parts 1]]} {
    append unit /[lindex $parts 1]
  }
  if {![string match u_* $unit]} {
    return top
  }
  return $unit
}

# Launching pin of a path: the register clock pin or input port after the
# clock network
proc path_start {path_end} {
  set pins [[$path_end path] pins]
  for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
    if {[get_property $pin is_port] && [get_full_name $pin] ni {dsp_clk apb_clk}} {
      return $pin
    }
  }
  return [lindex $pins end]
}

# Endpoints grouped by start and end unit: worst slack, and the count and
# total of the failing ones
proc report_classes {check corner} {
  set classes [dict create]
  set count 0
  foreach path_end [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack] {
    set key "[unit_of [path_start $path_end]] -> [unit_of [$path_end pin]]"
    set slack [expr {1e12 * [$path_end slack]}]
    set failing [expr {$slack < 0}]
    incr count $failing
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 0.0 1e9]
    }
    lassign [dict get $classes $key] endpoints total worst
    dict set classes $key [list [expr {$endpoints + $failing}] [expr {$total + min($slack, 0.0)}] \
                                [expr {min($worst, $slack)}]]
  }

  set total 0.0
  foreach {key value} $classes {
    set total [expr {$total + [lindex $value 1]}]
  }
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  puts "violating endpoints ($corner, $name): $count, tns [format %.1f $total]"
  foreach item [lsort -real -index {1 2} [lmap {key value} $classes {list $key $value}]] {
    lassign $item key value
    lassign $value endpoints total worst
    puts [format "  %-60s worst %8.1f  failing %5d  tns %9.1f" $key $worst $endpoints $total]
  }
}

report_classes max slow
report_classes min fast
