source [file join [file dirname [info script]] check_load.tcl]
source $::env(PHYS_PLAN)

# AREAS
# Fill and decap cells are left out, so that the figure means the same on every stage's database.
set core [$block getCoreArea]
set halo [expr {round($plan_halo * $dbu)}]
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set free_area [expr {$free_area - double($x1 - $x0) * ($y1 - $y0)}]
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {$cells == 0 || $free_area <= 0} {
  miss "nothing to measure: $cells cells, [format %.1f [expr {$free_area / $dbu / $dbu}]] um2 of free core"
  verdict UTILIZATION "no figure"
}

# LIMIT
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set target [dict get $plan_utilization $variant]
if {![info exists ::env(UTILIZATION_AT)] || $::env(UTILIZATION_AT) ni {placement layout}} {
  miss "UTILIZATION_AT must be placement or layout"
  verdict UTILIZATION "no bound"
}
if {$::env(UTILIZATION_AT) eq "placement"} {
  set limit [expr {$target + [lindex $plan_utilization_margin 1]}]
} else {
  set limit [expr {$target + $plan_utilization_layout_margin}]
}
set utilization [expr {$cell_area / $free_area}]
puts [format "cells %d, cell area %.1f um2, free core %.1f um2" $cells [expr {$cell_area / $dbu / $dbu}] \
  [expr {$free_area / $dbu / $dbu}]]
if {$utilization > $limit} {
  miss [format "utilization %.3f is above %.3f (target %.2f)" $utilization $limit $target]
}
verdict UTILIZATION [format "utilization %.3f, limit %.3f, target %.2f (%s, %s)" $utilization $limit $target $variant \
  $::env(UTILIZATION_AT)]
