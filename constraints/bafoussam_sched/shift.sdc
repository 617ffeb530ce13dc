set timing_mode shift

# scan shift, with scan_clk at every root and the tester driving the resets directly
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
