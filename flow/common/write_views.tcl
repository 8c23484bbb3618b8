# ONE CORNER
# A session with several corners loaded gives every view the slow corner's clock-to-output, so each corner is
# written in a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(VIEW_CORNER)
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  typ {set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIB_FILES)]}
  default {utl::error FLW 931 "View corner $corner is none of slow, fast and typ."}
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}

# DESIGN
set odb $::env(VIEW_ODB)
read_db $odb
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views


set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
regexp {^([0-9])_} [file tail $odb] -> stage_number

# CONSTRAINTS
# write_timing_model counts the input driver into every arc, the clock port's too, which makes the top read hold
# from the block some 25 ps better than it is. The views are therefore written from a copy of the partition's
# constraints without set_driving_cell.
set channel [open $::env(RXA_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set sdc $views/$design.views.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel

# PARASITICS
# The SDC picks its reference pins by the arrivals when it is read, so the parasitics come first.
# Extraction in a session with a named corner annotates no wire to that corner. A view written without wire
# capacitance has shorter hold arcs at its inputs, and the top then reads hold into the lanes some 35 ps better
# than flat timing. The extraction is therefore written out and read back, and a routed clock net must then carry
# wire capacitance.
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $views/$design.$corner.spef
  write_spef $spef
  read_spef $spef
  source $::env(FLOW_ROOT)/flow/common/check_wire_parasitics.tcl
  file delete $spef
} elseif {$stage_number >= 3} {
  estimate_parasitics -placement
}

set ::clock_tree_built [expr {$stage_number >= 4}]
read_sdc $sdc

# TIMING MODEL
# The model must not hold the clock's source latency, which the top supplies.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

source $::env(FLOW_ROOT)/flow/common/view_derates.tcl
write_derated_model ${design}_$corner $design $views/${design}_$corner.lib
puts "View $views/${design}_$corner.lib from [file tail $odb], clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"

# ABSTRACT, NETLIST AND PARASITICS
# These do not depend on the corner, so one session writes them.
# The abstract leaves out its M6 obstruction, which the top puts back as an obstruction of its own over the
# partition. Over a block whose top layer is obstructed in full, the global router takes the layer above as out
# of reach and would not use M7, the top's only layer there.
if {$::env(VIEW_SHARED)} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set channel [open $views/$design.lef]
  set text [read $channel]
  close $channel
  if {![regsub {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text "\n" text]} {
    utl::error FLW 961 "The abstract of $design has no M6 obstruction to leave out."
  }
  # Each remaining obstruction covers the partition's whole outline. The bloated bound of the occupied shapes
  # follows the wiring and moves by some 50 nm when an ECO routes every net again, so a top made with the
  # abstract from before the ECO would fail sign-off's macros check against the abstract of the ECO's result.
  # The outline does not move.
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set outline [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $unit}] \
    [expr {double([$die yMin]) / $unit}] [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
  set obs [string first "\n  OBS\n" $text]
  if {$obs < 0} {
    utl::error FLW 982 "The abstract of $design has no obstruction section."
  }
  set head [string range $text 0 $obs]
  set tail [string range $text [expr {$obs + 1}] end]
  set end [string first "\n  END\n" $tail]
  set section [string range $tail 0 $end]
  regsub -all {\n     RECT [^\n]*} $section "\n$outline" section
  set text "$head$section[string range $tail [expr {$end + 1}] end]"
  set channel [open $views/$design.lef w]
  puts -nonewline $channel $text
  close $channel
  write_verilog $views/$design.v
  if {$routed} {
    write_spef $views/$design.spef
  }
}
