# SUPPLY CHECK
# Every instance must have both supply pins on a net, and each net's grid must be in one piece. Before placement
# only fixed instances are held to the grid.
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  utl::error FLW 921 "[llength $open] supply pins are on no net, first [lrange $open 0 4]."
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
