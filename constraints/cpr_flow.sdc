source $::env(FUNCTIONAL_SDC)

# SCAN PORTS AND ENABLE
# The flow times the shift paths as well, so that they get hold repair. Scan enable is left free,
# and the scan ports get the whole cycle in place of their false paths. All three change only at
# the pace of scan_clk.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 0 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 0 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
