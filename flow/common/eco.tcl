# DESIGN AND PARASITICS
# The routed database is timed on the flow's final extraction, read for each corner, as at sign-off. Extracting
# again here would drop the router's patches from the wires that stay.
#
# ECO_PASS 2 and later take the previous pass's routed result and its extraction, repair setup, give a buffer
# to each data pin still under the hold floor (section Hold endpoints that repair leaves) and route the nets at
# the previous pass's markers again; with no change, a pass writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set input [expr {$pass == 1 ? "6_0_eco" : "6_1_fill"}]
load_design $input.odb $input.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}
puts "ECO pass $pass on $input"
set ::clock_tree_built 1
read_sdc $::env(RXA_SDC)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Cell places before the changes, to find the nets whose wires must go
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
if {$::env(ECO_ROUTE) eq "incremental"} {
  global_route -start_incremental
}

# The edits up to the section Hold endpoints that repair leaves belong to the first pass alone.
set moved_clock_nets {}
if {$pass == 1} {

# SRAM CLOCK BUFFERS OFF THE EDGE
# The tree step puts each SRAM's clock buffer beside its clock pin. Beside a west SRAM that is the core's west
# edge, outside the first M5 strap, and the buffer with the SRAM's input hold buffers made the partitions' worst
# static drop there (0.58% in the lane, 0.55% in the tracker). Such a buffer moves 6 um into the core.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match *_macro_clkbuf [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x - [$core xMin] < 5 * $dbu} {
    $inst setLocation [expr {[$core xMin] + 6 * $dbu}] $y
  } elseif {[$core xMax] - $x < 5 * $dbu} {
    $inst setLocation [expr {[$core xMax] - 6 * $dbu}] $y
  } else {
    continue
  }
  puts "SRAM clock buffer [$inst getName] moved from x [expr {double($x) / $dbu}] um"
}

# LONG CLOCK LEAVES
# The tree builder can leave a leaf net whose sinks stand far apart, such as a gated clock's ten registers over
# 89 um in the lane, with 122 ps of slew at TT against the kit's 60 ps. A leaf with more than ECO_CLOCK_SLEW at
# the slow corner gets a buffer from the same net for its sinks more than 20 um west of the driver, and another
# for those more than 20 um east, where a side has three or more. One buffer for the far sinks of both sides
# would stand at their centre, still some 90 um from the farthest, and leave the slew near 120 ps at TT. A net
# that feeds buffers or partitions is a branch of a balanced tree and is left alone.
# A leaf over the bound that has no such side keeps its sinks and its slew, so on a level that names
# ECO_CLOCK_UPSIZE its driver takes that cell where the cell is wider.
# A side with one or two far sinks moves each to the leaf of the same tree whose driver is nearest to it, where
# that driver stands within 20 um. The tree builder's dummy loads (clkload*, a buffer whose output is open) stay
# by their driver and do not make a leaf a branch.
# On a level that sets ECO_CLOCK_SINK_BUFFER, such a far sink that no leaf takes and whose own slew is over the
# bound gets a buffer of its own, halfway from the leaf's driver to it, so that neither the buffer's input nor the
# sink is at the end of the whole wire. This covers a lone register some 80 um from its driver on a gated clock's
# small tree, where no other leaf stands within 20 um. The tree builder names the leaves of such small trees
# clknet_N_N__leaf_*, which the move above does not take as leaves of a tree. The top upsizes instead
# (ECO_CLOCK_UPSIZE), and the tracker does neither.
# Every far sink over the bound that stays as it is is printed, with its slew.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
set leaf_drivers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    lassign [$driver getAvgXY] -> x y
    dict lappend leaf_drivers $tree [list $net $x $y]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  set far {west {} east {}}
  set sink_slews {}
  set worst 0.0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [[$iterm getInst] getMaster]
    if {[$sink isBlock]} {
      set leaf 0
    }
    if {[regexp {^(BUF|HB)} [$sink getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaf 0
        }
      }
      continue
    }
    set sink_slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    dict set sink_slews $iterm $sink_slew
    set worst [expr {max($worst, $sink_slew)}]
    lassign [$iterm getAvgXY] -> x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * $dbu} {
      dict lappend far [expr {$x < $driver_x ? "west" : "east"}] $iterm $x $y
    }
  }
  if {!$leaf || $worst <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set split 0
  foreach side {west east} {
    set group [dict get $far $side]
    if {[llength $group] < 3 * 3} {
      set candidates {}
      if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree] && [dict exists $leaf_drivers $tree]} {
        set candidates [dict get $leaf_drivers $tree]
      }
      foreach {iterm x y} $group {
        set nearest NULL
        set nearest_distance [expr {20 * $dbu}]
        foreach candidate $candidates {
          lassign $candidate other other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other ne $net && $distance <= $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
          }
        }
        set sink_slew [dict get $sink_slews $iterm]
        if {$nearest eq "NULL" && $sink_slew > $::env(ECO_CLOCK_SLEW)} {
          if {[info exists ::env(ECO_CLOCK_SINK_BUFFER)] && $::env(ECO_CLOCK_SINK_BUFFER) == 1} {
            set name eco_clkbuf[incr count]
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set far_net [odb::dbNet_create $block ${name}_clk]
            $far_net setSigType CLOCK
            $iterm connect $far_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $far_net
            $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
            $buffer setPlacementStatus PLACED
            puts [format "clock leaf %s at %.1f ps: %s/%s at %.1f ps, %.1f um from the driver, given %s halfway" \
              [$net getName] $worst [[$iterm getInst] getName] [[$iterm getMTerm] getName] $sink_slew \
              [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] $name]
            incr split
          } else {
            puts [format "clock leaf %s at %.1f ps: %s/%s at %.1f ps, %.1f um from the driver, kept" \
              [$net getName] $worst [[$iterm getInst] getName] [[$iterm getMTerm] getName] $sink_slew \
              [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
          }
        }
        if {$nearest eq "NULL"} {
          continue
        }
        $iterm disconnect
        $iterm connect $nearest
        lappend moved_clock_nets $net $nearest
        puts [format "clock leaf %s at %.1f ps: %s/%s moved to %s, %.1f um from its driver" [$net getName] $worst \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
        incr split
      }
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach {iterm x y} $group {
      lappend loads $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name eco_clkbuf[incr count]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set far_net [odb::dbNet_create $block ${name}_clk]
    $far_net setSigType CLOCK
    foreach iterm $loads {
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    puts [format "clock leaf %s at %.1f ps: %d sinks %s of the driver moved to %s" [$net getName] $worst \
      [llength $loads] $side $name]
    incr split
  }
  if {$split == 0 && [info exists ::env(ECO_CLOCK_UPSIZE)] && $::env(ECO_CLOCK_UPSIZE) ne ""} {
    set driver_inst [$driver getInst]
    set old_master [$driver_inst getMaster]
    set new_master [[ord::get_db] findMaster $::env(ECO_CLOCK_UPSIZE)]
    if {$new_master eq "NULL"} {
      utl::error FLW 977 "ECO_CLOCK_UPSIZE names no cell: $::env(ECO_CLOCK_UPSIZE)."
    }
    if {[$new_master getWidth] > [$old_master getWidth]} {
      $driver_inst swapMaster $new_master
      puts [format "clock leaf %s at %.1f ps with no side to split: driver %s from %s to %s" [$net getName] \
        $worst [$driver_inst getName] [$old_master getName] [$new_master getName]]
    } else {
      puts [format "clock leaf %s at %.1f ps with no side to split, driver %s already %s" [$net getName] \
        $worst [$driver_inst getName] [$old_master getName]]
    }
  }
}

# WIDE NETS
# Sign-off reads slew over the limit at the far loads of signal nets with more than a hundred loads, where the
# ECO's own timing reads them under it, even behind a BUFx24. Repair sizes the driver up and keeps the net whole.
# Such a net, with more than ECO_SPLIT_LOADS loads, is split in two halves along the longer side of its loads'
# box, each half behind a BUFx12f at its centre, and timing repair follows.
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $::env(ECO_SPLIT_LOADS)} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set middle [expr {[llength $loads] / 2}]
  foreach half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
    set name eco_split[incr split_count]
    set buffer [odb::dbInst_create $block $split_master $name]
    set half_net [odb::dbNet_create $block ${name}_d]
    set sum_x 0
    set sum_y 0
    foreach load $half {
      lassign $load iterm x y
      $iterm connect $half_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half_net
    $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $buffer setPlacementStatus PLACED
  }
  puts "wide net [$net getName]: [llength $loads] loads split in two behind eco_split[expr {$split_count - 1}] and eco_split$split_count"
}

}

# PARASITICS OF NEW AND CHANGED NETS
# The nets that the edits above made carry no parasitics, and repair would time them, and every net that it
# changes, on wire load models (EST-0027), so that hold which repair reads as met can fail once routed. Every net
# gets a placement estimate first, and the extraction is then read again for the nets that it holds, so that
# repair times the routed nets on their wires and estimates the ones that it changes.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only new, moved and resized cells may move, so the rest is locked through legalization.
# Sign-off reads the slew and load of some nets more than 10% above what the ECO's own timing reads, so slew and
# capacitance are repaired with 20% in hand. A fanout bound instead puts buffers on more than a hundred nets, some
# of them delay cells, and makes the slew worse.
# A level whose flow keeps its buffers (the top's port buffers) keeps them here too.
set keep_buffers [expr {[info exists ::env(SKIP_BUFFER_REMOVAL)] && $::env(SKIP_BUFFER_REMOVAL) == 1 ? "-skip_buffer_removal" : ""}]
if {$pass == 1} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -hold -setup -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$keep_buffers
} else {
  # A net that the first pass changes can time much worse once routed than on its estimate, such as a shadow
  # configuration net that feeds all five partitions once its driver is upsized. The second pass repairs setup
  # on the routed extraction, with a margin for the estimates of the nets it makes.
  # Repair times a net that it changes on the global routes that the incremental router takes from the stored
  # guides. Those can reach only some pins of a repair buffer's net, and repair then stops with RSZ-0074 when it
  # comes to that buffer. The run after such a stop (flow/common/eco_pass.sh sets ECO_SKIP_BUFFERING) neither
  # adds nor removes buffers.
  if {[info exists ::env(ECO_SKIP_BUFFERING)] && $::env(ECO_SKIP_BUFFERING) == 1} {
    set keep_buffers {-skip_buffer_removal -skip_buffering -skip_gate_cloning}
  }
  repair_timing -setup -setup_margin 10 -verbose {*}$keep_buffers
}

# HOLD ENDPOINTS THAT REPAIR LEAVES
# repair_timing can leave endpoints under the margin (RSZ-0064), such as an input port's path that stays some
# 10 ps short while its buffers go elsewhere, though it has ample setup slack. The ECO times the ports against one
# reference register for both corners, so it sees 25 to 30 ps less setup slack on them than sign-off. Each data
# pin still under ECO_HOLD_FLOOR gets one buffer ahead of it a round, while its setup slack stays above
# ECO_HOLD_SETUP. The data pins of blocks (partitions and SRAMs) count too, because repair can read a partition's
# inputs as met on the nets that it changed and estimated again while they fail at FF once routed.
# A register's data pin whose shortest path starts at an input port is held to ECO_HOLD_PORT_FLOOR where a level
# sets it higher. Flat timing counts the top's input delays from a reference register that the constraints pick
# among every register of the flat netlist, the partitions' included, and can read a path from a scan_in port a
# few ps short at FF where the ECO reads it above the 5 ps floor. Those paths have 300 ps of setup budget at a
# 904 ps period.
proc hold_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![string equal -nocase [get_property $pin lib_pin_name] clk]} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc from_input_port {pin} {
  set path [find_timing_paths -to $pin -path_delay min]
  if {[llength $path] == 0} {
    return 0
  }
  set start [get_property [lindex $path 0] startpoint]
  return [expr {[$start is_top_level_port] && [get_property $start direction] eq "input"}]
}
set port_floor [expr {[info exists ::env(ECO_HOLD_PORT_FLOOR)] ? max($::env(ECO_HOLD_PORT_FLOOR), $::env(ECO_HOLD_FLOOR))
                                                                : $::env(ECO_HOLD_FLOOR)}]
set hold_count 0
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  set port_ends 0
  foreach pin [hold_pins] {
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack eq "INF" || $hold_slack >= $port_floor} {
      continue
    }
    if {$hold_slack >= $::env(ECO_HOLD_FLOOR)} {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || ![from_input_port $pin]} {
        continue
      }
      incr port_ends
    }
    dict set ends [get_full_name $pin] [list $hold_slack [get_property $pin slack_max]]
  }
  puts "hold round $round: [dict size $ends] data pins under $::env(ECO_HOLD_FLOOR) ps, or under $port_floor ps from an input port ($port_ends)"
  dict for {name slacks} $ends {
    lassign $slacks hold_slack setup_slack
    if {$setup_slack < $::env(ECO_HOLD_SETUP)} {
      puts [format "hold endpoint %s left at %.1f ps, setup %.1f ps" $name $hold_slack $setup_slack]
      continue
    }
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    }
    set buffer eco_hold[incr hold_count]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_d
    puts [format "hold endpoint %s at %.1f ps, setup %.1f ps: %s" $name $hold_slack $setup_slack $buffer]
  }
}
report_worst_slack -min

# INGRESS OVER THE TRACKER
# The top's DFE pins of lanes 1 and 2 stand under the tracker, which has no rows. Hold buffers that repair puts
# between such a pin and its port buffer in the channel are legalized beside the tracker, and one of them then
# drives the whole way back, with some 240 ps in that one cell. As in the tree stage (flow/rxa/post_cts.tcl),
# each such buffer moves into the channel straight above the pin.
set tracker [$block findInst u_tracker]
if {$tracker ne "NULL"} {
  set tracker_box [$tracker getBBox]
  set ingress_y [expr {[$tracker_box yMax] + 6 * $dbu}]
  set moved 0
  foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || $y > [$tracker_box yMin]
        || $x < [$tracker_box xMin] || $x > [$tracker_box xMax]} {
      continue
    }
    while {[llength [$net getITerms]] == 1} {
      set cell [[lindex [$net getITerms] 0] getInst]
      set output [$cell getFirstOutput]
      if {[[$cell getMaster] isBlock] || $output eq "NULL"} {
        break
      }
      if {[lindex [$cell getLocation] 1] < [$tracker_box yMax]} {
        $cell setLocation $x $ingress_y
        incr moved
      }
      set net [$output getNet]
    }
  }
  puts "ECO: ingress over the tracker, $moved buffers moved into the channel"
}

# NETS WITH ROUTING MARKERS
# The routed database's own DRC report names the nets at its markers, and those are routed again with the
# changed ones, since the flow's detailed routing can leave a marker beside a partition's edge through all its
# iterations. The first pass reads the flow's report (ECO_DRC_REPORT), the second the first pass's.
set drc_report [expr {$pass == 1 ? ([info exists ::env(ECO_DRC_REPORT)] ? $::env(ECO_DRC_REPORT) : "")
                                  : "$::env(REPORTS_DIR)/6_0_eco_drc.rpt"}]
set drc_nets {}
if {$drc_report ne ""} {
  if {![file exists $drc_report]} {
    utl::error FLW 976 "No DRC report $drc_report for the ECO."
  }
  set channel [open $drc_report]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set drc_nets $name $net
    }
  }
  close $channel
  puts "ECO: [dict size $drc_nets] nets at the markers of [file tail $drc_report]"
}

# A cell on such a net that stands within 3 um of a partition's edge moves 4 um out from it. The nets of a
# repeater about 1 um from the edge come back with shorts against the partition's M4 and M5 on every pass.
set edge_moves 0
dict for {name net} $drc_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach partition [$block getInsts] {
      if {![[$partition getMaster] isBlock]} {
        continue
      }
      set area [$partition getBBox]
      set cell [$inst getBBox]
      lassign [$inst getLocation] x y
      set reach [expr {3 * $dbu}]
      set overlap_y [expr {[$cell yMax] > [$area yMin] && [$cell yMin] < [$area yMax]}]
      set overlap_x [expr {[$cell xMax] > [$area xMin] && [$cell xMin] < [$area xMax]}]
      if {$overlap_y && [$cell xMin] >= [$area xMax] && [$cell xMin] - [$area xMax] < $reach} {
        set x [expr {[$area xMax] + 4 * $dbu}]
      } elseif {$overlap_y && [$cell xMax] <= [$area xMin] && [$area xMin] - [$cell xMax] < $reach} {
        set x [expr {[$area xMin] - 4 * $dbu - [$cell getDX]}]
      } elseif {$overlap_x && [$cell yMin] >= [$area yMax] && [$cell yMin] - [$area yMax] < $reach} {
        set y [expr {[$area yMax] + 4 * $dbu}]
      } elseif {$overlap_x && [$cell yMax] <= [$area yMin] && [$area yMin] - [$cell yMax] < $reach} {
        set y [expr {[$area yMin] - 4 * $dbu - [$cell getDY]}]
      } else {
        continue
      }
      $inst setLocation $x $y
      incr edge_moves
      puts "ECO: [$inst getName] of [$net getName] moved off [$partition getName]'s edge"
    }
  }
}

# A marker against an obstruction, such as the partitions' M6 obstruction at their edges, gets a keep-out on its
# layer 0.2 um around it while its nets are routed again, so that the router takes another track, and the
# keep-out goes once routing is done. Without it the wire comes back to the same spot, some 50 nm from the
# obstruction.
set keepouts {}
if {$drc_report ne ""} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set number {([-0-9.]+)}
  foreach {-> sources x0 y0 x1 y1 layer_name} [regexp -all -inline \
      "srcs: (\[^\n\]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text] {
    if {![string match *obstruction* $sources]} {
      continue
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set margin 0.2
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
      [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    puts "ECO: keep-out on $layer_name around the marker at ($x0, $y0) of $sources"
  }
}

# With no cell changed and no marker, the second pass leaves the first pass's result as it was written.
set edits 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr edits
  }
}
if {$pass >= 2 && $edits == 0 && [dict size $drc_nets] == 0} {
  puts "ECO pass $pass: no data pin under $::env(ECO_HOLD_FLOOR) ps and no setup miss on the routed extraction, nothing written"
  puts "ECO PASS $pass DONE"
  exit
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# ECO_PAD_SITES (sites, on each side) keeps the new and changed cells off the kept cells' pins during
# legalization. A new cell legalized against a kept register can leave the register's data pin with no access
# point (DRT-1231), and routing that register's nets again does not free it. The filler placed afterwards takes
# the gap.
set pad_sites [expr {[info exists ::env(ECO_PAD_SITES)] ? $::env(ECO_PAD_SITES) : 0}]
set padded {}
if {$pad_sites > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend padded [$inst getName]
    }
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] -left $pad_sites -right $pad_sites
  }
  puts "ECO: [llength $padded] new or changed cells padded by $pad_sites sites on each side"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $padded] > 0} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
check_placement -verbose

# ROUTING
# ECO_ROUTE full routes every net again from a new global route, and incremental only the nets of new, moved
# and resized cells. Routing only the changed nets can stop in detailed routing on a pin whose access the kept
# wires block (DRT-1231), so the changed cells are padded, and a pass that stops is tried again with the named
# pin's neighbours (flow/common/eco_pass.sh). The lanes route incrementally and the tracker in full (mk/eco.mk).
# A full route at the top makes the clock trunks longer, with several hundred ps of slew at the leaves, and hold
# fails by tens of ps. The top keeps its wires and routes the changed nets alone.
set changed_cells {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend changed_cells $inst
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed_cells $inst
  }
}
puts "ECO: $added cells added, [expr {[llength $changed_cells] - $added}] cells moved or resized"
if {$::env(ECO_ROUTE) eq "incremental"} {
  # The cells beside a changed cell in its row have their signal nets routed again too, because the kept wires
  # can leave a kept register's data pin beside new hold buffers with no access (DRT-1231). A pin that a pass still
  # names in DRT-1231 is listed in ECO_ACCESS_PINS_FILE by the ECO stage (flow/common/eco_pass.sh), which runs
  # the pass again, and the signal nets of that pin's cell and of every cell within 1 um are routed again.
  set bucket [expr {5 * $dbu}]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      dict lappend bins $bx,[expr {[$box yMin] / $bucket}] $inst
    }
  }
  # Cells whose outline comes within reach_x and reach_y (dbu) of the given cell's
  proc ::cells_beside {inst bins bucket reach_x reach_y} {
    set box [$inst getBBox]
    set found {}
    for {set bx [expr {([$box xMin] - $reach_x) / $bucket}]} {$bx <= ([$box xMax] + $reach_x) / $bucket} {incr bx} {
      for {set by [expr {([$box yMin] - $reach_y) / $bucket - 1}]} {$by <= ([$box yMax] + $reach_y) / $bucket} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= [$box xMin] - $reach_x && [$other_box xMin] <= [$box xMax] + $reach_x &&
              [$other_box yMax] > [$box yMin] - $reach_y && [$other_box yMin] < [$box yMax] + $reach_y} {
            dict set found [$other getName] $other
          }
        }
      }
    }
    return [dict values $found]
  }
  # A changed cell's neighbours in its row, up to 0.5 um away; a named pin's cell and every cell within 1 um.
  set route_cells {}
  foreach inst $changed_cells {
    foreach other [cells_beside $inst $bins $bucket [expr {$dbu / 2}] 0] {
      dict set route_cells [$other getName] $other
    }
  }
  set access_cells 0
  if {[info exists ::env(ECO_ACCESS_PINS_FILE)] && [file exists $::env(ECO_ACCESS_PINS_FILE)]} {
    set channel [open $::env(ECO_ACCESS_PINS_FILE)]
    foreach pin [split [string trim [read $channel]] "\n"] {
      set inst_name [file dirname $pin]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 978 "ECO: the pin $pin without access point names no cell."
      }
      foreach other [concat [list $inst] [cells_beside $inst $bins $bucket $dbu $dbu]] {
        dict set route_cells [$other getName] $other
      }
      incr access_cells
    }
    close $channel
  }
  puts "ECO: [dict size $route_cells] cells beside the changed cells and the $access_cells cells named by DRT-1231"
  set rerouted {}
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  # The nets of the cells beside them, signal nets only, so that the clock tree keeps its wires. Their pins stay,
  # so each connection is made again for the incremental global route to take the net up.
  foreach inst [dict values $route_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $iterm disconnect
      $iterm connect $net
    }
  }
  # The clock leaves that gave or took a sink (section Long clock leaves) are routed again whole.
  foreach net $moved_clock_nets {
    if {![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  # A net's connection is made again so that the incremental global route takes it up with the others.
  dict for {name net} $drc_nets {
    if {![dict exists $rerouted $name]} {
      dict set rerouted $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "ECO: [dict size $rerouted] nets routed again"
  global_route -end_incremental -verbose
  # The last try of a pass that stopped with DRT-1231 (flow/common/eco_pass.sh sets ECO_ACCESS_ALL) takes the
  # wires off every signal net and routes them again in the guides that they have; the clock nets keep their
  # wires, so the tree stays as it was timed.
  if {[info exists ::env(ECO_ACCESS_ALL)] && $::env(ECO_ACCESS_ALL) == 1} {
    set bare 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr bare
      }
    }
    puts "ECO: wires taken off all $bare signal nets, routed again in their guides"
  }
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Some hundreds of hold buffers and the new M6 closures at the partitions' pin ends leave the new global route
  # some tens of units of overflow, mostly on M6, where the routed database had none. Global routing would stop
  # there, so the overflow is allowed and the detailed router is left to clear it.
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

# DETAILED ROUTE AND FILL
# The top's routing after a small change settles within some 20 iterations or not at all, and a late iteration
# can spend some 15 minutes on one marker. Its ECO stops at the 30th.
set iterations [expr {$::env(ECO_ROUTE) eq "incremental" ? [list -droute_end_iter 30] : {}}]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$iterations
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The database is written before the extraction that reports the result.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
puts "ECO PASS $pass DONE"
