# TIMING VIEW WITH THE DERATES IN ITS CHECKS
# write_timing_model leaves the constraint's 5% derates out of the input checks, while the top applies its own
# derates only to the view's delay arcs, which carry the partition's clock tree and output paths. The top then
# reads each input check some 5% of the partition's clock insertion and input path better than flat timing does,
# about 40 ps on a long path such as the reset's fan-out to the symbol counters. The derates' share of each
# input's check is measured here, as the difference between the input's worst slack with the derates and without
# them, and added to that input's setup and hold constraints in the view.
#
# write_timing_model gives each output one delay table a transition, from the late (max) analysis, and the top
# times hold with those tables too. In the fast view the top then reads hold from a partition's outputs later,
# and so better, than flat timing does, by the gap between early and late arrival, some 10 ps on the tracker's
# outputs. The fast view serves hold at FF, so there each output's clocked delay tables are moved by the
# difference between its early and late arrival, for rise and fall apart.
# The slow view keeps the late tables, which setup at SS needs; hold at SS is judged with them, and flat timing
# judges it without.
#
# Early and late arrival of each output, for rise and fall, on paths from a register: a dict by name and
# transition of {early late}. An output that only an input reaches has no entry.
proc ::output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set times {}
      foreach delay {min max} {
        set path_end [lindex [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1] 0]
        if {$path_end eq "" || [get_property [get_property $path_end startpoint] direction] eq "input"} {
          break
        }
        lappend times [get_property [lindex [get_property $path_end points] end] arrival]
      }
      if {[llength $times] == 2} {
        dict set arrivals "$name $transition" $times
      }
    }
  }
  return $arrivals
}

# Worst setup and hold slack of each input other than a clock, by name
proc ::input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# write_derated_model LIBRARY DESIGN PATH: write_timing_model of the loaded design, with each input's share.
# The SRAMs' own doubled derates stay set in both timings, so the share holds the design-wide 5% alone.
proc ::write_derated_model {library_name design path} {
  set derated [input_slacks]
  # The design's derates stay off after this, so the model is the session's last timing.
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
  }
  set plain [input_slacks]
  set early_view [expr {$::env(VIEW_CORNER) eq "fast"}]
  set output_shift {}
  if {$early_view} {
    dict for {key times} [output_arrivals] {
      lassign $times early late
      dict set output_shift $key [expr {min(0.0, $early - $late)}]
    }
    if {![dict size $output_shift]} {
      utl::error FLW 969 "The fast view of $design has no clocked output to move to its early arrival."
    }
  }
  set derate_share {}
  dict for {name slacks} $derated {
    lassign $slacks setup hold
    lassign [dict get $plain $name] plain_setup plain_hold
    set setup_share [expr {$setup eq "INF" || $plain_setup eq "INF" ? 0.0 : max(0.0, $plain_setup - $setup)}]
    set hold_share [expr {$hold eq "INF" || $plain_hold eq "INF" ? 0.0 : max(0.0, $plain_hold - $hold)}]
    dict set derate_share $name [list $setup_share $hold_share]
  }
  write_timing_model -library_name $library_name -cell_name $design $path

  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set share {}
  set check ""
  set clocked 0
  set table ""
  set changed 0
  set moved 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
      set pin $pin_name
      set share [expr {[dict exists $derate_share $pin] ? [dict get $derate_share $pin] : {}}]
      set clocked 0
      set table ""
    } elseif {[regexp {timing_type : (setup|recovery|hold|removal)_} $line -> type]} {
      set check [expr {$type in {setup recovery} ? 0 : 1}]
      set clocked 0
    } elseif {[regexp {timing_type : (rising|falling)_edge} $line]} {
      set check ""
      set clocked 1
    } elseif {[regexp {timing_type :} $line]} {
      set check ""
      set clocked 0
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
      set table $transition
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$early_view && $clocked && $table ne "" && [regexp {^(\s*values\(")([-0-9.eE+, ]+)("\);)\s*$} $line -> head values tail]} {
      if {![dict exists $output_shift "$pin $table"]} {
        utl::error FLW 970 "Clocked output $pin of the fast view has no measured $table arrival."
      }
      set shift [dict get $output_shift "$pin $table"]
      set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail"
      incr moved
    } elseif {$early_view && $clocked && $table ne "" && [regexp {values\(} $line]} {
      utl::error FLW 971 "Delay table of $pin in the view is not one line: $line"
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);)\s*$} $line -> head value tail]} {
      if {![llength $share]} {
        utl::error FLW 966 "Input $pin has a check in the view but no measured derate share."
      }
      set line [format "%s%.5f%s" $head [expr {$value + [lindex $share $check]}] $tail]
      incr changed
    } elseif {$check ne "" && [regexp {values\(} $line]} {
      utl::error FLW 967 "Check of $pin in the view is not a single value: $line"
    }
    lappend out $line
  }
  if {!$changed} {
    utl::error FLW 968 "The view of $design has no input check to carry the derates."
  }
  if {$early_view && !$moved} {
    utl::error FLW 972 "The fast view of $design has no clocked output table to move."
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  set worst_setup 0.0
  set worst_hold 0.0
  dict for {name shares} $derate_share {
    lassign $shares setup_share hold_share
    if {$setup_share > $worst_setup} {set worst_setup $setup_share; set worst_setup_pin $name}
    if {$hold_share > $worst_hold} {set worst_hold $hold_share; set worst_hold_pin $name}
  }
  puts [format "Derates in the view: %d check values, most %.1f ps setup (%s) and %.1f ps hold (%s)" $changed \
    $worst_setup [expr {$worst_setup > 0 ? $worst_setup_pin : "none"}] $worst_hold [expr {$worst_hold > 0 ? $worst_hold_pin : "none"}]]
  if {$early_view} {
    set most 0.0
    set most_key none
    dict for {key shift} $output_shift {
      if {$shift < $most} {set most $shift; set most_key $key}
    }
    puts [format "Outputs at their early arrival in the view: %d delay tables, most %.1f ps (%s)" $moved $most $most_key]
  }
  if {[info exists ::env(VIEW_SHARE_REPORT)]} {
    set channel [open $::env(VIEW_SHARE_REPORT) w]
    dict for {name shares} $derate_share {
      puts $channel [format "%s %.2f %.2f" $name {*}$shares]
    }
    dict for {key shift} $output_shift {
      puts $channel [format "%s %.2f" [join $key :] $shift]
    }
    close $channel
  }
}
