# MODE
# The flow reads this file alone and leaves the scan enable free. The func and shift files set sdc_mode first.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# CLOCKS
# cfg_clk is core_clk divided by two in the chip's clock controller and edge-aligned at the pins, so both are
# created on their ports from time zero and the timer treats their 2:1 paths as synchronous.
create_clock -name core_clk -period [expr {$shift ? 5000.0 : 904.225}] [get_ports core_clk]
create_clock -name cfg_clk -period [expr {$shift ? 5000.0 : 1808.45}] [get_ports cfg_clk]
create_clock -name ul_clk -period [expr {$shift ? 5000.0 : 1017.253}] [get_ports ul_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PARTITIONS' DERATES
# Each partition's view carries its own derates' share in its input checks (flow/common/write_views.tcl), so
# the clock's uncertainty holds at the partitions' clock pins as at any register. Up to top-7, a hold budget
# stood here instead, as a hold uncertainty set on those pins alone; a pin's own uncertainty replaces the
# clock's for that pin, and the setup checks at the partitions' inputs then had none (top-7's sign-off showed
# no uncertainty on its worst setup path, into the tracker's core_rst_n).

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODES
if {$sdc_mode eq "func"} {
  # Functional mode holds the scan enable and the test mode low.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode low keeps the reset synchronizers in the reset paths.
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds the scan enable high, so only chain paths are timed.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode bypasses the reset synchronizers from the reset ports.
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets keep their functional values in shift mode.
source /opt/signoff/sdc.tcl

# DFE INGRESS AND DEMODULATOR EGRESS
set core [at_mean_arrival core_clk]
set ingress [get_ports {dfe*}]
set_input_delay {*}$core -max 360 $ingress
set_input_delay {*}$core -min 0 $ingress
set egress [get_ports {dmd*}]
set_output_delay {*}$core -max 450 $egress
set_output_delay {*}$core -min 0 $egress

# AXI4-LITE
set cfg [at_mean_arrival cfg_clk]
set axi_in [get_ports {axi_*} -filter "direction == input"]
set axi_out [get_ports {axi_*} -filter "direction == output"]
set_input_delay {*}$cfg -max 800 $axi_in
set_input_delay {*}$cfg -min 0 $axi_in
set_output_delay {*}$cfg -max 800 $axi_out
set_output_delay {*}$cfg -min 0 $axi_out

# UPLINK PASS-THROUGH
set ul [at_mean_arrival ul_clk]
set_input_delay {*}$ul -max 410 [get_ports {ul_in_*}]
set_input_delay {*}$ul -min 0 [get_ports {ul_in_*}]
set_output_delay {*}$ul -max 460 [get_ports {ul_out_*}]
set_output_delay {*}$ul -min 0 [get_ports {ul_out_*}]

# SCAN AND TEST
# Chains 0 to 3 shift on core_clk, chain 4 on cfg_clk and chain 5 on ul_clk. The tester's budget is 300 ps
# each way, which the flow meets at the functional periods.
set_input_delay {*}$core -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$cfg -max 300 [get_ports {scan_in[4]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$cfg -max 300 [get_ports {scan_out[4]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[4]}]
set_input_delay {*}$ul -max 300 [get_ports {scan_in[5]}]
set_input_delay {*}$ul -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ul -max 300 [get_ports {scan_out[5]}]
set_output_delay {*}$ul -min 0 [get_ports {scan_out[5]}]

# The scan enable reaches the registers of every clock, so its budget is given against each of them.
foreach clock [list $cfg $ul] {
  set_input_delay {*}$clock -max 300 -add_delay [get_ports scan_en]
  set_input_delay {*}$clock -min 0 -add_delay [get_ports scan_en]
}

# The scan enable is static in both sign-off modes (0 in func, 1 in shift) and only changes between them, on the
# tester's slow clock. The flow leaves it free so that both arms of every scan mux are timed, and takes its own
# paths out, which would otherwise be repaired to the functional period across the whole die.
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports scan_en]
}

# The flow holds test_mode low. It is static in both modes and no path starts at it, but left free it would reach
# the AXI ready outputs through the reset bypass and have the flow repair a path that never toggles.
if {$sdc_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# ASYNCHRONOUS RESETS
# Each reset is asynchronous to every clock. Its delay to the synchronizer, and in test mode through the bypass
# to every register, is bounded by one period of its own domain. The input delay of 0 only names the reset's
# domain, since the maximum delay takes the place of the clock's requirement.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg 0 [get_ports cfg_rst_n]
set_input_delay {*}$ul 0 [get_ports ul_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {$shift ? 5000.0 : 904.225}]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous, so assertion and release have no hold bound
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] [expr {$shift ? 5000.0 : 1808.45}]
set_false_path -hold -from [get_ports cfg_rst_n] ;# asynchronous, so assertion and release have no hold bound
set_max_delay -ignore_clock_latency -from [get_ports ul_rst_n] [expr {$shift ? 5000.0 : 1017.253}]
set_false_path -hold -from [get_ports ul_rst_n] ;# asynchronous, so assertion and release have no hold bound
