# HIGH-FANOUT NETS
# The scan enable reaches some 2,100 flops all over the die, and repair alone strings such loads on one chain of
# buffers, some 60 deep and 3 ns long across the top. The loads of every net above the limit are therefore split
# first into groups of nearby pins, each group behind a buffer at its centre, and repair then buffers the few long
# wires to those buffers. Clock nets are left to the tree builder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 64
set group_side [expr {20 * $dbu}]
set group_loads 32
set buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]

set nets {}
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set clock 0
  foreach pin $loads {
    if {[get_property $pin lib_pin_name] in {CLK clk core_clk}} {
      set clock 1
    }
  }
  if {!$clock && [llength $loads] > $fanout_limit} {
    lappend nets [list $net $loads]
  }
}

set count 0
foreach entry $nets {
  lassign $entry net loads
  set areas {}
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend areas "[expr {int($x / $group_side)}] [expr {int($y / $group_side)}]" [list $pin $x $y]
  }
  set buffers 0
  dict for {area members} $areas {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $group_loads} {
      set group [lrange $members $first [expr {$first + $group_loads - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $group {
        lassign $member pin x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
      }
      set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location $location \
        -buffer_name fanout_${count}_$buffers -net_name fanout_net_${count}_$buffers
      incr buffers
    }
  }
  puts "Fanout tree: [get_full_name $net], [llength $loads] loads behind $buffers buffers"
  incr count
}
puts "Fanout tree: $count nets"

# NETS BETWEEN PARTITIONS
# A net with no cell of the top's own, such as a lane's dec_ bus to the tracker or a chain from a partition's
# scan_out to the next partition or to the die pin, is routed by the global router only on the pins' layer and
# above, with M6 as its only east-west layer. The 136 dec_ nets then filled M6 in the channel rows beside the
# lanes (top-2 overflowed by 5,629, all on M6). Each such net gets a buffer 2 um off its driver's edge, so that
# both halves have a cell pin and may use M2 and M4. Ingress and egress nets that run straight from the die pin
# to the partition pin keep no buffer.
set repeater_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set between {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {[$db_net getSigType] ne "SIGNAL" || $driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set cells 0
  foreach iterm [$db_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  set straight 1
  foreach bterm [$db_net getBTerms] {
    if {abs([lindex [$bterm getFirstPinLocation] 1] - [lindex [$driver getAvgXY] 1]) > 5 * $dbu} {
      set straight 0
    }
  }
  if {$cells == 0 && !([llength [$db_net getBTerms]] > 0 && $straight)} {
    lappend between $net
  }
}

set repeaters 0
foreach net $between {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  set pin_box [$driver getBBox]
  set partition_box [[$driver getInst] getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  if {[$pin_box yMin] <= [$partition_box yMin]} {
    set y [expr {double([$partition_box yMin]) / $dbu - 2}]
  } else {
    set y [expr {double([$partition_box yMax]) / $dbu + 2}]
  }
  insert_buffer -buffer_cell $repeater_cell -net $net -location [list $x $y] \
    -buffer_name partition_repeater_$repeaters -net_name partition_net_$repeaters
  incr repeaters
}
puts "Partition repeaters: $repeaters nets"

# BROADCAST NETS
# The shadow configuration drives each of its 116 ctl_ nets to four or five partitions: one inverter beside the
# shadow registers, west of the tracker, drove a net from lane 0's pins to lane 3's over 372 um. On top-final-2
# that wire reached some 1.5 ns of slew at lane 3's pin and 636 ps from the inverter to the first cell inside the
# lane at SS, and flat timing failed setup into lanes 2 and 3 by up to 116.3 ps. Sign-off with the views read the
# same paths as met, since a partition's pins carry no slew limit there and its input checks do not follow the
# slew. Each partition's pins of such a net therefore get a buffer of their own, 2 um outside the partition's
# edge beside its pins, and the buffers form a chain each way from the driver, built from the farthest partition
# inwards, so that each buffer drives its own partition's pins and the next buffer out. No wire then runs past
# more than one partition's width unbuffered, and the chain follows the order in which the channel passes the
# partitions. Loads of the top's own stay on the driver.
# Sizes: on the first try every buffer was a BUFx4 and the driver stayed the INVx1 of synthesis, and at global
# route the INVx1 took 147 ps into 26 fF and the chain's last segment, 124 um from lane 2 to lane 3, reached
# 230 ps of slew (top-final, setup -69.5 ps at lane 3's pin). A buffer that drives the next one out is
# therefore a BUFx6f, the last one of a chain a BUFx4, and an inverter or buffer that drives a chain below
# strength 4 becomes the same function at strength 4.
set broadcast_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set broadcast_inner_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set broadcast_drivers {INVx1_ASAP7_75t_L INVx4_ASAP7_75t_L INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L
  INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set broadcast_resized 0
set broadcast {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {[$db_net getSigType] ne "SIGNAL" || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set groups {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups [$inst getName] $pin
    }
  }
  if {[dict size $groups] >= 2} {
    lappend broadcast [list $net $groups]
  }
}
set broadcast_buffers 0
foreach entry $broadcast {
  lassign $entry net groups
  set driver_inst [[[sta::sta_to_db_net $net] getFirstOutput] getInst]
  lassign [[[sta::sta_to_db_net $net] getFirstOutput] getAvgXY] -> driver_x driver_y
  set driver_master [[$driver_inst getMaster] getName]
  if {[dict exists $broadcast_drivers $driver_master]} {
    $driver_inst swapMaster [[ord::get_db] findMaster [dict get $broadcast_drivers $driver_master]]
    incr broadcast_resized
  }
  set sides {east {} west {}}
  dict for {name pins} $groups {
    set box [[$block findInst $name] getBBox]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        utl::error FLW 976 "Partition pin [get_full_name $pin] has no shape."
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    if {$pin_y <= [$box yMin] + $dbu} {
      set y [expr {[$box yMin] - 2 * $dbu}]
    } elseif {$pin_y >= [$box yMax] - $dbu} {
      set y [expr {[$box yMax] + 2 * $dbu}]
    } else {
      utl::error FLW 977 "Broadcast net [get_full_name $net] meets $name away from its south and north edges."
    }
    dict lappend sides [expr {$x >= $driver_x ? "east" : "west"}] [list $x $y $pins]
  }
  foreach side {east west} {
    set members [lsort -integer -index 0 [dict get $sides $side]]
    if {$side eq "east"} {
      set members [lreverse $members]
    }
    set outer {}
    foreach member $members {
      lassign $member x y pins
      set cell [expr {[llength $outer] ? $broadcast_inner_cell : $broadcast_cell}]
      set pins [concat $pins $outer]
      # insert_buffer warns that -net is ignored when a single load pin is given.
      set on_net [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
      insert_buffer -buffer_cell $cell {*}$on_net -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name broadcast_buffer_$broadcast_buffers -net_name broadcast_net_$broadcast_buffers
      set driven [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      set outer [get_pins [[[$driven getFirstOutput] getInst] getName]/A]
      incr broadcast_buffers
    }
  }
}
puts "Broadcast nets: [llength $broadcast] nets, $broadcast_buffers buffers, $broadcast_resized drivers resized"

# STATIC TEST NETS
# test_mode is held by case analysis in every mode, so repair leaves its net alone, and unbuffered it reached 1 ns
# of slew at SS across the die. Its loads are cut into bins of 40 um along x, east and west of the port, and each
# bin out to the farthest load gets a buffer in the channel between the tracker and the lanes, an empty bin too,
# so that no buffer drives more than two bins' length of wire. The buffers form one chain each way, built from the
# farthest bin inwards, so that every buffer drives its own bin and the next buffer out. insert_buffer appends a
# number to the name that it is given, so each buffer is found by the net that it drives. top-6 had 80 um bins and
# took each buffer by its given name, which found none: all four buffers hung on the port, and sign-off read 0.825
# ns of slew at FF at the farthest one.
# Up to top-7 the port's x was read from the found flag that getFirstPinLocation returns first, so every load
# counted as east of the die's west edge and the chain started there.
set test_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set channel_y 70.0
set bin_width [expr {40 * $dbu}]
foreach port_name {test_mode} {
  set port [$block findBTerm $port_name]
  set port_x [lindex [$port getFirstPinLocation] 1]
  set bins {}
  set farthest {east -1 west -1}
  foreach pin [get_pins -of_objects [get_nets $port_name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
    set side [expr {$x >= $port_x ? "east" : "west"}]
    set bin [expr {abs($x - $port_x) / $bin_width}]
    dict lappend bins "$side $bin" $pin
    dict set farthest $side [expr {max([dict get $farthest $side], $bin)}]
  }
  set buffers 0
  foreach side {east west} {
    set outer {}
    for {set bin [dict get $farthest $side]} {$bin >= 0} {incr bin -1} {
      set pins $outer
      if {[dict exists $bins "$side $bin"]} {
        set pins [concat [dict get $bins "$side $bin"] $outer]
      }
      set offset [expr {($bin + 0.5) * $bin_width * ($side eq "east" ? 1 : -1)}]
      set die [$block getDieArea]
      set x [expr {min(max($port_x + $offset, [$die xMin] + 2 * $dbu), [$die xMax] - 2 * $dbu) / double($dbu)}]
      set name test_buffer_${port_name}_$buffers
      insert_buffer -buffer_cell $test_cell -net [get_nets $port_name] -load_pins $pins -location [list $x $channel_y] \
        -buffer_name $name -net_name test_net_${port_name}_$buffers
      set driven [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      set outer [get_pins [[[$driven getFirstOutput] getInst] getName]/A]
      incr buffers
    }
  }
  puts "Static test net $port_name: $buffers buffers"
}

# PORT BUFFERS
# Every switching port has a buffer between its pin and the logic or partition pin that it meets, so that the
# port's load and drive are one cell's, whatever the wiring behind it. Up to top-7 the flow set
# DONT_BUFFER_PORTS, and 321 ports met a partition pin or a register directly. The flow's own port buffering
# would put each buffer at its pin, and the DFE pins of lanes 1 and 2 stand under the tracker, which has no
# rows, so each port gets its buffer here: an input's buffer drives the port's loads, an output's buffer takes
# the port's driver, and the port's net keeps the port's name. A buffer stands beside its pin, inside the rows
# along the die's edge (the egress ports' in the row between the lanes and the die's north edge), except where
# the pin is under the tracker: there it stands 3 um below the lane pin that the port feeds, in the channel.
# A port whose net meets only buffers already (the fanout and test trees above) and an unread port keep theirs,
# and clock ports are the trees' roots. Repair keeps every buffer (SKIP_BUFFER_REMOVAL): with the port buffers
# set dont_touch instead, hold repair could not buffer their input nets (RSZ-3009 on scan_in[0]).
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set die [$block getDieArea]
set tracker_box [[$block findInst u_tracker] getBBox]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [dict exists $clock_ports [$bterm getName]]} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] -> pin_x pin_y
  set x $pin_x
  set y $pin_y
  if {$pin_y < [$die yMin] + $dbu} {
    if {$pin_x > [$tracker_box xMin] - $dbu && $pin_x < [$tracker_box xMax] + $dbu} {
      set target ""
      foreach iterm $logic {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set target $iterm
        }
      }
      if {$target eq ""} {
        utl::error FLW 975 "Port [$bterm getName] stands under the tracker and meets no partition pin."
      }
      lassign [$target getAvgXY] -> x target_y
      set y [expr {[[[$target getInst] getBBox] yMin] - 3 * $dbu}]
    } else {
      set y [expr {[$die yMin] + round(1.2 * $dbu)}]
    }
  } elseif {$pin_y > [$die yMax] - $dbu} {
    set y [expr {[$die yMax] - round(1.0 * $dbu)}]
  } elseif {$pin_x < [$die xMin] + $dbu} {
    set x [expr {[$die xMin] + round(1.5 * $dbu)}]
  } else {
    set x [expr {[$die xMax] - round(1.5 * $dbu)}]
  }
  set name port_buffer_$port_count
  set buffer [odb::dbInst_create $block $port_master $name]
  set inner [odb::dbNet_create $block port_net_$port_count]
  foreach iterm [$net getITerms] {
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_count
}
puts "Port buffers: $port_count ports"
