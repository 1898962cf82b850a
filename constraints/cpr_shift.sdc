# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# SHIFT MODE
# Scan enable is held high for the whole shift, so every scan multiplexer passes SI.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set input_ports [get_ports {eq_data[*] eq_type eq_valid rst_n scan_en scan_in[*]}]
set output_ports [get_ports {dm_data[*] dm_type dm_valid fe_phase[*] fe_valid scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $input_ports
set_load 4 $output_ports

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay {*}$outside -max 4000 $input_ports
set_input_delay {*}$outside -min 0 $input_ports
set_output_delay {*}$outside -max 4000 $output_ports
set_output_delay {*}$outside -min 0 $output_ports

# OCV DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have only a typical view, so their own delays take twice the standard-cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
