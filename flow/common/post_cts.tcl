# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the input net of the nearest leaf buffer under its own clock net, one buffer ahead
# of its neighbouring registers. The earlier edge gives the read path time and eases the SRAM's 50 ps hold.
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

# A leaf buffer drives some register or clock gate directly. The tree builder's dummy loads drive nothing.
proc ::is_leaf {buffer} {
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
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
  set best_distance -1
  foreach buffer [tree_buffers $net] {
    if {![is_leaf $buffer]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net [[$buffer findITerm A] getNet]
    }
  }
  $iterm connect $best_net
  puts "SRAM clock [[$iterm getInst] getName]/clk on [$best_net getName]"
}

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now: read the constraints again.
set ::clock_tree_built 1
read_sdc $::env(RXA_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
