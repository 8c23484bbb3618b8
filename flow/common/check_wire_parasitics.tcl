# WIRE PARASITICS
# Sourced at the top level after a routed database's parasitics are read. The first routed clock net must carry
# wire capacitance, or no parasitics reached the corner, and the script stops.
set wire_checked 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set wire_net [$net getName]
  sta::redirect_string_begin
  report_net -digits 4 $wire_net
  set wire_text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $wire_text -> wire_cap] || $wire_cap <= 0} {
    utl::error FLW 962 "Net $wire_net has no wire capacitance after the parasitics were read."
  }
  puts "Parasitics: net $wire_net has $wire_cap fF of wire"
  set wire_checked 1
  break
}
if {!$wire_checked} {
  utl::error FLW 963 "No routed clock net to check the parasitics on."
}
