# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own cells get the partitions' rails and M5 and M6 straps. M7 straps run over the whole die and join
# the partitions' M6 supply pins. The M8 and M9 mesh lies on the bump pattern, a strap every half bump pitch with
# the rails alternating, so that every bump stands on straps of its own rail in both directions. An offset places
# a strap's centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs repeat with the lanes, twenty to a lane and one centred in each gap between lanes, so that every lane
# sees the same straps.
set lane_west [[[$block findInst u_lane0] getBBox] xMin]
set lane_pitch [expr {double([[[$block findInst u_lane3] getBBox] xMin] - $lane_west) / 3 / $dbu}]
set gap_middle [expr {double([[[$block findInst u_lane0] getBBox] xMax] + [[[$block findInst u_lane1] getBBox] xMin]) / 2 / $dbu}]
set strap_width 0.544
set strap_spacing 0.256
set strap_pitch [expr {$lane_pitch / 20}]
set strap_offset [expr {fmod($gap_middle - ($strap_width + $strap_spacing) / 2 - $core_x, $strap_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER

# M8 and M9 allow straps of 2 um at most. A single 1.6 um strap a rail every 50 um gives the top grid some 2.4%
# of static drop with each partition's current spread along its pins (make check-ir-spread), against its 1.5%
# share, so each rail gets a group of three 2 um straps 5.6 um apart, 13.2 um wide, centred under its bump
# column and row, within the 16 um pad. pdngen keeps only every other strap of a group 2.8 um apart.
set bump_pitch $::env(BUMP_PITCH)
lassign $::env(BUMP_ORIGIN) bump_x bump_y
set mesh_width 2.0
set mesh_spacing [expr {$bump_pitch / 2.0 - $mesh_width}]
# A strap whose offset would fall below the core's edge starts from the ground strap half a pitch on.
foreach shift {-5.6 0.0 5.6} {
  foreach {layer bump_at core_at} [list M8 $bump_y $core_y M9 $bump_x $core_x] {
    set offset [expr {$bump_at - $core_at + $shift}]
    set first POWER
    if {$offset < 0} {
      set offset [expr {$offset + $bump_pitch / 2.0}]
      set first GROUND
    }
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
      -offset $offset -starts_with $first
  }
}

# The deck wants 45 nm between V6 cuts and pdngen's arrays leave 34, so the M6 to M7 arrays get a wider pitch.
# The M8 to M9 arrays get one too, or the GDS of the wires breaks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are their M6 straps, which the core grid's M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rxa_lane rxa_tracker} -orient R0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
