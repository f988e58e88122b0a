set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD)
source $::env(FLOW)/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)

# The kit's views, the SRAMs and any hardened block below this level. The flow repairs the slow
# and the fast corner together; a single corner is loaded where only that one is wanted.
proc read_views {{corners {slow fast}}} {
    global platform sram_views macros blocks
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_views/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $::env(BLOCK_VIEWS)/$block.lef
    }

    set suffix {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}
        typ {typ_1p20V_25C typ_1p20V_25C}}
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $suffix $corner] cells memories
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
        foreach macro $macros {
            read_liberty -corner $corner $sram_views/lib/${macro}_$memories.lib
        }
        foreach block $blocks {
            read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
        }
    }
}

# The mission SDC with the scan enable left free, so that repair also sees the shift paths.
proc read_constraints {} {
    global design
    set ::flow_shift_paths 1
    read_sdc $::env(CONSTRAINTS)/$design.func.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Placement-estimated wires read short of the extracted ones on long paths: the same placed
# lane's accumulate path took 6.47 ns from its extracted wires and 6.14 ns from the estimate
# (lane-route-7). Where repair works on estimated wires, the late data delays take the level's
# estimate_derate on top of the SDC's, so that long paths keep a margin in proportion to their
# length. Clock delays, hold and the sign-off are left as the SDC has them.
proc estimate_margin {} {
    global estimate_derate
    if {$estimate_derate == 1.0} {
        return
    }
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -late -data $kind [expr {1.05 * $estimate_derate}]
    }
}

# Setup repair strings long chains of single-fanout rebuffer cells onto side paths and then
# fails on them (a chain of 33 added 3.9 ns to one azimuth path). Every rebuffer cell that
# drives or is driven by another goes, and the stage repairs again by sizing only. Called only
# where no global routes exist, since removing buffers under incremental routing ran out of
# memory. The list is never empty here: remove_buffers without names strips every buffer.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set linked 0
        foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
            if {[$iterm getInst] ne $inst && [string match *rebuffer* [[$iterm getInst] getName]]} {
                set linked 1
            }
        }
        if {$linked} {
            lappend names [$inst getName]
        }
    }
    puts "Rebuffer cells in chains: [llength $names]"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

proc open_stage {odb} {
    global build
    read_views
    read_db $build/$odb
    read_constraints
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Setup at the slow corner and hold at the fast one, from placement parasitics, into the
# stage's report, with its worst paths beside it.
proc report_stage {name} {
    global build
    estimate_parasitics -placement
    set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
    set hold_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    set area [rsz::design_area]
    set report [open $build/reports/$name.txt w]
    puts $report [format "stage %s" $name]
    puts $report [format "setup_wns_slow_ns %.3f" $setup_wns]
    puts $report [format "setup_tns_slow_ns %.3f" $setup_tns]
    puts $report [format "hold_wns_fast_ns %.3f" $hold_wns]
    puts $report [format "cell_area_um2 %.0f" [expr {$area * 1e12}]]
    puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
    close $report
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $build/reports/$name.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build/reports/$name.hold.rpt
    puts "[string toupper $name]: setup WNS [format %.3f $setup_wns] ns, TNS [format %.3f $setup_tns] ns (slow), hold WNS [format %.3f $hold_wns] ns (fast)"
}

# Every endpoint constrained and every constraint matched: an SDC name that matched nothing has
# already left a warning in the log, which make reads after the stage. An endpoint that only a
# set_max_delay bounds (a hardened block's reset pin) counts as constrained.
proc check_constraints {} {
    global build
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
        -generated_clocks > $build/reports/check_setup.rpt
    set handle [open $build/reports/check_setup.rpt]
    set lines [split [read $handle] "\n"]
    close $handle
    set problems {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "  *" $line] && [llength [get_pins -quiet $name]]} {
            set path [find_timing_paths -to [get_pins $name] -path_delay max]
            if {[llength $path] && [get_property [lindex $path 0] slack] ne "INF"} continue
        }
        lappend problems $line
    }
    set warnings [lsearch -all -inline -not -regexp $problems {^  }]
    if {[llength $problems] > [llength $warnings]} {
        puts [join $problems "\n"]
        error "check_setup found unconstrained or unclocked points"
    }
}

# Macros inside the core, on the manufacturing grid, fixed and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $placed {
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend placed $inst
    }
}

# Every supply pin of every instance on its net, and both nets in one piece. Before detailed
# placement the cells stand off their rows, so only the grid itself is traced.
proc check_supplies {{legal 1}} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    set trace [expr {$legal ? {} : {-floorplanning}}]
    check_power_grid -net VDD {*}$trace
    check_power_grid -net VSS {*}$trace
}
