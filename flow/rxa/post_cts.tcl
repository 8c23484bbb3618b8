# The top's registers must clock with the partitions' internal registers, which the partitions' views place one
# insertion delay (about 400 ps in a lane, 300 ps in the tracker at the slow corner) after their clock pins. The
# partitions get a short branch from the core_clk pin, the lanes at equal arrival, and the register tree and the
# cfg_clk tree each get a delay chain at their root, so that the delay is shared by every register behind it.
global leaves insertion delay_master delay_count
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
read_sdc $::env(RXA_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# A buffer ahead of the given pins, which it takes from their net, at x y in dbu
proc ::insert_buffer_before {iterms master name x y} {
  set block [ord::get_db_block]
  set old_net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc ::late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc ::register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc ::buffer_delay {buffer} {
  return [expr {[late_arrival [$buffer getName]/Y] - [late_arrival [$buffer getName]/A]}]
}

# Insertion delay of a partition at the slow corner, from its view's max_clock_tree_path arc
proc ::view_insertion {cell} {
  foreach library $::env(SLOW_LIB_FILES) {
    if {[file tail $library] ne "${cell}_slow.lib"} {
      continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  utl::error FLW 952 "No max_clock_tree_path for $cell in the slow views."
}

# PARTITION BRANCH
# A trunk buffer mid-channel feeds one buffer midway between lanes 0 and 1, one midway between lanes 2 and 3, and
# the tracker's buffer. Each partition pin has a buffer of its own beside it.
set port_net [[$block findBTerm core_clk] getNet]
set channel_y [expr {([[[$block findInst u_tracker] getBBox] yMax] + [[[$block findInst u_lane0] getBBox] yMin]) / 2}]
set leaves {}
foreach iterm $::partition_clock_pins {
  lassign [$iterm getAvgXY] -> x y
  set name [[$iterm getInst] getName]
  set leaf [odb::dbInst_create $block $trunk_master ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $iterm connect $net
  [$leaf findITerm Y] connect $net
  $leaf setLocation [expr {int($x)}] $channel_y
  $leaf setPlacementStatus PLACED
  dict set leaves $name $leaf
}

proc ::midpoint_x {first second} {
  lassign [[dict get $::leaves $first] getLocation] x0
  lassign [[dict get $::leaves $second] getLocation] x1
  return [expr {($x0 + $x1) / 2}]
}
set west_x [midpoint_x u_lane0 u_lane1]
set east_x [midpoint_x u_lane2 u_lane3]
set trunk [odb::dbInst_create $block $trunk_master core_clk_partitions_buf]
set trunk_net [odb::dbNet_create $block core_clk_partitions]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {int(($west_x + $east_x) / 2)}] $channel_y
$trunk setPlacementStatus PLACED
foreach {side x lanes} [list west $west_x {u_lane0 u_lane1} east $east_x {u_lane2 u_lane3}] {
  set middle [odb::dbInst_create $block $trunk_master core_clk_lanes_${side}_buf]
  set middle_net [odb::dbNet_create $block core_clk_lanes_$side]
  $middle_net setSigType CLOCK
  [$middle findITerm A] connect $trunk_net
  [$middle findITerm Y] connect $middle_net
  $middle setLocation [expr {int($x)}] $channel_y
  $middle setPlacementStatus PLACED
  foreach lane $lanes {
    [[dict get $leaves $lane] findITerm A] connect $middle_net
  }
}
[[dict get $leaves u_tracker] findITerm A] connect $trunk_net
estimate_parasitics -placement

# Each partition's registers at the latest of them: pin arrival plus insertion delay
set insertion [dict create u_tracker [view_insertion rxa_tracker]]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  dict set insertion $lane [view_insertion rxa_lane]
}
proc ::internal_arrival {name} {
  return [expr {[late_arrival $name/core_clk] + [dict get $::insertion $name]}]
}
set count 0
foreach name [dict keys $leaves] {
  while {1} {
    set latest [tcl::mathfunc::max {*}[lmap other [dict keys $leaves] {internal_arrival $other}]]
    set leaf [dict get $leaves $name]
    if {$latest - [internal_arrival $name] < 10.0} {
      break
    }
    lassign [$leaf getLocation] x y
    insert_buffer_before [list [$leaf findITerm A]] $delay_master ${name}_clkdelay[incr count] $x $y
    estimate_parasitics -placement
  }
  puts [format "partition %s: clock pin %.1f ps, registers %.1f ps" $name [late_arrival $name/core_clk] [internal_arrival $name]]
}
set partition_registers [tcl::mathfunc::max {*}[lmap name [dict keys $leaves] {internal_arrival $name}]]

# TRACKER RESET STAGE
# The tracker's registers clock some 35 ps before the top's, and its core_rst_n fans out through some 600 ps to
# its symbol counters. On the register tree the top's last reset stage for the tracker missed setup there:
# top-7's flat timing -62.1 ps, launched at 566.8 ps behind a leaf that the ECO split, and top-8 -0.7 ps at
# global route on views that carry the derates. The stage stands 6 um from the tracker's clock buffer, and it
# clocks from the tracker's own branch instead, with the tracker's pin. That gives about 270 ps of setup slack,
# and hold repair below fills the gap that the tracker's input hold check then leaves (some 70 ps at FF). The
# stage's scan link to the next chain element gets hold buffers for the same reason.
set reset_stage [get_cells -quiet {u_tracker_reset/reset_n_out*}]
if {[llength $reset_stage] != 1} {
  utl::error FLW 953 "The tracker's reset stage u_tracker_reset/reset_n_out is not one register."
}
set reset_clock [[sta::sta_to_db_inst $reset_stage] findITerm CLK]
set tracker_net [[[dict get $leaves u_tracker] findITerm Y] getNet]
$reset_clock disconnect
$reset_clock connect $tracker_net
estimate_parasitics -placement
puts [format "tracker reset stage on %s: clock %.1f ps, tracker pin %.1f ps" [$tracker_net getName] \
  [late_arrival [get_full_name $reset_stage]/CLK] [late_arrival u_tracker/core_clk]]

# BRANCH BUFFERS AT THEIR LOADS
# The tree builder puts the register tree's first branch buffers in the channel beside the tracker
# (clkbuf_1_0_1_core_clk_regs at x 181 um), while every leaf buffer that they drive stands in the top's west or
# east region, 50 to 100 um away. Routed on M3 and M4, that branch of top-final-3 reached 327.8 ps of slew at FF
# at its farthest leaf buffer, over the kit's 320 ps. A branch buffer below the root whose loads are all clock
# buffers therefore moves to their centre where it stands more than 40 um from it. The delay chain and repair
# below then work from the new arrivals.
set moved_branches 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![regexp {^clkbuf_[1-9]} [[$driver getInst] getName]]} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
      break
    }
    lassign [$iterm getAvgXY] -> x y
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {!$buffers_only || $count < 2} {
    continue
  }
  set branch [$driver getInst]
  lassign [$driver getAvgXY] -> driver_x driver_y
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  if {$distance > 40 * $dbu} {
    $branch setLocation [expr {$centre_x - [[$branch getMaster] getWidth] / 2}] $centre_y
    $branch setPlacementStatus PLACED
    puts [format "branch %s moved %.1f um to the centre of its %d buffers" [$branch getName] \
      [expr {double($distance) / $dbu}] $count]
    incr moved_branches
  }
}
puts "Branch buffers moved to their loads: $moved_branches"
estimate_parasitics -placement

# REGISTER TREE DELAY
# The chain stands between the pin and the tree builder's root buffer, so every top register shares it.
proc ::root_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc ::delay_root {clock port_net skip target name} {
  set count 0
  while {1} {
    set mean [register_mean $clock]
    set loads [root_loads $port_net $skip]
    set first [[lindex $loads 0] getInst]
    set step [expr {$count ? [buffer_delay $first] : 20.0}]
    puts [format "%s registers at %.1f ps, target %.1f ps" $clock $mean $target]
    if {$target - $mean <= $step / 2.0} {
      break
    }
    if {[incr count] > 60} {
      utl::error FLW 951 "$clock registers still more than half a buffer early after 60 delay buffers."
    }
    lassign [$first getLocation] x y
    insert_buffer_before $loads $::delay_master ${name}[incr ::delay_count] $x $y
    estimate_parasitics -placement
  }
}
set delay_count 0
delay_root core_clk $port_net {core_clk_partitions_buf} $partition_registers core_clk_delay

# CFG_CLK DELAY
# The register file on cfg_clk talks to the core-domain shadow and status registers, so its tree is delayed to
# the core registers' mean.
delay_root cfg_clk [[$block findBTerm cfg_clk] getNet] {} [register_mean core_clk] cfg_clk_delay
global_connect
detailed_placement

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now, so the constraints are read
# again, after the parasitics that pick their reference pins. The tree before repair is kept for diagnosis.
estimate_parasitics -placement
read_sdc $::env(RXA_SDC)
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
repair_timing_helper

# INGRESS OVER THE TRACKER
# The DFE pins of lanes 1 and 2 stand below the tracker, which has no rows under it, so legalization put their
# hold buffers beside the tracker's west edge, and the nets ran there and back along the 2 um strip below it on
# M6. Each buffer between such a pin and its lane moves into the channel straight above the pin.
set tracker_box [[$block findInst u_tracker] getBBox]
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
    $cell setLocation $x $ingress_y
    incr moved
    set net [$output getNet]
  }
}
puts "Ingress over the tracker: $moved buffers moved into the channel"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
