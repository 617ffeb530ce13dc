set timing_mode slow

# functional capture, so scan shift and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the fast enable of the glitch-free mux is held off, so mc_slow alone reaches the controller registers
set_case_analysis 0 [get_pins u_clock_switch*u_fast_gate/B]
