# MACRO PLACEMENT
# MACRO_PLAN lists, for each macro, an instance pattern, the core edge that it stands against and its
# orientation. Every macro stands upright, flush with that edge and with the core's south edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set placed {}
foreach {pattern edge orientation} $::env(MACRO_PLAN) {
  set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $matches] != 1} {
    utl::error FLW 911 "Macro pattern $pattern matches [llength $matches] macros, not one, among [lmap inst $macros {$inst getName}]."
  }
  set name [lindex $matches 0]
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  switch $edge {
    west {set x $core_lx}
    east {set x [expr {$core_ux - $width}]}
    default {utl::error FLW 912 "Macro edge $edge is neither west nor east."}
  }
  place_macro -macro_name $name -location [list $x $core_ly] -orientation $orientation -exact
  lappend placed $name
}

if {[llength $placed] != [llength $macros]} {
  utl::error FLW 913 "MACRO_PLAN places [llength $placed] of [llength $macros] macros."
}
