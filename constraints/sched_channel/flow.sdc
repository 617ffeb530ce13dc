source /opt/signoff/sdc.tcl

# the flow reads this file alone, with test_mode and scan_en left free
if {![info exists timing_mode]} {
    set timing_mode fast
}

# controller clock
if {$timing_mode eq "fast"} {
    set controller mc_fast
    create_clock -name mc_fast -period 7.273 [get_ports clk]
    set_clock_uncertainty -setup 0.219 [get_clocks mc_fast]
} elseif {$timing_mode eq "slow"} {
    set controller mc_slow
    create_clock -name mc_slow -period 10.000 [get_ports clk]
    set_clock_uncertainty -setup 0.300 [get_clocks mc_slow]
} else {
    set controller scan_clk
    create_clock -name scan_clk -period 40.000 [get_ports clk]
    set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 0.050 [get_clocks $controller]
set period [get_property [get_clocks $controller] period]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
# Views are written with the clock ports undriven, because write_timing_model counts a clock driver into every arc.
if {[info exists writing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# port budgets
# Each budget is the top's own for that port plus the top-level path between the partition's pin and the top's
# pin or register. DFI: 45% of the period, plus 0.25 ns for the top's port buffer and the 10 um to the south
# edge. Tags: 3.8 ns at both rates for the top's tag slice about halfway to the notch, which covers up to 2.9 ns of
# wire and next-state logic to its flops, their 0.5 ns setup and half of the 0.8 ns clock window. Request,
# configuration, control and status: 30%, which covers the top register's 0.45 ns clock to output, 0.35 ns of
# wire and half of the 0.8 ns clock window. In shift every port has 30% of scan_clk.
if {$timing_mode eq "shift"} {
    set dfi_budget [expr {0.30 * $period}]
    set tag_budget [expr {0.30 * $period}]
} else {
    set dfi_budget [expr {0.45 * $period + 0.25}]
    set tag_budget 3.800
}
set core_budget [expr {0.30 * $period}]
set outside [at_mean_arrival $controller]

# request, configuration, control and test
set core_inputs [get_ports {req_valid req_word* cfg_* ctl_* test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0.000 $core_inputs

# status and scan
set core_outputs [get_ports {req_ready sts_* scan_out*}]
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0.000 $core_outputs

# data-path link
set_input_delay {*}$outside -max $tag_budget [get_ports dp_tag_ready]
set_input_delay {*}$outside -min 0.000 [get_ports dp_tag_ready]
set tag_outputs [get_ports {dp_tag_valid dp_tag_write dp_tag_id* dp_tag_line* dp_tag_last}]
set_output_delay {*}$outside -max $tag_budget $tag_outputs
set_output_delay {*}$outside -min 0.000 $tag_outputs

# dfi
set_output_delay {*}$outside -max $dfi_budget [get_ports dfi_*]
set_output_delay {*}$outside -min 0.000 [get_ports dfi_*]

# reset
# rst_n is mc_rst_n unsynchronized, so it gets a bound instead of a budget. To the three reset synchronizers it has
# 5.0 ns, which is the top's 7.273 ns from its pin less 2.0 ns of wire from the west edge to u_channel3. Every other
# path from it passes through a synchronizer's clear or, in test mode, its bypass, and the tester changes rst_n at
# most once a scan_clk cycle, so these get 40 ns.
set_max_delay 40.000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5.000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins *reset_sync*stage*_q*/RESET_B]
set_false_path -hold -from [get_ports rst_n]
