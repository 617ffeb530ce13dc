# the constraints leave clock ports undriven for views, since write_timing_model counts a clock driver into every arc
set ::writing_views 1

# functional views
# The stage's constraints leave test_mode free, so the model would see rst_n through the test-mode reset bypass to
# every flop's clear and give it a setup of about 10 ns. test_mode is held at 0 once those constraints are read, so
# rst_n reaches the three reset synchronizers alone, which is the arc the top times in modes fast and slow.
trace add execution read_sdc leave [list apply {args {
    set_case_analysis 0 [get_ports test_mode]
}}]

# parasitics for each corner as sign-off reads them
source $::env(PROJECT_FLOW_DIR)/common/eco_common.tcl
trace add execution read_spef leave [list apply {{command args} {
    if {![info exists ::scaled_spef]} {
        set ::scaled_spef 1
        read_corner_spef [lindex $command end]
    }
}}]
