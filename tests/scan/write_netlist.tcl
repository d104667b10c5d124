source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_kit_lefs
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
