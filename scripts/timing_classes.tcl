# ============================================================================
# timing_classes.tcl
# Placed setup and hold slack, failing endpoints by unit
# ============================================================================

# Usage: DSP_PERIOD=833|889 DATABASE=x.odb [SPEF=x.spef] [CLASS_PATHS=1] [FLAVOUR_PROBE=1] \
#            openroad -no_init -exit scripts/timing_classes.tcl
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

# With CLASS_PATHS set: the worst setup path of each class at the slow
# corner, split by cause. The clock figures are the launch and capture clock
# arrivals at the registers (from the clock edge) and the common-path
# pessimism removed; the data part counts the path's cells, its buffers and
# inverters and its SLVT cells, and gives the cell and wire delay apart.
proc report_class_paths {corner limit} {
  # Worst endpoint of each class first: a report searches again and frees
  # the path ends found before it
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set key "[unit_of [path_start $path_end]] -> [unit_of [$path_end pin]]"
    if {![dict exists $worst $key]} {
      dict set worst $key [list [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
    }
  }

  puts "worst setup path by class ($corner), in ps"
  puts [format "  %-58s %7s %6s %6s %5s %6s %4s %4s %4s %6s %6s" \
            class slack launch capture crpr data cells bufs slvt cell wire]
  dict for {key entry} $worst {
    lassign $entry endpoint slack

    # The endpoint's worst path, read from its full report: each line gives
    # an increment, an arrival and a pin with its cell; lines without a
    # cell are ports or wire steps
    sta::redirect_string_begin
    report_checks -path_delay max -scenes $corner -to [get_pins $endpoint] -format full -digits 3
    set text [sta::redirect_string_end]
    set clocks [regexp -all -inline {\n\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock network delay} $text]
    if {[llength $clocks] != 4} {
      error "timing_classes.tcl: no launch and capture clock delay in the report to $endpoint"
    }
    set capture_edge [lindex [regexp -all -inline {\n\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock dsp_clk \(rise edge\)} $text] end]
    set capture [expr {[lindex $clocks 3] - $capture_edge}]
    set crpr 0.0
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr
    set cells 0
    set buffers 0
    set slvt 0
    set cell_delay 0.0
    set wire_delay 0.0
    set launch ""
    set arrival ""
    set in_data 0
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?} $line -> step time pin master]} {
        if {$in_data && [regexp {data arrival time} $line]} {
          break
        }
        continue
      }
      if {!$in_data} {
        set in_data 1
        set launch $time
        continue
      }
      set arrival $time
      if {$master eq "" || ![regexp {/(Y|QN|Q|CON|SN|rd_out.*)$} $pin]} {
        set wire_delay [expr {$wire_delay + $step}]
        continue
      }
      set cell_delay [expr {$cell_delay + $step}]
      incr cells
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
      }
      if {[string match *_SL $master]} {
        incr slvt
      }
    }
    if {$launch eq "" || $arrival eq ""} {
      error "timing_classes.tcl: no data path in the report to $endpoint"
    }
    set data [expr {$arrival - $launch}]
    puts [format "  %-58s %7.1f %6.1f %6.1f %5.1f %6.1f %4d %4d %4d %6.1f %6.1f" $key $slack $launch \
              $capture $crpr $data $cells $buffers $slvt $cell_delay $wire_delay]
  }
}

# With FLAVOUR_PROBE set: every combinational cell outside the clock network
# swapped to its SLVT twin in memory, then the classes again. This bounds
# what threshold flavour alone can return; the database is not written.
proc swap_all_to_slvt {} {
  set swapped 0
  foreach instance [get_cells -hierarchical *] {
    set master [get_property $instance ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
      continue
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|DECAP|FILL|TAP)} $base]} {
      continue
    }
    set db_instance [sta::sta_to_db_inst $instance]
    if {[$db_instance isDoNotTouch]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$db_instance getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} {
      continue
    }
    replace_cell $instance [lindex $twin 0]
    incr swapped
  }
  puts "flavour probe: $swapped cells swapped to SLVT"
}

if {[info exists ::env(FLAVOUR_PROBE)]} {
  swap_all_to_slvt
  report_classes max slow
}

if {[info exists ::env(CLASS_PATHS)]} {
  report_class_paths slow 0.0
}
