source /opt/signoff/sdc.tcl

# the flow reads this file alone, with test_mode and scan_en left free and scan_clk beside the functional clocks
if {![info exists timing_mode]} {
    set timing_mode flow
}

# functional clocks
if {$timing_mode ne "shift"} {
    create_clock -name mc_fast -period 7.273 [get_ports mc_fast_clk]
    create_clock -name mc_slow -period 10.000 [get_ports mc_slow_clk]
    create_clock -name sys_clk -period 10.000 [get_ports sys_clk]
    create_clock -name ring_clk -period 50.000 [get_ports ring_clk]
    set_clock_uncertainty -setup 0.219 [get_clocks mc_fast]
    set_clock_uncertainty -setup 0.300 [get_clocks {mc_slow sys_clk}]
    set_clock_uncertainty -setup 1.500 [get_clocks ring_clk]
}

# test clock
if {$timing_mode in {shift flow}} {
    create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 0.050 [all_clocks]

# forwarded controller clock
# mc_clk_out carries the controller clock to the PHYs and the data-path block, so it is a clock of its own at the
# port. It is derived through gates alone, because the enable registers of the glitch-free mux lie beside its path.
set forwarded [dict get {flow mc_fast fast mc_fast slow mc_slow shift scan_clk} $timing_mode]
set forwarded_source [dict get {mc_fast mc_fast_clk mc_slow mc_slow_clk scan_clk scan_clk} $forwarded]
create_generated_clock -name mc_clk_out -source [get_ports $forwarded_source] -master_clock $forwarded -divide_by 1 -combinational [get_ports mc_clk_out]

if {$timing_mode eq "flow"} {
    # the flow times the fast rate, so the glitch-free mux passes mc_fast alone
    set_case_analysis 0 [get_pins u_clock_switch*u_slow_gate/B]
    # test_mode picks scan_clk or the functional clock at every root, so the two never meet in one register
    set_clock_groups -logically_exclusive -group scan_clk -group {mc_fast mc_slow sys_clk ring_clk}
}

# tied partition outputs
# Phase 1 of every dfi command is deselect, and the partition ties those outputs inside, which its view does not show.
set_case_analysis 0 [get_pins {u_channel*/dfi_address_p1* u_channel*/dfi_bank_p1*}]
set_case_analysis 1 [get_pins {u_channel*/dfi_ras_n_p1 u_channel*/dfi_cas_n_p1 u_channel*/dfi_we_n_p1 u_channel*/dfi_cs_n_p1*}]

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

# the earliest and latest arrival at a register's clock pin less the clock's mean arrival, over the corners
proc mean_offsets {clock pin} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return {0.0 0.0}
    }
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    set offsets {}
    dict for {corner time} [dict get $arrivals $name] {
        lappend offsets [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
    return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# In mode fast mc_slow reaches only the mux's falling-edge flops, and in mode slow mc_fast likewise, so a budget on
# such a clock counts from the falling edge at one of those flops. A budget given a pattern of registers counts from
# the falling edge at one of them. Either way the flop is the port's own where scan has joined it, so that the
# budget holds at the register that the port meets.
# Where the clock reaches those flops alone, sign-off counts the window from their mean arrival, which lies a few ps
# from the chosen flop's, so the window is widened by that offset, to the next ps, at each end. This only tightens
# the budget.
proc port_budget {direction clock budget ports {registers ""}} {
    set early 0.000
    set late $budget
    set alone [catch {at_mean_arrival $clock} outside]
    if {$registers ne "" || $alone} {
        set pins [lmap pin [all_registers -fall_clock $clock -clock_pins] { get_full_name $pin }]
        if {$registers ne ""} {
            set pins [lsearch -all -inline -glob $pins $registers]
        }

        # the port's own register among them, once scan has joined it
        if {$direction eq "input"} {
            set reached [get_fanout -from $ports -flat -endpoints_only -only_cells]
        } else {
            set reached [get_fanin -to $ports -flat -startpoints_only -only_cells]
        }
        set names [lmap cell $reached { get_full_name $cell }]
        set own [lmap pin $pins { expr {[file dirname $pin] in $names ? $pin : [continue]} }]
        if {[llength $own]} {
            set pins $own
        }
        set pin [lindex $pins 0]
        if {$pin eq ""} {
            error "port_budget: $clock reaches no register"
        }
        set outside [list -clock $clock -clock_fall -reference_pin [get_pins $pin]]
        if {$alone} {
            # an input's delay adds to the flop's offset, an output's is taken from it
            lassign [mean_offsets $clock $pin] low high
            if {$direction eq "input"} {
                lassign [list [expr {-$high}] [expr {-$low}]] low high
            }
            set early [expr {min(0.0, floor(1000.0 * $low) / 1000.0)}]
            set late [expr {max($budget, ceil(1000.0 * ($budget + $high)) / 1000.0)}]
        }
    }
    set_${direction}_delay {*}$outside -max $late $ports
    set_${direction}_delay {*}$outside -min $early $ports
}

set data_inputs [get_ports {axi_* dp* ring_in_* scan_in*} -filter "direction == input"]
set data_outputs [get_ports {axi_* dfi* dp* ring_out_* scan_out*} -filter "direction == output"]

if {$timing_mode eq "shift"} {
    # shift budgets, every port on scan_clk
    port_budget input scan_clk [expr {0.30 * 40.000}] $data_inputs
    port_budget output scan_clk [expr {0.30 * 40.000}] $data_outputs
} else {
    set controller [expr {$timing_mode eq "slow" ? "mc_slow" : "mc_fast"}]
    set period [get_property [get_clocks $controller] period]

    # axi on sys_clk
    port_budget input sys_clk 5.000 [get_ports axi_* -filter "direction == input"]
    port_budget output sys_clk 5.000 [get_ports axi_* -filter "direction == output"]

    # dfi and data-path link on the controller clock
    port_budget output $controller [expr {0.45 * $period}] [get_ports dfi*]
    port_budget input $controller [expr {0.35 * $period}] [get_ports dp* -filter "direction == input"]
    port_budget output $controller [expr {0.35 * $period}] [get_ports dp* -filter "direction == output"]

    # register ring on ring_clk
    port_budget input ring_clk [expr {0.40 * 50.000}] [get_ports ring_in_*]
    port_budget output ring_clk [expr {0.40 * 50.000}] [get_ports ring_out_*]

    if {$timing_mode eq "flow"} {
        # scan ports, on scan_clk
        # Scan data moves only in shift, where every root carries scan_clk, so the flow gives these ports the shift
        # budget. Chain 7 starts and ends in the mux's own flops ahead of the controller tree, and a budget counted
        # from the controller registers' mean arrival there missed by the tree's 5 ns of insertion.
        port_budget input scan_clk [expr {0.30 * 40.000}] [get_ports scan_in*]
        port_budget output scan_clk [expr {0.30 * 40.000}] [get_ports scan_out*]

        # scan enable, from the tester on scan_clk
        port_budget input scan_clk [expr {0.30 * 40.000}] [get_ports scan_en]

        # scan_en holds the glitch-free mux in reset during capture, but only in test mode, where the enable flops
        # ignore that reset and their wait counts are held clear. Its paths to the data pins of both are therefore
        # false. Their scan enable pins keep the half-cycle check to the falling edge, and the counts' clear pins
        # their recovery check.
        set_false_path -from [get_ports scan_en] -to [get_pins u_clock_switch*copy*enable*/D]
    } else {
        # scan ports, each on the clock of its chain in capture
        # Chain 7 starts in the mux's mc_fast flops and ends in its mc_slow flops, in every mode. Those flops switch on
        # the falling edge ahead of the controller tree, so scan_in[7] counts from the falling edge at them. From the
        # controller registers' mean arrival its 30% window would hold a falling edge at the mux at the fast corner
        # (rising edge) or end after one at the slow corner (falling edge). scan_out[7] leaves on the falling edge at
        # the mux's mc_slow flops, between two rising edges at the mean arrival at both corners, so in mode slow it
        # counts from the mean arrival like the controller's own chains. In mode fast mc_slow reaches the mux's flops
        # alone, and it counts from the falling edge there.
        port_budget input $controller [expr {0.30 * $period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
        port_budget output $controller [expr {0.30 * $period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
        port_budget input mc_fast [expr {0.30 * 7.273}] [get_ports scan_in[7]] u_clock_switch/*
        port_budget output mc_slow [expr {0.30 * 10.000}] [get_ports scan_out[7]]
        port_budget input sys_clk [expr {0.30 * 10.000}] [get_ports scan_in[5]]
        port_budget output sys_clk [expr {0.30 * 10.000}] [get_ports scan_out[5]]
        port_budget input ring_clk [expr {0.30 * 50.000}] [get_ports scan_in[6]]
        port_budget output ring_clk [expr {0.30 * 50.000}] [get_ports scan_out[6]]
    }
}

# resets
# Each reset is asserted asynchronously and released through reset synchronizers, so it gets a bound and no budget.
# To its synchronizers the bound is one period of the fastest clock there, so that the three copies see the release
# within one cycle of each other. mc_rst_n has the same bound to the partitions' rst_n, of which 5.0 ns is spent
# inside. Every other path from a reset passes through a synchronizer's clear or, in test mode, its bypass, and the
# tester changes the resets at most once a scan_clk cycle, so these get 40 ns, ring_rst_n's synchronizer too.
set reset_ports [get_ports {sys_rst_n mc_rst_n ring_rst_n}]
set_max_delay 40.000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
set_max_delay 10.000 -ignore_clock_latency -from [get_ports sys_rst_n] -to [get_pins u_sys_reset*stage*_q*/RESET_B]
set_max_delay 7.273 -ignore_clock_latency -from [get_ports mc_rst_n] -to [get_pins {u_mc_reset*stage*_q*/RESET_B u_clock_switch*reset*stage*_q*/RESET_B u_channel*/rst_n}]

# crossings
# Every crossing ends in the first stage of a two-flop synchronizer or in a register loaded from held data. Each is
# bounded by 7.273 ns, the mc_fast period and so the shorter period of every pair of clocks that meet, and its hold
# check is dropped. The same pins are named in every mode, since in shift all five roots carry scan_clk.
# In shift every one of these paths lies inside scan_clk. There scan_en holds every flop on its scan input, so
# none of these D pins is captured and a hold miss at one changes no state.
# the scan shift simulation through every chain (tests/netlist/scan_shift_tb.sv) fails on a flop that takes D
set crossing_bound 7.273

# request fifos, with gray pointers and the flush request, need and acknowledge both ways between sys_clk and the
# controller clock
set fifo_synchronizers [get_pins u_fifo*stage1_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $fifo_synchronizers
set_false_path -hold -to $fifo_synchronizers

# rate request from the ring and the enables of both mux sources, each copy into its own synchronizer in the
# sequencer. In fast the mux's fast enables and the sequencer share mc_fast, and in slow the slow ones.
# Such an enable rises only when no controller edge has come from its source since that source's last rising
# edge, so the edge that the hold check stands for never reaches the sequencer. After it falls, the next
# controller edge comes from the other source with its enables already set, so taking the fall one edge
# early changes no decision.
# asserted in tests/unit/top/mux_hold_checks.sv (unit runs rate and rate_jitter)
set sequencer_synchronizers [get_pins u_sequencer*stage1_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $sequencer_synchronizers
set_false_path -hold -to $sequencer_synchronizers

# timing set and target, held by the ring from before its request until the sequencer acknowledges
set rate_set [get_pins {u_sequencer*target_q*/D u_sequencer*cfg*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $rate_set
set_false_path -hold -to $rate_set

# the sequencer's acknowledge into ring_clk
set rate_acknowledge [get_pins u_ack_sync*stage1_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $rate_acknowledge
set_false_path -hold -to $rate_acknowledge

# status to the ring, with its request and acknowledge and the counters held by the controller until the ring takes them
set status_crossing [get_pins {u_status*stage1_q*/D u_status*destination_data*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $status_crossing
set_false_path -hold -to $status_crossing

# rate select into the glitch-free mux, synchronized on the falling edge of each source
# In fast the select and the fast synchronizer share mc_fast, so without the bound the timer would see a half-cycle
# path from a register deep in the controller tree to a flop near the root. The select holds each value for at
# least three falling edges of both sources, or until the mux is reset, so a synchronizer copy that takes it
# one edge early or late still takes it.
# asserted in tests/unit/top/mux_hold_checks.sv (unit runs rate and rate_jitter)
set rate_select [get_pins u_clock_switch*select_sync*stage1_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $rate_select
set_false_path -hold -to $rate_select

# mux enables, each side's enables into the other side's synchronizers
set mux_enables [get_pins u_clock_switch*other_sync*stage1_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $mux_enables
set_false_path -hold -to $mux_enables

# scan path between the two sources of the glitch-free mux
# The chain through the mux's flops crosses from its mc_fast flops to its mc_slow flops through a lockup latch. It only shifts, so
# outside shift it gets the crossing bound and no hold check. Before the chains are stitched there is nothing to name.
set slow_scan_inputs [get_pins -quiet u_clock_switch*slow*/SCD]
if {$timing_mode ne "shift" && [llength $slow_scan_inputs]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mc_fast] -to $slow_scan_inputs
    set_false_path -hold -from [get_clocks mc_fast] -to $slow_scan_inputs
}
