# CLOCK
# The speed grade sets the period (CORE_PERIOD, in ps), which also bounds rst_n and sizes the scan-port budget.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROL
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off times this mode with scan_en low. The layout flow leaves it free so that hold repair also covers the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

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
set_input_delay 0 -clock core_clk [get_ports rst_n]
# rst_n enters a two-stage synchronizer, so its arrival gets a bound of one period instead of a budget at the registers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes rst_n at any phase, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ingest
set ingest_inputs [get_ports s_axis_* -filter "direction == input"]
set ingest_outputs [get_ports s_axis_* -filter "direction == output"]
set_input_delay {*}$outside -max 380 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max 380 $ingest_outputs
set_output_delay {*}$outside -min 0 $ingest_outputs

# output stream
set stream_inputs [get_ports m_axis_* -filter "direction == input"]
set stream_outputs [get_ports m_axis_* -filter "direction == output"]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 450 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# sample bus
set_input_delay {*}$outside -max 470 [get_ports sample_bus_in]
set_input_delay {*}$outside -min 0 [get_ports sample_bus_in]
set_output_delay {*}$outside -max 470 [get_ports sample_bus_out]
set_output_delay {*}$outside -min 0 [get_ports sample_bus_out]

# scan, a quarter of the period
set scan_budget [expr {0.25 * $core_period}]
set scan_inputs [get_ports scan_* -filter "direction == input"]
set scan_outputs [get_ports scan_* -filter "direction == output"]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
