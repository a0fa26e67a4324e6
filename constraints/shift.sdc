# CLOCK
set core_period $::env(CORE_PERIOD)
set shift_period 4000
create_clock -name scan_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROL
# Shift holds scan_en high, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays and checks carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# RESET
# A zero input delay keeps the timer from listing rst_n as unconstrained. The bound below replaces its cycle check.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
# rst_n enters a two-stage synchronizer, so its arrival gets the same bound as in the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes rst_n at any phase, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port but clk and rst_n, a quarter of the period
set shift_budget [expr {0.25 * $shift_period}]
set shift_inputs [get_ports * -filter "direction == input && name != clk && name != rst_n"]
set_input_delay {*}$outside -max $shift_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
