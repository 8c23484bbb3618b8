# DELAY CHAINS AHEAD OF THE REGISTER TREES
# The tree builder pads each ungated register tree with delay buffers to meet the gated trees, and it overshoots:
# in the tracker the ungated registers came 50 to 60 ps after the mean of all registers, out of the 45 ps window
# that the port registers must keep. Every register with a synchronous reset is a port register here. We remove
# the chain's buffers one at a time, nearest the registers first, while the registers behind the chain arrive
# later than the mean of all registers by more than half a buffer's delay.
proc ::pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Register clock pins, the SRAMs' aside: theirs are off the tree until the next step.
proc ::register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc ::clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc ::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The last buffer of a chain drives something other than another delay buffer.
proc ::chain_ends {} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![string match delaybuf_* [[$load getInst] getName]]} {
        lappend ends $inst
        break
      }
    }
  }
  return $ends
}

set settled {}
while {1} {
  set last NULL
  foreach candidate [chain_ends] {
    if {[$candidate getName] ni $settled} {
      set last $candidate
      break
    }
  }
  if {$last eq "NULL"} {
    break
  }
  set name [$last getName]
  set behind [clock_sinks [[$last findITerm Y] getNet]]
  if {[llength $behind] == 0} {
    lappend settled $name
    continue
  }
  set all_mean [mean [lmap pin [register_clock_pins] {pin_arrival $pin}]]
  set behind_mean [mean [lmap pin $behind {pin_arrival [get_pins $pin]}]]
  set step [expr {[pin_arrival [get_pins $name/Y]] - [pin_arrival [get_pins $name/A]]}]
  puts [format "delay chain at %s: %d registers behind at %.1f ps, mean of all %.1f ps, one buffer %.1f ps" \
    $name [llength $behind] $behind_mean $all_mean $step]
  if {$behind_mean - $all_mean <= $step / 2.0} {
    lappend settled $name
    continue
  }
  remove_buffers $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 921 "remove_buffers left delay buffer $name in place."
  }
  puts "removed $name"
  estimate_parasitics -placement
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a clock buffer of its own beside the pin, fed from the input net of the nearest leaf
# buffer under its own clock net. Hung on that net directly, the pin saw 63 to 104 ps of slew over the long wire,
# above the kit's 60 ps.
proc ::tree_buffers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      lappend found {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# A leaf buffer drives registers directly. Buffers ahead of a clock gate, such as a delay chain's, and the tree
# builder's dummy loads, which drive nothing, are not leaves.
proc ::is_leaf {buffer} {
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[$load isInputSignal] && ([string match DFF* $master] || [string match SDF* $master])} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best_net $net
  set best_buffer NULL
  set best_distance -1
  foreach buffer [tree_buffers $net] {
    if {![is_leaf $buffer]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_buffer $buffer
      set best_net [[$buffer findITerm A] getNet]
    }
  }
  set sram [[$iterm getInst] getName]
  set master [$best_buffer getMaster]
  set buffer [odb::dbInst_create $block $master ${sram}_clkbuf]
  set buffered_net [odb::dbNet_create $block ${sram}_clk]
  $buffered_net setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm Y] connect $buffered_net
  $iterm connect $buffered_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock $sram/clk on its own [$master getName] from [$best_net getName]"
}
global_connect
detailed_placement
source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now: read the constraints again.
# The SDC picks its reference pins by the arrivals at the time it is read, so the parasitics come first. Read
# on the stale estimate left by the moves above, the reference of the loop_ inputs stood about 65 ps ahead of
# their registers at the fast corner, and hold repair put up to eight buffers in series on each.
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
read_sdc $::env(RXA_SDC)
# HOLD BUFFERS
# Hold repair takes the buffer with the most hold delay per area among those free to use, which the platform's
# list leaves as BUFx2. HOLD_BUFFER_CELLS, where a level's tree.tcl names it, frees those cells (the HB*xp67 cells)
# for the hold repair alone: setup repair runs first without them, and they are barred again afterwards.
if {[info exists ::env(HOLD_BUFFER_CELLS)] && $::env(HOLD_BUFFER_CELLS) ne ""} {
  set hold_cells [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  if {[llength $hold_cells] == 0} {
    utl::error FLW 925 "HOLD_BUFFER_CELLS $::env(HOLD_BUFFER_CELLS) names no library cell."
  }
  repair_timing_helper -setup
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
