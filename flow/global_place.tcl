source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_db [stage_path 2_floorplan.odb]
read_sdc $sdc_file
release_scan_enable
set_wire_estimates
set_dont_use [concat $banned_cells $layout_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement, only to give the scan chains their order
global_placement -density $place_density -random_seed $place_seed

write_stage 3_1_global
