# Walk the clock network forward from the given pins and return {sinks pins}: the register, latch and SRAM clock
# pins that it ends at, and every pin on the way. Clock gates are passed through, since their output is a clock.
proc clock_network {starts} {
    set queue $starts
    set seen [dict create]
    set sinks {}
    set pins {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set pin [lindex $queue $index]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        lappend pins $pin
        set next {}
        set register 0
        set edges [[lindex [$pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set to [$edge to_pin]
            switch -- [$edge role] {
                wire -
                combinational {
                    if {[sta::is_clock $to]} {
                        lappend next $to
                    }
                }
                "Reg Clk to Q" -
                "Latch En to Q" {
                    if {[sta::is_clock $to]} {
                        lappend next $to
                    } else {
                        set register 1
                    }
                }
            }
        }
        $edges finish
        if {$register} {
            lappend sinks $pin
        } else {
            lappend queue {*}$next
        }
    }
    return [list $sinks $pins]
}

# controller clock from the glitch-free mux
if {$flat(mode) in {fast slow}} {
    set controller [dict get {fast mc_fast slow mc_slow} $flat(mode)]
    set root [get_pins $flat(mux_output)]
    sta::worst_slack_cmd max
    set root_times [::clock_arrival::at_vertex [lindex [$root vertices] 0] rise 1]
    if {![dict exists $root_times $controller]} {
        error "$controller does not reach $flat(mux_output)"
    }
    set root_time [lindex [dict get $root_times $controller] 1]
    puts "CLOCK root [get_full_name $root] [format %.4f [expr {$root_time * 1e9}]]"

    lassign [clock_network [list $root]] sinks pins
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        set times [expr {$edge eq "" ? {} : [::clock_arrival::at_vertex $vertex $edge]}]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $times $controller]} {
            set latency [expr {([lindex [dict get $times $controller] 1] - $root_time) * 1e9}]
            puts "SINK [get_full_name $pin] $cell [format %.4f $latency]"
        } else {
            puts "SINK [get_full_name $pin] $cell none"
        }
    }
}

# clock-path slew limit from the constraints
if {[info exists flat(clock_slew_limit)]} {
    set starts {}
    foreach clock [all_clocks] {
        if {![$clock is_generated] && ![$clock is_virtual]} {
            lappend starts {*}[$clock sources]
        }
    }
    lassign [clock_network $starts] sinks pins
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts "SLEW [get_full_name $pin] [format %.4f $slew]"
    }
}
