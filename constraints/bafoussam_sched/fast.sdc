set timing_mode fast

# functional capture, so scan shift and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the slow enable of the glitch-free mux is held off, so mc_fast alone reaches the controller registers
set_case_analysis 0 [get_pins u_clock_switch*u_slow_gate/B]
