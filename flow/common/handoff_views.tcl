# ONE CORNER
# The top's abstract and timing models, written as the partitions' views are, with two differences. The
# abstract keeps every obstruction, since nothing is routed over the top. The typical corner also reads the
# partitions' typical models, which the flow's corner lists leave out.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(VIEW_CORNER)
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  typ {set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(VIEW_TYP_PARTITIONS)]}
  default {utl::error FLW 981 "View corner $corner is none of slow, fast and typ."}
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


# CONSTRAINTS
# Without set_driving_cell, as for the partitions, because write_timing_model counts the input driver into
# every arc.
set channel [open $::env(RXA_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set sdc $views/$design.views.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $channel

# PARASITICS
# The SDC picks its reference pins by the arrivals when it is read, so the parasitics come first.
# Extraction in a session with a named corner annotates no wire to that corner, so the extraction is written out
# and read back (see write_views.tcl), and a routed clock net must then carry wire capacitance.
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/$design.$corner.spef
write_spef $spef
read_spef $spef
source $::env(FLOW_ROOT)/flow/common/check_wire_parasitics.tcl
file delete $spef
set ::clock_tree_built 1
read_sdc $sdc

# TIMING MODEL
# The model must not hold the clock's source latency, which the chip supplies.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# Each input's check carries its share of the design's derates, as in the partitions' views.
source $::env(FLOW_ROOT)/flow/common/view_derates.tcl
write_derated_model ${design}_$corner $design $views/${design}_$corner.lib
puts "View $views/${design}_$corner.lib from [file tail $odb]"

# ABSTRACT
if {$::env(VIEW_SHARED)} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
