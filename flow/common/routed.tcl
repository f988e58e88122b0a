# Shared by the stages from global routing on. The tree exists, so the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1

# Metal2 is kept lightest, since the cells' pins and the banks' pins are reached on it.
set route_adjustments {Metal2 0.65 Metal3 0.5}

proc set_route_layers {} {
    global signal_layers route_adjustments
    set_routing_layers -signal $signal_layers
    lassign [split $signal_layers -] bottom top
    set_global_routing_layer_adjustment Metal4-$top 0.15
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# PARASITICS
# The nominal rules are the kit's pattern set. The kit's minimum and maximum sets move resistance
# as well as capacitance, by layer and pattern (Metal2 to Metal5 resistance by 17%, capacitance
# by about 11%), but their own nominal set reads about 2.3 times the pattern set's capacitance.
# Each corner's rules are therefore the pattern set with every table entry scaled by the ratio of
# the corner's set to the nominal set at the same place. The three sets have the same tables
# row for row, which is checked.
proc corner_rules {corner} {
    global build
    set folder $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
    foreach name {patterns corner nominal} file [list IHP_rcx_patterns.rules \
            ihp-sg13g2.$corner.magic.rules ihp-sg13g2.nom.magic.rules] {
        set handle [open $folder/$file]
        set lines($name) [split [read $handle] \n]
        close $handle
    }
    if {[llength $lines(patterns)] != [llength $lines(corner)] || [llength $lines(corner)] != [llength $lines(nominal)]} {
        error "rules: the $corner, nominal and pattern sets differ in length"
    }
    set output {}
    set scaled 0
    foreach pattern $lines(patterns) moved $lines(corner) nominal $lines(nominal) {
        set number {^\s*[-+0-9.eE]+(\s+[-+0-9.eE]+){3}\s*$}
        if {![regexp $number $pattern]} {
            if {$pattern ne $moved || $pattern ne $nominal} {
                error "rules: the sets differ at \"$pattern\""
            }
            lappend output $pattern
            continue
        }
        if {![regexp $number $moved] || ![regexp $number $nominal]} {
            error "rules: the sets differ at \"$pattern\""
        }
        set row [list [lindex $pattern 0]]
        foreach column {1 2 3} {
            set value [lindex $pattern $column]
            set base [lindex $nominal $column]
            if {$base != 0} {
                set value [expr {$value * [lindex $moved $column] / $base}]
            }
            lappend row [format %.6g $value]
        }
        lappend output [join $row " "]
        incr scaled
    }
    set rules $build/rcx_$corner.rules
    set handle [open $rules w]
    puts -nonewline $handle [join $output \n]
    close $handle
    puts "rules: $rules, $scaled entries scaled"
    return $rules
}

proc extract_corners {} {
    global build design
    set patterns $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} [list slow [corner_rules max] typ $patterns fast [corner_rules min]] {
        extract_parasitics -ext_model_file $rules
        write_spef $build/${design}_$corner.spef
    }
}

proc read_corner_spefs {{corners {slow fast}}} {
    global build design
    foreach corner $corners {
        read_spef -corner $corner $build/${design}_$corner.spef
    }
}

# Slack at the slow and fast corner, electrical misses and the router's figures, into the
# stage's report and the stage's log line. Fanout is left to repair: OpenSTA's fanout count
# crashed once the antenna checker had run in the session.
proc report_routed {name {figures {}}} {
    global build
    set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
    set hold_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    set hold_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]
    set fast_setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] max]}]
    set slow_hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}]
    set area [rsz::design_area]
    set report [open $build/reports/$name.txt w]
    puts $report [format "stage %s" $name]
    puts $report [format "setup_wns_slow_ns %.3f" $setup_wns]
    puts $report [format "setup_tns_slow_ns %.3f" $setup_tns]
    puts $report [format "setup_wns_fast_ns %.3f" $fast_setup]
    puts $report [format "hold_wns_fast_ns %.3f" $hold_wns]
    puts $report [format "hold_tns_fast_ns %.3f" $hold_tns]
    puts $report [format "hold_wns_slow_ns %.3f" $slow_hold]
    puts $report [format "max_slew_violations %d" [sta::max_slew_violation_count]]
    puts $report [format "max_cap_violations %d" [sta::max_capacitance_violation_count]]
    puts $report [format "cell_area_um2 %.0f" [expr {$area * 1e12}]]
    puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
    foreach {key value} $figures {
        puts $report "$key $value"
    }
    close $report
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $build/reports/$name.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build/reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -violators > $build/reports/$name.electrical.rpt
    puts "[string toupper $name]: setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns (slow),\
        hold WNS [format %.3f $hold_wns] ns (fast) $figures"
}

# Nets that break the antenna rule, by the router's checker.
proc antenna_nets {} {
    global build
    set file $build/reports/antenna.rpt
    check_antennas -report_file $file
    set handle [open $file]
    set count [regexp -all -line {^Net: } [read $handle]]
    close $handle
    return $count
}

# Overflow summed over every layer, from the router's congestion report.
proc overflow {log} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    set total 0
    foreach {line value} [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $text] {
        set total $value
    }
    return $total
}
