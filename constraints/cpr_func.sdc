# CORE CLOCK
create_clock -name core_clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# FUNCTIONAL MODE
# Scan enable is held low outside the tester, so every scan multiplexer passes its functional input.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set equalizer_ports [get_ports {eq_data[*] eq_type eq_valid rst_n}]
set demapper_ports [get_ports {dm_data[*] dm_type dm_valid}]
set front_end_ports [get_ports {fe_phase[*] fe_valid}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $equalizer_ports
set_load 4 $demapper_ports
set_load 10 $front_end_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load 4 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Equalizer
set_input_delay {*}$outside -max 376 $equalizer_ports
set_input_delay {*}$outside -min 0 $equalizer_ports

# Demapper
set_output_delay {*}$outside -max 423 $demapper_ports
set_output_delay {*}$outside -min 0 $demapper_ports

# Front-end derotators
set_output_delay {*}$outside -max 518 $front_end_ports
set_output_delay {*}$outside -min 0 $front_end_ports

# Scan chains
# The chains shift only in the shift mode, where scan_clk times their ports. Here the ports are
# observed by nothing, so they carry no budget: the delays below only mark them as constrained,
# and the false paths take the paths out of functional timing.
set_input_delay {*}$outside 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[*]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# OCV DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have only a typical view, so their own delays take twice the standard-cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
