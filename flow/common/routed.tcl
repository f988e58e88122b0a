# Shared by the stages from global routing on. The tree exists, so the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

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

# Extraction with the kit's rules, written for each corner: the capacitance scaled by 1.12 at
# the slow corner and by 0.88 at the fast one, the spread of the kit's other rule sets.
proc extract_corners {} {
    global build rcx_rules design
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set nominal $build/$design.spef
    write_spef $nominal
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        set handle [open $build/${design}_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $handle
    }
    file delete $nominal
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
