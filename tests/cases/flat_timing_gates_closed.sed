/^set_case_analysis 1 \[get_ports scan_en\]$/a\
set_disable_timing -from CLK -to GCLK [get_lib_cells */ICG*]
