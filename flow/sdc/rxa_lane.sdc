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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The lane keeps 250 ps of each cycle for its own boundary register and pin wiring on every port that faces
# the top or the tracker, and the rest, less uncertainty, goes to the other side.
# Budgets keep their functional values in shift mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set partition_share 250
set neighbour_share [expr {904.225 - 27 - $partition_share}]

# DFE ingress: 360 ps before the die pin, and 120 ps for the top's port buffer and about 62 um of M7 down to
# the lane's south edge, including the 45 ps that a port register may sit from the mean arrival.
set ingress [get_ports {dfe_data[*] dfe_tag[*] dfe_valid}]
set_input_delay {*}$outside -max 480 $ingress
set_input_delay {*}$outside -min 0 $ingress

# Demodulator egress: 450 ps after the die pin, and 80 ps for the top's port buffer just above the lane's north
# edge and the same arrival window.
set egress [get_ports {dmd_*}]
set_output_delay {*}$outside -max 530 $egress
set_output_delay {*}$outside -min 0 $egress

# Loop and configuration from the top
set broadcast [get_ports {loop_* ctl_*}]
set_input_delay {*}$outside -max $neighbour_share $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Status to the top, decimated streams to the tracker
set reports [get_ports {sts_* dec_*}]
set_output_delay {*}$outside -max $neighbour_share $reports
set_output_delay {*}$outside -min 0 $reports

# Reset and test controls: the top's last reset stage stands at the lane's south edge, so it needs only 150 ps,
# and the lane spends the rest on the trees that fan these out to every register.
set controls [get_ports {core_rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 150 $controls
set_input_delay {*}$outside -min 0 $controls

# Scan chain ends
set_input_delay {*}$outside -max $neighbour_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $neighbour_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
