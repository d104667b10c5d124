# clocks
# the clock unit pulses both clocks together during shift
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM and register-file macros have a typical view only, so their delays carry 10% in place of 5%
set macros [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# shift mode
# shift enable held high, so every flop loads its scan input and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter {direction == output} s_axi_*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# functional ports
set core_inputs [get_ports {br_valid br_sof br_i* br_q* sym_ready}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set symbol_outputs [get_ports {sym_valid sym_data* sym_last}]
set_output_delay {*}$core_clock -max 3000 $symbol_outputs
set_output_delay {*}$core_clock -min 0 $symbol_outputs
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay {*}$axi_clock -max 3000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 3000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -max 3000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
set resets [get_ports {rst_n axi_rst_n}]
# both resets are asynchronous, and the bound of the functional mode is kept so that the wire from the pin to the
# synchronizers is judged alike in both modes
set_max_delay 714 -ignore_clock_latency -from $resets
# every edge is resynchronized, so hold and removal against either clock mean nothing at the synchronizers' pins
set_false_path -hold -from $resets
