# cri_part, functional mode (ps, fF)

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue macros have only a typical view, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan off
# Functional mode runs with scan_en low, which selects D at every scan flop
# and hands the clock gates back to their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# port budgets
source constraints/cri_part.budget.sdc
