if {$ir(task) eq "power"} {
    foreach lib $ir(libs) {
        read_liberty $lib
    }
    read_db $ir(odb)
    if {$ir(spef) ne ""} {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $ir(spef)] 1]
        read_spef $ir(spef)
        sta::set_path_divider /
    } else {
        source $ir(rc)
        estimate_parasitics -placement
    }

    # main mode, clocks at their rate
    # The port budgets are left ideal, since power needs only the clocks, and measuring the tree for each budget is slow.
    foreach {name value} [list SIGNOFF_MODE $ir(mode) SIGNOFF_CORNER $ir(corner) SIGNOFF_ROLE typical] {
        set $name $value
        set env($name) $value
    }
    set ir(here) [pwd]
    cd $ir(root)
    foreach sdc $ir(sdc) {
        source $sdc
    }
    cd $ir(here)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }

    # default activity on the inputs, propagated through the logic
    # Tie cells are held at no toggling, since the timer otherwise gives their outputs an unbounded rate.
    set_power_activity -input -activity $ir(activity) -duty 0.5 -clock [get_clocks $ir(clock)]
    set ties [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_tie*" *]
    if {[llength $ties]} {
        set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -density 0 -duty 1
    }
    report_power

    set table [open $ir(table) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

if {$ir(task) eq "ir"} {
    read_db $ir(odb)
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "POWER"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage $ir(volts)
        }
        if {[$net getSigType] eq "GROUND"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage 0
        }
    }

    # each instance draws the power of the table, no Liberty is read
    set stream [open $ir(table)]
    gets $stream
    set watts [dict create]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        dict set watts [lindex $fields 0] [lindex $fields end]
    }
    close $stream
    set given 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $watts $name]} {
            psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
            incr given
        }
    }
    puts "IR powered $given of [dict size $watts]"

    # fed over the level's own supply pins
    analyze_power_grid -net $ir(net) -voltage_file $ir(voltages)
}
