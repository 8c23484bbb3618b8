# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(CONSTRAINT_STAGE)] ? $::env(CONSTRAINT_STAGE) : "3_3_place_gp"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# QUERIES THAT MATCH NOTHING
# Every object query of the SDC is wrapped, so that one which finds nothing is recorded.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::${command}_unchecked
  catch {rename ::$command ""}
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [::sta::COMMAND_unchecked {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
  interp alias {} ::$command {} ::sta::$command
}
read_sdc $::env(RXA_SDC)

foreach query $::unmatched {
  puts "FAIL matches nothing: $query"
}

# UNCONSTRAINED PATHS
# check_setup reports unclocked registers, inputs and outputs without delays, unconstrained endpoints and loops.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/${stage}_check_setup.rpt
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
}

# VERDICT
if {[llength $::unmatched] || $findings ne ""} {
  puts "CONSTRAINT CHECK FAIL"
  exit 1
}
puts "CONSTRAINT CHECK PASS"
