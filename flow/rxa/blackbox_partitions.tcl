# The front end keeps the partitions as black boxes, but their cells carry the partitions' local parameters,
# which the netlist reader refuses. Take them off.
foreach cell [split [string trim [tee -q -s result.string select -list t:rxa_lane t:rxa_tracker]] "\n"] {
  set names {}
  foreach line [split [tee -q -s result.string dump $cell] "\n"] {
    if {[regexp {^\s*parameter \\(\S+) } $line -> name]} {
      lappend names -unset $name
    }
  }
  if {[llength $names]} {
    setparam {*}$names $cell
  }
}
