# Kwango-MoE constraints, scan shift

source /opt/signoff/sdc.tcl

# Both clocks at the 100 MHz shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode on, which opens the clock gates
set_case_analysis 1 [get_ports scan_mode]
# Hold the regulator acknowledge high, as the scan procedure does through the shift (integration notes, Scan): with
# the test mode it opens the clamps, the region reset and the region clock gate, so the shift is timed with VDD_CMB up
set_case_analysis 1 [get_ports pmu_cmb_ack]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Functional ports (clk), idle in this mode
# Every port takes the tester's 4 ns budget at the shift clock, as the scan ports below do.
set outside [at_mean_arrival clk]
set source_inputs [get_ports -filter "direction == input" src_*]
set source_outputs [get_ports -filter "direction == output" src_*]
set_input_delay {*}$outside -max 4000 $source_inputs
set_input_delay {*}$outside -min 0 $source_inputs
set_output_delay {*}$outside -max 4000 $source_outputs
set_output_delay {*}$outside -min 0 $source_outputs

set crossbar_inputs [get_ports -filter "direction == input" xbar_*]
set crossbar_outputs [get_ports -filter "direction == output" xbar_*]
set_input_delay {*}$outside -max 4000 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max 4000 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

set_output_delay {*}$outside -max 4000 [get_ports {irq pmu_cmb_req}]
set_output_delay {*}$outside -min 0 [get_ports {irq pmu_cmb_req}]

# Scan ports of the clk chains (bits 0 to 14)
# The tester strobes and drives each bit 4 ns from the clock edge, 40% of the shift cycle, which leaves the block
# 6 ns for the wire between its pin and the chain's first or last flop.
set clk_scan_inputs [get_ports {scan_en scan_mode}]
set clk_scan_outputs {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend clk_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$outside -max 4000 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 4000 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# APB (pclk), idle in this mode
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports of the pclk chain (bit 15), with the same 4 ns budget as the clk chains
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# APB handshake between pclk and clk
# Address and write data are held while the synchronized request is high, so they need only arrive within one
# clk cycle of the request.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning across the asynchronous handshake, and the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Read data are held while the synchronized acknowledge is high, so they need only arrive within one clk cycle of it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold has no meaning across the asynchronous handshake, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous inputs
# The resets and the regulator acknowledge enter through two-stage synchronizers, and are bounded to one clk cycle.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n prst_n pmu_cmb_ack}]
# An asynchronous input has no hold requirement at its synchronizer.
set_false_path -hold -from [get_ports {rst_n prst_n pmu_cmb_ack}]
