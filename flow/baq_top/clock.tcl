# CLOCK TREES
# Leaves take at most eight sinks, since the kit's fanout limit of 8 binds the tree as well. The
# tree builder reads each lane's insertion delay from the clock-tree path of its views and taps
# the lane that much earlier (about 2.2 ns at the slow corner).
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter 60 \
    -distance_between_buffers $cts_buffer_distance -balance_levels -apply_ndr none

# CLOCK PORT BUFFERS
# The tree's root stands at the middle of its sinks, about 1,600 um from the clock pins at the
# spine's foot, and the port alone drove that wire. Its diodes and reroute at the antenna stage
# added 0.6 ns to one branch of clk and not to the other (trial A of the compact top), so a
# buf_16 beside each clock pin now drives the wire.
set block [ord::get_db_block]
foreach port {clk ring_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[$box yMax] + 10000}]]
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list $x $y] \
        -buffer_name clock_port_$port -net_name clock_port_net_$port
    puts [format "%s: %d loads behind a buffer at (%.1f, %.1f)" $port [llength $loads] $x $y]
}

# LONG CLOCK WIRES
# Over the lanes the tree builder places no buffers, so one level of the register tree drove
# five leaf buffers at the west end of the band, 3 mm away, through 0.6 pF (0.58 to 0.78 ns).
# Placement estimates read that wire short, and hold repair then buried the front-end inputs
# under delay cells that cost 0.38 ns of setup on the extracted wires (trial B of the compact
# top). Clock wires longer than 600 um get repeaters.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600

# BANK CLOCKS
# Each output buffer bank's clock pin moves to the tree net within 600 um whose arrival lies
# closest to 0.5 ns ahead of the top's own registers' mean, so that read data reaches its
# capture registers sooner and the bank's inputs gain hold margin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reach [expr {600 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {baq_lane RM_IHPSG13_1P_256x32_c2_bm_bist}} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 0.5}]
puts [format "Registers on clk: mean arrival %.3f ns, bank target %.3f ns" [expr {$target + 0.5}] $target]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
    set clock_pin [$inst findITerm A_CLK]
    set box [$clock_pin getBBox]
    set bank_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set bank_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_error 1e9
    foreach buffer [get_cells clkbuf*] {
        set name [get_full_name $buffer]
        set candidate [$block findInst $name]
        if {[string match *ring_clk* $name] || $candidate eq "NULL"} continue
        lassign [$candidate getLocation] x y
        if {abs($x - $bank_x) + abs($y - $bank_y) > $reach} continue
        set error [expr {abs([get_property [get_pins $name/X] arrival_max_rise] - $target)}]
        if {$error < $best_error} {
            set best $name
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no clock tree net near [$inst getName]"
    }
    $clock_pin disconnect
    $clock_pin connect [[[$block findInst $best] findITerm X] getNet]
    puts [format "%s clock taken from %s, %.3f ns from the target" [$inst getName] $best $best_error]
}

# FAR REGISTERS
# The tree builder can leave a register far from the buffer that drives it: in top-route-8 one
# ring_clk leaf buffer drove five of the ring's port registers 700 to 1,180 um away (168 ps of
# clock slew at the typical corner, over the sign-off's 150 ps), and in top-route-9 a trunk
# buffer of clk drove one input register 790 um away (153 ps). Registers and clock gates more
# than 300 um from the tree buffer that drives them get a buffer at their centre, which then
# drives them.
estimate_parasitics -placement
set far [expr {300 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set added 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set driver [$inst findITerm X]
    lassign [$driver getAvgXY] found driver_x driver_y
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [[$driver getNet] getITerms] {
        if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock]} continue
        if {[string match clkbuf* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} continue
        lappend pins [get_pins [$iterm getName /]]
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $pins]} continue
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_far_$added -net_name clock_far_net_$added
    puts [format "%s: %d sinks more than 300 um away take a buffer at (%.0f, %.0f)" [$inst getName] [llength $pins] $x $y]
    incr added
}
puts "Far registers: $added buffers"
# CLOCK FANOUT
# The tree builder can leave a buffer driving more than the kit's eight loads: in top-route-14
# the root of u_budget_dist's stage3_clk drove its 16 branch buffers directly. Such a buffer
# drives its loads through new buffers instead, eight loads to each, grouped from west to east.
set split 0
foreach cell [get_cells *] {
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
    set driver [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} continue
    set placed {}
    foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend placed [list $x $y $pin]
    }
    set placed [lsort -integer -index 0 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first 8} {
        set group [lrange $placed $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
        }
        set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
        set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group {lindex $load 2}] -location [list $x $y] \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
        incr split
    }
    puts [format "%s: %d loads, split over %d buffers" [get_full_name $cell] [llength $loads] [expr {([llength $loads] + 7) / 8}]]
}
puts "Clock fanout: $split buffers"

# PORT REGISTERS
# Sign-off holds the registers on port paths within 0.5 ns of their mean clock arrival. In
# top-route-23 the tree clocked three of the downlink's registers (dl_valid, spare_valid_q and
# stalled), beside its trunk in the spine, 0.63 ns ahead of that mean at the slow corner, while
# the front-end input registers at the west edge, behind 3 mm of repeated clock wire, came about
# 0.4 ns after it. A register of clk on a front-end or downlink port path more than 0.35 ns from
# the mean of those registers (clock gates count in the mean but stay, since their registers
# would move with them) moves to the ungated tree net within 300 um, with fewer than eight
# loads, whose arrival lies closest to 0.25 ns from the mean on the register's own side, where
# that is at least 0.1 ns closer. Moved nearer the mean (top-route-24), the
# downlink's registers took dl_ready's hold budget with them: the routed ECO then put 1.8 ns of
# delay cells on dl_ready ahead of its fanout, and the downlink's head clock gate, clocked
# 0.4 ns early, missed setup from it by 0.145 ns.
#
# The lockup latches at the ends of clk's chains move in the same way, to a net about 0.4 ns
# ahead of that mean. Each took its clock from its chain's last flop, and at scan_out[2] that
# came through a clone of the input stage's lane 3 clock gate: flat timing counts the port's
# budget from a lane register, and kept 17 ps there (flat-13). The latch, transparent while the
# clock is low, then closes ahead of the last flop's edge, which only adds to the hold margin
# between them; the flop's data still has about half a cycle to reach it. In shift mode the gate
# is open, so the latch sees the same edges as before.
#
# The arrivals here are estimated with the clock wires at Metal4's resistance and capacitance.
# With the kit's default clock wire (about four times Metal4's resistance), the front-end
# registers read 0.52 ns later than their extracted arrival in top-route-24, the lanes' clock pins
# 0.20 ns and the downlink's registers 0.02 to 0.15 ns, which raised the mean and sent the
# downlink's registers too late; at Metal4 every one of them read 0.05 to 0.09 ns early, except
# a register 300 um from its new tap (0.27 ns early).
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reach [expr {300 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]

# Whether a clock net reaches the port clk through buffers alone.
proc ungated_clk {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "clk"}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Tree buffers of clk that can take another load.
set taps {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![ungated_clk $net]} continue
    lappend taps $inst
}
puts "Ungated tree buffers of clk: [llength $taps]"

proc retap {pin target} {
    global block reach taps
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set now [get_property [get_pins $pin] arrival_max_rise]
    set best ""
    set best_error [expr {abs($now - $target)}]
    foreach tap $taps {
        set output [$tap findITerm X]
        set net [$output getNet]
        if {$net eq $old || [llength [$net getITerms]] > 8} continue
        lassign [$tap getLocation] tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
        set error [expr {abs([get_property [get_pins [$tap getName]/X] arrival_max_rise] - $target)}]
        if {$error < $best_error - 0.1} {
            set best $tap
            set best_error $error
        }
    }
    if {$best eq ""} {
        puts [format "%s at %.3f ns stays: no tree net within 300 um comes nearer %.3f ns" $pin $now $target]
        return
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    puts [format "%s at %.3f ns taken from %s, %.3f ns from %.3f ns" $pin $now [$best getName] $best_error $target]
    # A clock gate copy that drove only this pin goes with its net.
    set loads [lmap other [$old getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    if {![llength $loads] && ![llength [$old getBTerms]]} {
        foreach other [$old getITerms] {
            set inst [$other getInst]
            if {[string match clone_* [$inst getName]]} {
                puts "[$inst getName] drives nothing and is removed"
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
    }
}

set port_registers {}
foreach cell [concat [get_fanout -from [get_ports {fe* dl_ready}] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports {dl_*}] -startpoints_only -only_cells]] {
    if {[get_full_name $cell] eq "" || [get_property $cell ref_name] in {baq_lane RM_IHPSG13_1P_256x32_c2_bm_bist}} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] == 1 && [get_full_name [get_property $clock_pin clocks]] eq "clk"} {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}
set arrivals [lmap pin [dict keys $port_registers] {get_property [get_pins $pin] arrival_max_rise}]
if {[llength $arrivals] < 60} {
    error "only [llength $arrivals] port registers of clk found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Port registers of clk: %d, mean arrival %.3f ns, from %.3f to %.3f ns" [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach pin [dict keys $port_registers] arrival $arrivals {
    if {[string match *gcp* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} continue
    if {$arrival < $mean - 0.35} {
        retap $pin [expr {$mean - 0.25}]
    } elseif {$arrival > $mean + 0.35} {
        retap $pin [expr {$mean + 0.25}]
    }
}
foreach index {0 1 2} {
    retap scan_lockup_$index/GATE_N [expr {$mean - 0.4}]
}
estimate_parasitics -placement
set arrivals [lmap pin [dict keys $port_registers] {get_property [get_pins $pin] arrival_max_rise}]
puts [format "Port registers of clk after: from %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach index {0 1 2} {
    puts [format "scan_lockup_%d at %.3f ns" $index [get_property [get_pins scan_lockup_$index/GATE_N] arrival_max_rise]]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
