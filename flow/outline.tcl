set core_width 303.750
set core_height 202.500
set sized_cell_area 12289.1
set sized_scan_growth 1361.3
set sized_macro_area 24025.1
set sized_utilization 0.6293
