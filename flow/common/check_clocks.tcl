# LIBRARIES OF ONE CORNER
# The SRAM views are typical only and serve every corner.
set corner $::env(CLOCKS_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

source [file join [file dirname [info script]] check_load.tcl]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]
# A routed database is timed on its extraction, CLOCKS_SPEF, and one that is not routed on placement estimates.
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CLOCKS_SPEF)] && $::env(CLOCKS_SPEF) ne ""} {
  read_spef $::env(CLOCKS_SPEF)
  puts "Parasitics: $::env(CLOCKS_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics: placement estimates"
}

# CLOCK PINS OF THE REGISTERS
# A pin's arrival is taken midway between its early and late arrival of the rising edge.
set registers {}
set sinks {}
set unparsed 0
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[regexp {^(DFFL|DHL|DLL)} $master]} {
    miss "register [get_full_name $inst] ($master) is not clocked on the rising edge"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $early] || ![string is double -strict $late] || ![string is double -strict $slew]} {
    incr unparsed
    continue
  }
  dict set registers [get_full_name $inst] 1
  foreach clock [get_property $pin clocks] {
    set arrival [expr {($early + $late) / 2}]
    dict set sinks [get_name $clock] [get_full_name $pin] [list $arrival $slew [get_full_name $inst]]
  }
}
if {$unparsed} {
  miss "$unparsed register clock pins have no arrival or slew"
}
if {![dict size $sinks]} {
  miss "no clock reaches a register"
  verdict CLOCK "$corner: no figure"
}

# CLOCK PORTS
# A database from before the tree has registers on the clock ports' own nets. The arrival at the port net's
# loads is the SDC's port driver, which the partition's own insertion leaves out.
set at_source {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[dict exists $registers [[$iterm getInst] getName]]} {
        incr direct
      }
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      dict lappend at_source [get_name $clock] \
        [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    if {$direct} {
      miss "$direct registers hang on the net of port [$port getName] with no tree between"
    }
  }
}

# REGISTERS AT PORTS
set at_ports {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# INSERTION AND WINDOW PER CLOCK
# The window around the mean arrival is 5% of the period or 30 ps, whichever is larger, as ASAP7 sign-off
# allows. For the core clock that is the plan's 45 ps.
set figures {}
dict for {clock pins} $sinks {
  set arrivals [lmap value [dict values $pins] {lindex $value 0}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set order [lsort -real -indices $arrivals]
  set low [lindex $arrivals [lindex $order 0]]
  set high [lindex $arrivals [lindex $order end]]
  set first [lindex [dict keys $pins] [lindex $order 0]]
  set last [lindex [dict keys $pins] [lindex $order end]]
  set driver [expr {[dict exists $at_source $clock] ? [tcl::mathfunc::min {*}[dict get $at_source $clock]] : 0.0}]
  puts [format "INSERTION %s %s: mean %.1f ps, min %.1f at %s, max %.1f at %s, %d clock pins, port net %.1f ps" \
    $clock $corner $mean $low $first $high $last [llength $arrivals] $driver]

  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set worst 0.0
  set worst_pin ""
  set counted 0
  set outside 0
  dict for {pin value} $pins {
    if {![dict exists $at_ports [lindex $value 2]]} {
      continue
    }
    incr counted
    set offset [expr {abs([lindex $value 0] - $mean)}]
    if {$offset > $window} {
      incr outside
    }
    if {$offset >= $worst} {
      set worst $offset
      set worst_pin $pin
    }
  }
  puts [format "PORT REGISTERS %s %s: %d, worst %.1f ps from the mean at %s, window %.1f ps" $clock $corner $counted \
    $worst $worst_pin $window]
  if {$counted == 0} {
    miss "no port register on $clock"
  }
  if {$outside} {
    miss [format "%d of %d port registers on %s lie outside %.1f ps of the mean arrival, the worst %s at %.1f ps" \
      $outside $counted $clock $window $worst_pin $worst]
  }
  lappend figures [format "%s insertion %.1f ps from the port (%.1f to %.1f), port skew %.1f of %.1f ps" $clock \
    [expr {$mean - $driver}] [expr {$low - $driver}] [expr {$high - $driver}] $worst $window]
}

# CLOCK PIN SLEW
# The limit holds at the typical corner. Other corners report their worst slew.
set limit 60.0
set worst 0.0
set worst_pin ""
set over 0
dict for {clock pins} $sinks {
  dict for {pin value} $pins {
    set slew [lindex $value 1]
    if {$slew > $limit} {
      incr over
    }
    if {$slew >= $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
}
puts [format "SLEW %s: worst %.1f ps at %s" $corner $worst $worst_pin]
if {$corner eq "typical" && $over} {
  miss [format "%d register clock pins have a slew above %.0f ps, the worst %s at %.1f ps" $over $limit $worst_pin \
    $worst]
}
lappend figures [format "clock pin slew %.1f ps%s" $worst [expr {$corner eq "typical" ? " (limit $limit)" : ""}]]

verdict CLOCK "$corner: [join $figures {, }]"
