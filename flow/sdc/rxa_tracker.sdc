# MODE
# The flow reads this file alone and leaves the scan enable free. The func and shift files set sdc_mode first.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set period [expr {$sdc_mode eq "shift" ? 5000.0 : 904.225}]

# CORE CLOCK
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# TEST MODES
# The partition reads test_mode nowhere, so only the scan enable is held.
if {$sdc_mode eq "func"} {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds the scan enable high, so only chain paths are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tracker keeps 250 ps of each cycle for its own boundary register and pin wiring on every port that faces
# the top, and the rest, less uncertainty, goes to the top.
# Budgets keep their functional values in shift mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set partition_share 250
set neighbour_share [expr {904.225 - 27 - $partition_share}]

# Decimated streams from the lanes: each lane keeps 250 ps up to its pin, and the top's wiring gets 350 ps,
# enough for the 150 um from lane 0 or lane 3 through the west or east region to the tracker's ends.
set decimated [get_ports {dec*_data[*] dec*_valid}]
set_input_delay {*}$outside -max [expr {$partition_share + 350}] $decimated
set_input_delay {*}$outside -min 0 $decimated

# Configuration from the top
set configuration [get_ports {ctl_*}]
set_input_delay {*}$outside -max $neighbour_share $configuration
set_input_delay {*}$outside -min 0 $configuration

# Errors and status to the top
set reports [get_ports {err_* sts_*}]
set_output_delay {*}$outside -max $neighbour_share $reports
set_output_delay {*}$outside -min 0 $reports

# Reset and test controls: the top's last reset stage stands at the tracker's north edge, so it needs only
# 150 ps, and the tracker spends the rest on the trees that fan these out to every register.
set controls [get_ports {core_rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 150 $controls
set_input_delay {*}$outside -min 0 $controls

# Scan chain ends
set_input_delay {*}$outside -max $neighbour_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $neighbour_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
