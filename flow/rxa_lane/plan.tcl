# FLOORPLAN AND SCAN PLAN
set plan_aspect [expr {86.0 / 112.0}]
set plan_utilization {base 0.52 final 0.56}
# Global placement holds the scan netlist within two points of the target. The final layout adds the clock tree,
# repair and hold buffers and the ECO's cells, so it has a wider bound.
set plan_utilization_margin {0.03 0.02}
set plan_utilization_layout_margin 0.06
set plan_halo 1.0
set plan_top_layer M6
set plan_supply_pin_layer M6

# Macro pattern, the core edge it stands against, orientation
set plan_macros {
  *u_lte.*u_ring* {edge west orientation R0}
  *u_nr.*u_ring* {edge east orientation R0}
}

# Pin pattern and edge, first match wins
set plan_pins {
  dmd_* top
  * bottom
}

# Complete chains per clock port, and stages that no chain may end on
set plan_chains {core_clk 4}
set plan_synchronizers {}
