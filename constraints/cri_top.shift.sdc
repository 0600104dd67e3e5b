# cri_top scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
# The tester shifts both domains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The descriptor macros have a typical view only, so their delays take twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Every flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports
# The tester drives and samples every port a quarter period from the clock
# of its side. Chains 0 to 18 shift on clk and chain 19 on pclk.
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set core_inputs [get_ports {scan_en desc_valid desc_data[*] chan_credit[*]}]
set core_outputs [get_ports {desc_ready desc_slot[*] retire_valid retire_slot[*] chan_valid[*] chan_data[*]}]
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_input_delay {*}$outside -max 2500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# The scan enable reaches the pclk chain too.
set_input_delay {*}$apb_outside -max 2500 [get_ports scan_en] -add_delay
set_input_delay {*}$apb_outside -min 0 [get_ports scan_en] -add_delay

# clock domain crossings
# clk and pclk are asynchronous. Only the configuration handshake crosses:
# the request, the acknowledge, the loaded flag and the credit errors through
# two-flop synchronisers, and the holding register, which stays still from
# the launch to the acknowledge. Each path from these registers into the
# other clock is bounded to one core period and has no hold check.
set pclk_sources [get_cells {u_spine.u_cfg_sync.request_q* u_spine.u_cfg_sync.hold_*}]
set clk_sources [get_cells {u_spine.u_cfg_sync.acknowledge_q* u_spine.u_cfg_sync.loaded_q* u_spine.u_steer.credit_error*}]
set_max_delay 1250 -ignore_clock_latency -from $pclk_sources -to [get_clocks clk]
set_false_path -hold -from $pclk_sources -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from $clk_sources -to [get_clocks pclk]
set_false_path -hold -from $clk_sources -to [get_clocks pclk]

# asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchroniser, so
# the path is bounded to one core period and has no hold check.
set reset_pins [get_ports {rst_n link_rst_n presetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
