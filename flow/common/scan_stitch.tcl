# SCAN CHAINS BY LOCATION
# SCAN_CHAINS gives, for each clock port, the chain numbers that its flops fill, for example
# {core_clk {0 1 2 3}}. The domain's flops are cut into as many vertical stripes as it has chains, with equal
# counts, and each stripe is threaded up its west half and down its east half, so that every chain starts and
# ends near the south edge. SDFH has only QN, so the data inverts at every stage of a chain.
set block [ord::get_db_block]
set db [ord::get_db]

# Clock port of a clock pin, through buffers, inverters and clock gates
proc ::scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Order one half stripe in bands of 5 um, west to east and back
proc ::scan_serpentine {flops upward} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set band [expr {int($y / 5000)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 1 $order $keyed]
  set keyed [lsort -integer -index 0 $order $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

set chains_by_clock $::env(SCAN_CHAINS)
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 903 "[llength [dict get $domains $clock]] scan flops on clock '$clock', which SCAN_CHAINS does not name."
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {clock chains} $chains_by_clock {
  if {![dict exists $domains $clock]} {
    utl::error FLW 904 "SCAN_CHAINS names clock $clock, which clocks no scan flop."
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set stripes [llength $chains]
  for {set k 0} {$k < $stripes} {incr k} {
    set chain [lindex $chains $k]
    set first [expr {$k * $count / $stripes}]
    set last [expr {($k + 1) * $count / $stripes - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat [scan_serpentine [lrange $stripe 0 [expr {$middle - 1}]] 1] \
                      [scan_serpentine [lrange $stripe $middle end] 0]]

    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties every scan output low, and the tie's net may serve other ports: give the port a net of its own,
    # remove the tie once nothing else reads it, and drive the port from the last flop through a buffer.
    set name "scan_out\[$chain\]"
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      $bterm disconnect
      set drivers {}
      set loads [llength [$old_net getBTerms]]
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $drivers {
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    if {[$block findNet $name] eq "NULL"} {
      set out_net [odb::dbNet_create $block $name]
    } else {
      set out_net [odb::dbNet_create $block "scan_out_$chain"]
    }
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain on $clock: [llength $order] flops"
  }
}
