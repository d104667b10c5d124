# clocks
# axi_clk is divided from clk outside the block with its rising edges on every other rising edge of clk, so both
# are created on their ports at phase 0 and timed together
create_clock -name clk -period 714 [get_ports clk]
create_clock -name axi_clk -period 1428 [get_ports axi_clk]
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

# functional mode
# shift enable held low, so scan flops load functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter {direction == output} s_axi_*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# branch inputs
set branch_inputs [get_ports {br_valid br_sof br_i* br_q*}]
set_input_delay {*}$core_clock -max 250 $branch_inputs
set_input_delay {*}$core_clock -min 0 $branch_inputs

# symbol port
set_input_delay {*}$core_clock -max 285 [get_ports sym_ready]
set_input_delay {*}$core_clock -min 0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data* sym_last}]
set_output_delay {*}$core_clock -max 285 $symbol_outputs
set_output_delay {*}$core_clock -min 0 $symbol_outputs

# axi4-lite
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay {*}$axi_clock -max 785 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 785 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -max 250 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 250 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
set resets [get_ports {rst_n axi_rst_n}]
# Both resets are asynchronous and pass only through two-stage synchronizers: each domain's own copy clears at once
# and is released on its clock, and the copy that the other side reads is taken on axi_clk for both edges. Only the
# wire from the pin to the four synchronizers is bounded, to one core cycle.
set_max_delay 714 -ignore_clock_latency -from $resets
# every edge is resynchronized, so hold and removal against either clock mean nothing at the synchronizers' pins
set_false_path -hold -from $resets
