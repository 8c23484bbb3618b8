# TIMING VIEW WITH THE DERATES IN ITS CHECKS
# write_timing_model leaves the constraint's 5% derates out of the input checks, while the top applies its own
# derates only to the view's delay arcs, which carry the partition's clock tree and output paths. The top then
# read each input check some 5% of the partition's clock insertion and input path better than flat timing does:
# tracker-8's core_rst_n setup check 434.6 ps in the slow view, against 477.5 ps in flat timing, where the reset
# fans out through 626 ps to the symbol counters (top-7: +7.9 ps with the views, -62.1 ps flat). The derates'
# share of each input's check is measured here, as the difference between the input's worst slack with the
# derates and without them, and added to that input's setup and hold constraints in the view.
#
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
  set changed 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
      set pin $pin_name
      set share [expr {[dict exists $derate_share $pin] ? [dict get $derate_share $pin] : {}}]
    } elseif {[regexp {timing_type : (setup|recovery|hold|removal)_} $line -> type]} {
      set check [expr {$type in {setup recovery} ? 0 : 1}]
    } elseif {[regexp {timing_type :} $line]} {
      set check ""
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
  if {[info exists ::env(VIEW_SHARE_REPORT)]} {
    set channel [open $::env(VIEW_SHARE_REPORT) w]
    dict for {name shares} $derate_share {
      puts $channel [format "%s %.2f %.2f" $name {*}$shares]
    }
    close $channel
  }
}
