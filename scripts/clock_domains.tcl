# ============================================================================
# clock_domains.tcl
# dsp_clk insertion delay and skew by gating domain
# ============================================================================

# Usage: DATABASE=x.odb CORNER=slow|fast|typical [SPEF=x.spef | GLOBAL_ROUTE=1] \
#            [OFFSET_REGISTERS="pattern ..."] openroad -no_init -exit scripts/clock_domains.tcl
# One corner a session, because with both loaded a clock's latency mixes
# them. Without SPEF the clock tree is timed on placement parasitics, or on
# global-route parasitics with GLOBAL_ROUTE. OFFSET_REGISTERS names
# registers clocked apart on purpose (glob patterns of instance names),
# which the second table leaves out of the all-register figures.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file dirname [info script]]/../flow/clock_nets.tcl

set corner $::env(CORNER)
set corner_code [dict get {slow SS fast FF typical TT} $corner]
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries of one corner
foreach flavour {L R SL} {
  foreach kind {AO_ INVBUF_ OA_ SIMPLE_} {
    foreach file [glob $library_folder/asap7sc7p5t_${kind}${flavour}VT_${corner_code}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $library_folder/asap7sc7p5t_SEQ_${flavour}VT_${corner_code}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $library_folder/$macro.lib
}

# Design, constraints and parasitics
read_db $::env(DATABASE)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Clock cells between the port and a sink
proc clock_depth {net} {
  set depth 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $depth
    }
    incr depth
    set instance [$driver getInst]
    set input [$instance findITerm A]
    if {$input eq "NULL"} {
      set input [$instance findITerm CLK]
    }
    set net [$input getNet]
  }
}

# Sinks by domain
set arrivals {}
foreach pin [all_registers -clock dsp_clk -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set instance [$iterm getInst]
  set net [$iterm getNet]
  set domain [clock_domain $net]
  if {[[$instance getMaster] isBlock]} {
    set domain "SRAM clock pins"
  }
  set arrival [get_property $pin arrival_max_rise]
  dict set register_arrival [$instance getName] $arrival
  dict lappend arrivals $domain [list $arrival [clock_depth $net] $name]
  dict set register_slew $name [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc summary {label entries} {
  set values [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set depths [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-42s %6d %3d-%-3d %7.1f %7.1f %7.1f %6.1f" $label [llength $values] \
            [lindex $depths 0] [lindex $depths end] [lindex $values 0] $mean \
            [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

puts "dsp_clk sinks at $corner, arrival in ps"
puts [format "%-42s %6s %7s %7s %7s %7s %6s" domain sinks depth min mean max spread]
set registers {}
foreach domain [lsort [dict keys $arrivals]] {
  summary $domain [dict get $arrivals $domain]
  if {$domain ne "SRAM clock pins"} {
    lappend registers {*}[dict get $arrivals $domain]
  }
}
summary "all registers" $registers

# Port registers
# Registers of dsp_clk that capture from a data input port or launch to an
# output port, through any logic that timing traces. Reset inputs reach
# only their synchronizers, which are not port registers.
set port_entries {}
set port_domains {}
set seen {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(dsp_clk|apb_clk|.*_rst_n)$} [get_full_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set cells [sta::get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs timing]
  } else {
    set cells [sta::get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs timing]
  }
  foreach cell $cells {
    set instance [sta::sta_to_db_inst $cell]
    set name [$instance getName]
    if {![dict exists $register_arrival $name] || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [[$instance findITerm CLK] getNet]
    lappend port_entries [list [dict get $register_arrival $name] [clock_depth $net] $name]
    dict incr port_domains [clock_domain $net]
  }
}
summary "port registers" $port_entries
dict for {domain count} $port_domains {
  puts [format "  %-40s %6d" $domain $count]
}
set values [lmap entry $port_entries {lindex $entry 0}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $port_entries {
  list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 2]}]] 0]
puts [format "port-register skew %.1f ps from the mean, at %s" {*}$worst]

# ----------------------------------------------------------------------------
# Domains against the register mean, with clock slew
# ----------------------------------------------------------------------------

set offset_patterns [expr {[info exists ::env(OFFSET_REGISTERS)] ? $::env(OFFSET_REGISTERS) : {}}]
set all_mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / [llength $registers]}]
puts ""
puts "dsp_clk domains at $corner against the all-register mean, clock-pin slew at $corner, in ps"
puts [format "%-42s %6s %7s %7s %7s %7s %6s %7s %6s" domain sinks depth mean min max spread offset slew]
set worst_slew 0.0
set worst_slew_pin ""
foreach domain [lsort [dict keys $arrivals]] {
  set entries [dict get $arrivals $domain]
  set values [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set depths [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set slew 0.0
  foreach entry $entries {
    set pin_slew [dict get $register_slew [lindex $entry 2]]
    if {$pin_slew > $slew} {
      set slew $pin_slew
    }
    if {$pin_slew > $worst_slew} {
      set worst_slew $pin_slew
      set worst_slew_pin [lindex $entry 2]
    }
  }
  puts [format "%-42s %6d %3d-%-3d %7.1f %7.1f %7.1f %6.1f %+7.1f %6.1f" $domain [llength $values] \
            [lindex $depths 0] [lindex $depths end] $mean [lindex $values 0] [lindex $values end] \
            [expr {[lindex $values end] - [lindex $values 0]}] [expr {$mean - $all_mean}] $slew]
}

# All registers, with and without the offset registers
proc all_register_line {label entries} {
  set values [lsort -real [lmap entry $entries {lindex $entry 0}]]
  if {![llength $values]} {
    error "clock_domains: no registers for '$label'"
  }
  puts [format "%-42s %6d mean %7.1f spread %6.1f (%.1f to %.1f)" $label [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [expr {[lindex $values end] - [lindex $values 0]}] [lindex $values 0] [lindex $values end]]
}
set kept {}
set offset {}
proc register_instance {pin_name} {
  regsub {/[^/]+$} $pin_name "" instance
  return $instance
}
foreach entry $registers {
  set name [register_instance [lindex $entry 2]]
  set matched 0
  foreach pattern $offset_patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {$matched} {
    lappend offset $entry
  } else {
    lappend kept $entry
  }
}
foreach pattern $offset_patterns {
  if {![llength [lsearch -all -inline -glob [lmap entry $registers {register_instance [lindex $entry 2]}] $pattern]]} {
    error "clock_domains: offset register pattern '$pattern' matches no dsp_clk register"
  }
}
all_register_line "all registers" $registers
if {[llength $offset_patterns]} {
  all_register_line "all registers without offset registers" $kept
  puts "  offset registers: [llength $offset] matched by [llength $offset_patterns] patterns"
} else {
  puts "  offset registers: none named (OFFSET_REGISTERS)"
}
puts [format "worst register clock-pin slew at %s %.1f ps, at %s" $corner $worst_slew $worst_slew_pin]
