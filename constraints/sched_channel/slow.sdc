set timing_mode slow

# functional capture, so scan shift and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
