# Statistics lane, functional mode

# Hold scan_en low, since the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
