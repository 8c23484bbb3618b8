# SESSION
set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session "$mode $corner"
set report $::env(FLAT_REPORT)
set with_parasitics [expr {![info exists ::env(FLAT_PARASITICS)] || $::env(FLAT_PARASITICS)}]

set ::failures 0
proc miss {message} {
  incr ::failures
  puts "FAIL $message"
}

# The Makefile reads the last line: PASS or FAIL with the session's figures.
proc verdict {figures} {
  if {$::failures} {
    puts "FLAT TIMING FAIL $::session: $::failures failures, $figures"
    exit 1
  }
  puts "FLAT TIMING PASS $::session: $figures"
  exit 0
}

# A read that fails is a failure of the check, not an error of the session.
proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    miss "$what: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

proc picoseconds {value} {
  return [format %.1f [expr {[sta::time_ui_sta $value] * 1e12}]]
}

# INPUTS
# FLAT_LEVELS holds the module, netlist and parasitics of each level, the top first.
set levels $::env(FLAT_LEVELS)
set liberty $::env(FLAT_LIBERTY)
set sdc $::env(FLAT_SDC)
if {![llength $liberty]} {
  miss "no Liberty file given"
}
foreach file [concat $liberty [list $sdc]] {
  if {![file readable $file]} {
    miss "missing $file"
  }
}
foreach {module netlist spef} $levels {
  puts "level $module: $netlist, [expr {$with_parasitics ? $spef : {no parasitics}}]"
  if {![file readable $netlist]} {
    miss "missing netlist of $module: $netlist"
  }
  if {$with_parasitics && ![file readable $spef]} {
    miss "missing parasitics of $module: $spef"
  }
}
if {[lindex $levels 0] ne $top} {
  miss "the first level is [lindex $levels 0], not the top $top"
}
if {$::failures} {
  verdict "inputs missing"
}

# LIBRARIES
# The kit's clock gates pass a rising edge on their unconditional arc alone. Once scan_en at 1 makes the
# conditional falling arc's condition true, OpenSTA disables that unconditional arc, and every register behind a
# gate loses its clock in shift mode. A copy of the library without that condition is read instead.
suppress_msg 1212
set work [file rootname $report]_liberty
file mkdir $work
foreach library $liberty {
  if {[file extension $library] eq ".lib"} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} mended]} {
      set library [file join $work [file tail $library]]
      set channel [open $library w]
      puts -nonewline $channel $mended
      close $channel
      puts "clock gate arcs mended in $library"
    }
  }
  attempt "Liberty $library" {
    read_liberty $library
  }
}

# NETLISTS
# Each level's netlist is flat, so a module defined in two of them would be read twice under one name.
set defined {}
foreach {module netlist spef} $levels {
  set channel [open $netlist]
  set names [regexp -all -inline -line {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} [read $channel]]
  close $channel
  foreach {line name} $names {
    if {[dict exists $defined $name]} {
      miss "module $name is defined in [dict get $defined $name] and in $netlist"
    }
    dict set defined $name $netlist
  }
  if {![dict exists $defined $module] || [dict get $defined $module] ne $netlist} {
    miss "$netlist does not define $module"
  }
  attempt "netlist $netlist" {
    read_verilog $netlist
  }
}
if {$::failures} {
  verdict "netlists not read"
}

attempt "link $top" {
  link_design $top
}
if {![sta::network_is_linked]} {
  miss "$top is not linked"
  verdict "not linked"
}

# A cell that no library or netlist defines is linked as a black box, which times nothing.
set unlinked {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
foreach cell [lrange $unlinked 0 19] {
  miss "unlinked cell $cell"
}
if {[llength $unlinked] > 20} {
  miss "[expr {[llength $unlinked] - 20}] more unlinked cells"
}
puts "$leaves leaf cells, [llength $unlinked] unlinked"

# PARASITICS
# The top's parasitics are read as they are, and each partition's once for every copy under the copy's path.
# Where a net crosses a partition's boundary, the two levels' networks join at the hierarchical pin.
set copies {}
foreach {module netlist spef} $levels {
  if {$module eq $top} {
    set paths [list ""]
  } else {
    set paths [lsort [lmap copy [get_cells -hierarchical -filter "ref_name == $module"] {get_full_name $copy}]]
    if {![llength $paths]} {
      miss "no copy of $module under $top"
    }
    lappend copies {*}$paths
  }
  if {!$with_parasitics} {
    continue
  }
  foreach path $paths {
    set where "$spef[expr {$path eq {} ? {} : " on $path"}]"
    # The reader's warnings go to a string, so nothing else may print until it ends.
    sta::redirect_string_begin
    if {$path eq ""} {
      set failed [catch {read_spef $spef} message]
    } else {
      set failed [catch {read_spef -path $path $spef} message]
    }
    set text [sta::redirect_string_end]
    if {$failed} {
      miss "parasitics $where: [lindex [split $message \n] 0]"
    }
    # A name that the netlist lacks shows parasitics of another layout.
    set unknown [regexp -all -inline -line {^Warning.* not found\.$} $text]
    if {[llength $unknown]} {
      miss "parasitics $where: [llength $unknown] names not in the netlist"
      foreach line [lrange $unknown 0 4] {
        puts "  $line"
      }
    }
  }
}
puts "partitions: [expr {[llength $copies] ? [join $copies {, }] : {none}}]"

# Every level's own sign-off requires each loaded net annotated, so none may be left here either. A driver that
# report_parasitic_annotation lists points at a name that a SPEF and its netlist do not share, or a missing copy.
# Drivers without a load have no wire and are not counted: unused SRAM outputs, the clock tree's dummy loads,
# inputs that a partition does not read. Tie cells have loads that only the search through all arcs finds.
set annotation "none read"
if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)} $text -> \
      bare bare_list partial partial_list]} {
    set loaded {}
    foreach name [split [string trim $bare_list] \n] {
      set name [string trim $name]
      if {$name eq ""} {
        continue
      }
      set driver [get_pins -quiet $name]
      if {![llength $driver]} {
        set driver [get_ports -quiet $name]
      }
      if {![llength $driver] || [llength [get_fanout -from $driver -pin_levels 1 -flat -trace_arcs all]] > 1} {
        lappend loaded $name
      }
    }
    set annotation "[llength $loaded] unannotated and $partial partially annotated drivers with loads,\
      [expr {$bare - [llength $loaded]}] unannotated without"
    puts "parasitics: $annotation"
    if {[llength $loaded] || $partial} {
      miss "parasitics: $annotation"
      foreach line [concat [lrange $loaded 0 9] [lrange [split [string trim $partial_list] \n] 0 9]] {
        puts "  [string trim $line]"
      }
    }
  } else {
    miss "cannot read report_parasitic_annotation"
  }
}

# CONSTRAINTS
# The top's mode file, with clocks propagated as after the tree.
set ::clock_tree_built 1
if {![attempt "constraints $sdc" {read_sdc $sdc}]} {
  verdict "constraints not read"
}

# The partitions' own constraints give the typical-only SRAM views twice the derate. The top's constraints have
# no SRAM to name, so the flat session sets the same here.
set memories [get_lib_cells -quiet */fakeram_*]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

set clocks [all_clocks]
if {![llength $clocks]} {
  miss "the constraints create no clock"
}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    miss "clock [get_name $clock] is ideal"
  }
}

# TIMING
# Setup and hold with their recovery and removal checks, over the whole flat design.
set figures {}
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {abs([sta::time_ui_sta $worst]) > 1.0} {
    miss "no $check path is timed"
    dict set figures $check [list wns n/a tns n/a violations n/a]
    continue
  }
  set wns [picoseconds $worst]
  set tns [picoseconds [total_negative_slack -$side]]
  set violations [sta::endpoint_violation_count $side]
  dict set figures $check [list wns $wns tns $tns violations $violations]
  if {$wns < 0} {
    miss "$check: worst slack $wns ps, total $tns ps over $violations endpoints"
  }
}

# An endpoint without a check is a path that this session does not judge, such as a register whose clock a
# constant has stopped.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
if {[string trim $text] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  miss "cannot read check_setup"
}
if {$unconstrained} {
  miss "$unconstrained unconstrained endpoints"
  foreach line [lrange [split [string trim $text] \n] 1 20] {
    puts "  [string trim $line]"
  }
}

# REPORT
set summary "FLAT $mode $corner"
foreach check {setup hold} {
  foreach {key value} [dict get $figures $check] {
    append summary " ${check}_${key}[expr {$key eq {violations} ? {} : {_ps}}]=$value"
  }
}
append summary " unconstrained=$unconstrained"
if {!$with_parasitics} {
  append summary " parasitics=none"
}
puts $summary

set channel [open $report w]
puts $channel $summary
puts $channel ""
foreach {module netlist spef} $levels {
  puts $channel "level $module: $netlist, [expr {$with_parasitics ? $spef : {no parasitics}}]"
}
puts $channel "partitions: [expr {[llength $copies] ? [join $copies {, }] : {none}}]"
puts $channel "constraints: $sdc"
puts $channel "cells: $leaves, [llength $unlinked] unlinked"
puts $channel "parasitics: $annotation"
if {[llength $memories]} {
  puts $channel "SRAM views are typical only, so paths through an SRAM are estimates."
}
puts $channel ""
close $channel

foreach {side check} {max setup min hold} {
  set channel [open $report a]
  puts $channel "[string toupper $check] PATHS"
  close $channel
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

verdict [string range $summary [string length "FLAT $mode $corner "] end]
