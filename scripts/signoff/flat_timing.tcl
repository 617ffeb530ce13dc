suppress_msg 1212
foreach lib $flat(libs) {
    read_liberty $lib
}
read_verilog $flat(partition)
read_verilog $flat(top)
link_design bafoussam_sched

# parasitics, the partition's once for each copy, each file with the divider it states
proc read_parasitics {spef args} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef {*}$args $spef
    sta::set_path_divider /
}
read_parasitics $flat(top_spef)
foreach copy $flat(copies) {
    read_parasitics $flat(partition_spef) -path $copy
}

# unannotated drivers of nets with a load; the tree's dummy loads drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set flat(annotation) [sta::redirect_string_end]
set flat(unannotated) 0
foreach line [split $flat(annotation) \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    set loaded 1
    if {$pin ne "NULL"} {
        set loaded 0
        set edges [[lindex [$pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                set loaded 1
            }
        }
        $edges finish
    }
    if {$loaded} {
        incr flat(unannotated)
        puts "FLAT_UNANNOTATED $name"
    }
}
puts "FLAT unannotated $flat(unannotated)"

# constraints of the mode
foreach {name value} [list SIGNOFF_MODE $flat(mode) SIGNOFF_CORNER $flat(corner) SIGNOFF_ROLE $flat(role)] {
    set $name $value
    set env($name) $value
}
set clock_tree_built 1
set flat(here) [pwd]
cd $flat(root)
foreach sdc $flat(sdc) {
    source $sdc
}
cd $flat(here)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc idle {pin} {
    set stopped {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "setup"} {
            lappend stopped [expr {[sta::pin_sim_logic_value [$edge from_pin]] in {0 1}}]
        }
    }
    $edges finish
    expr {[sta::pin_sim_logic_value $pin] in {0 1} || ([llength $stopped] && 0 ni $stopped)}
}

proc report_flat_timing {} {
    report_checks -path_delay max -group_path_count 1 -digits 3
    report_checks -path_delay min -group_path_count 1 -digits 3

    foreach {side check} {max setup min hold} {
        set worst [sta::worst_slack_cmd $side]
        if {$worst > 1e-3} {
            puts "FLAT ${check}_wns none"
            continue
        }
        puts "FLAT ${check}_wns [format %.4f [expr {$worst * 1e9}]]"
        puts "FLAT ${check}_tns [format %.4f [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]"
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        puts "FLAT ${check}_path [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set found [sta::redirect_string_end]
    puts $found

    # A clock's own source, such as the forwarded clock's port, is no loose end, nor is an endpoint that this mode
    # holds constant or whose clock it stops.
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [$clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    set stated 0
    foreach {line number} [regexp -all -inline {There (?:are|is) (\d+)} $found] {
        incr stated $number
    }
    set listed 0
    set count 0
    foreach line [split $found \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            incr listed
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                set pin [lindex [get_ports -quiet $name] 0]
            }
            if {$name ni $sources && ($pin eq "" || ![idle $pin])} {
                puts "FLAT_LOOSE $name"
                incr count
            }
        }
    }
    if {$listed != $stated} {
        error "check_setup states $stated findings and lists $listed"
    }
    puts "FLAT unconstrained $count"
}
