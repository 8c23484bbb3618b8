source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "2_floorplan.sdc"}]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SLACK
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "REPORT %s_slack_%s %.1f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $worst slack]]
  }
}
report_tns -max -digits 1
report_tns -min -digits 1

# WORST PATHS
# Logic depth counts the cells between the launching register or port and the capturing one.
set rank 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set depth 0
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {[incr rank] <= 40 || $rank % 20 == 0} {
    puts [format "PATH %4d slack %7.1f depth %2d %s -> %s" $rank [get_property $path_end slack] $depth $start $end]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# CELLS AND AREA
# Utilization is standard-cell area over the core less the macros and their halos, as the floorplan defines it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set counts [dict create cells 0 flops 0 buffers 0 slvt 0 physical 0 clock_gates 0]
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
    set blocked_area [expr {$blocked_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  if {[regexp {^(SDFH|DFF|DHL|DLL)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
dict for {key value} $counts {
  puts "REPORT $key $value"
}
puts [format "REPORT slvt_share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
puts [format "REPORT cell_area_um2 %.1f" $cell_area]
puts [format "REPORT core_area_um2 %.1f" $core_area]
puts [format "REPORT macro_and_halo_area_um2 %.1f" $blocked_area]
puts [format "REPORT utilization %.3f" [expr {$cell_area / ($core_area - $blocked_area)}]]

# CONGESTION
# A global route of the placed design, kept out of the database, gives the overflow by layer.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt -verbose
