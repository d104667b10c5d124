set core_width 317.142
set core_height 211.410
set sized_cell_area 15477.1
set sized_scan_growth 1592.3
set sized_macro_area 24025.1
set sized_utilization 0.6297
