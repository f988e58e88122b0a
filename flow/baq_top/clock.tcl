# CLOCK DISTRIBUTION
# Built by script ahead of the tree builder, which otherwise roots one tree for all of clk's
# sinks at their middle, 1,600 um from the pin, and pads every branch to its latest sink. Here
# placed buffers carry clk from the pin up the spine to a centre tap level with the channel, and
# from there to each lane's clock pin and to taps in the spine and in the band. The tree builder
# then builds only the trees below the taps, and each tap and lane is padded afterwards to one
# reference. Trunk and branch nets are skipped by the tree builder, since their drivers are
# marked as its own buffers.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clk_net [$block findNet clk]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

set lane_boxes {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "baq_lane"} {
        dict set lane_boxes [$inst getName] [box_um [$inst getBBox]]
    } elseif {[[$inst getMaster] getName] in $macros} {
        lappend banks [box_um [$inst getBBox]]
    }
}
lassign [dict get $lane_boxes u_lane1] - - spine_left lower_top
lassign [dict get $lane_boxes u_lane2] spine_right
lassign [dict get $lane_boxes u_lane0] - upper_bottom - band_bottom
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set channel_y [expr {($lower_top + $upper_bottom) / 2}]
lassign [box_um [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x1 pin_y1 pin_x2 pin_y2
set pin_x [expr {($pin_x1 + $pin_x2) / 2}]
set bank_left [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 0}]]
set bank_right [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 2}]]
# The strips beside the banks' column, where the spine's buffers stand.
set west_strip [expr {($spine_left + $bank_left) / 2}]
set east_strip [expr {($bank_right + $spine_right) / 2}]

# A point inside a bank moves to the nearer strip beside it.
proc free_point {x y} {
    global banks west_strip east_strip
    foreach bank $banks {
        lassign $bank x1 y1 x2 y2
        if {$x > $x1 - 5 && $x < $x2 + 5 && $y > $y1 - 10 && $y < $y2 + 10} {
            return [list [expr {$x - $x1 < $x2 - $x ? $west_strip : $east_strip}] $y]
        }
    }
    return [list $x $y]
}

# One buffer of the distribution.
set distribution {}
proc place_buffer {name input x y {source TIMING}} {
    global block trunk_master diode_master dbu distribution
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setSourceType $source
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend distribution $inst
    return $output
}

# Buffers along a path of corner points, one at most every trunk_spacing um and one at the
# last point. Returns the net of the last buffer.
proc chain {name input points} {
    global trunk_spacing
    set net $input
    set index 0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length < 1} continue
        set steps [expr {max(1, int(ceil($length / $trunk_spacing)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
            set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
            set net [place_buffer ${name}_$index $net $x $y]
            incr index
        }
        lassign $point x0 y0
    }
    return $net
}

# CLOCK GATE COPIES
# A clock gate whose registers lie in two places, such as an input-stage lane gate with
# registers in the band and beside its lane, gets a copy for the registers beyond the widest gap
# along the longer side of their spread, where that spread is over 600 um and the gap over
# 300 um. Its tree would otherwise run between the two places and leave its registers up to
# 0.8 ns apart.
set copies 0
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {![string match *gcp* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        lappend loads [list $load $x $y]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= 600 * $dbu} continue
    set axis [expr {$width > $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set gap 0
    set cut 1
    for {set k 1} {$k < [llength $loads]} {incr k} {
        set step [expr {[lindex $loads $k $axis] - [lindex $loads [expr {$k - 1}] $axis]}]
        if {$step > $gap} {
            set gap $step
            set cut $k
        }
    }
    if {$gap <= 300 * $dbu} continue
    set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$copies]
    foreach term {GATE SCE CLK} {
        [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_copy_net_$copies]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load [lrange $loads $cut end] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "%s: %d of its %d registers beyond a gap of %.0f um go to clock_gate_copy_%d" [$inst getName] \
        [expr {[llength $loads] - $cut}] [llength $loads] [expr {$gap / double($dbu)}] $copies]
    incr copies
}

# SINKS OF CLK
# The lanes and banks leave the net and come back at the lanes' branches and the bank taps.
# Every other sink joins a tap of its region: the band above lane 0, or one of the spine's
# sections. Registers and clock gates get taps of their own, since a gate's registers come a
# gate and a tree later than the registers beside it. A gate counts where its registers are,
# and one placed more than 300 um from their middle moves there first.
set lane_pins {}
set bank_pins {}
set groups {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "baq_lane"} {
        dict set lane_pins [$inst getName] $iterm
        $iterm disconnect
        continue
    }
    if {$master in $macros} {
        lappend bank_pins $iterm
        $iterm disconnect
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set kind registers
    if {[string match *gcp* $master]} {
        set kind gates
        set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [$load getAvgXY] found load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
        }
        if {[llength $loads]} {
            set middle_x [expr {$sum_x / [llength $loads]}]
            set middle_y [expr {$sum_y / [llength $loads]}]
            if {abs($middle_x - $x) + abs($middle_y - $y) > 300 * $dbu} {
                puts [format "%s moves from (%.0f, %.0f) to the middle of its registers (%.0f, %.0f)" [$inst getName] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
                $inst setLocation $middle_x $middle_y
            }
            set x $middle_x
            set y $middle_y
        }
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$y > $band_bottom} {
        set group band_$kind
    } else {
        set group spine_[expr {min($spine_sections - 1, int($y * $spine_sections / $band_bottom))}]_$kind
    }
    dict lappend groups $group [list $iterm $x $y]
}
if {[dict size $lane_pins] != 4 || [llength $bank_pins] != 4} {
    error "clk reaches [dict size $lane_pins] lanes and [llength $bank_pins] banks, four of each expected"
}

# TRUNK
# From the pin up the west strip beside the banks to the centre tap, level with the channel
# between the lane rows.
set port_net [place_buffer clock_port_clk $clk_net $pin_x [expr {$pin_y2 + 10}]]
set centre [list $west_strip $channel_y]
set centre_net [chain clock_trunk $port_net [list [list $pin_x [expr {$pin_y2 + 10}]] \
    [list $west_strip [expr {$pin_y2 + 10}]] $centre]]

# LANE BRANCHES
# One branch up and one down the west strip to the height of each pair of lane clock pins and
# across to the spine's middle, then one buffer in front of each pin.
set lane_branch {}
foreach {pair lanes} {upper {u_lane0 u_lane3} lower {u_lane1 u_lane2}} {
    set pin [dict get $lane_pins [lindex $lanes 0]]
    lassign [$pin getAvgXY] found x y
    set pin_y [expr {$y / double($dbu)}]
    set split [chain clock_lanes_$pair $centre_net [list $centre [list $west_strip $pin_y] [list $spine_middle $pin_y]]]
    foreach lane $lanes {
        set pin [dict get $lane_pins $lane]
        lassign [$pin getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set x [expr {$x < $spine_middle ? $x + 15 : $x - 15}]
        set net [place_buffer clock_lane_$lane $split $x [expr {$y / double($dbu)}]]
        $pin connect $net
        dict set lane_branch $lane clock_lane_$lane
    }
}

# TAPS
# Each group's tap stands at the middle of its sinks and is reached from the centre tap along
# the west strip, the spine's taps behind one core buffer that carries the delay common to them. The band's branch runs on along the band above lane 0. Tap buffers keep the
# netlist's source type, so that the tree builder builds below them.
set core_net [place_buffer clock_core $centre_net {*}$centre]
set tap_buffers {}
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    set tap_y [expr {$sum_y / [llength $members]}]
    if {[string match band_* $group]} {
        set points [list $centre [list $west_strip [expr {($band_bottom + [lindex [box_um [$block getDieArea]] 3]) / 2}]] \
            [list $tap_x $tap_y]]
    } else {
        set points [list $centre [list $west_strip $tap_y]]
    }
    set feed [chain clock_branch_$group [expr {[string match band_* $group] ? $centre_net : $core_net}] $points]
    set net [place_buffer clock_tap_$group $feed $tap_x $tap_y NETLIST]
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    dict set tap_buffers $group clock_tap_$group
    puts [format "clk tap %s: %d sinks at (%.0f, %.0f)" $group [llength $members] $tap_x $tap_y]
}
puts "clk distribution: [llength $distribution] buffers"
detailed_placement
check_placement -verbose

# CLOCK TREES
# Leaves take at most eight sinks, since the kit's fanout limit of 8 binds the tree as well.
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter 60 \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none -no_insertion_delay

# DISTRIBUTION DIODES
# A diode at each distribution buffer's input, so that its long input wire needs no antenna
# repair, which would reroute it after its delay is judged. They go in after the tree builder,
# whose latency balancing stops on a cell without an output on a clock net.
foreach inst $distribution {
    set input [[$inst findITerm A] getNet]
    set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $input
}
estimate_parasitics -placement
detailed_placement

# RING CLOCK PORT BUFFER
# The tree's root stands at the middle of its sinks, far from the pin at the spine's foot, and the
# port alone drove that wire. A buf_16 beside the pin drives it.
set box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {[$box yMax] + 10000}]]
set loads [get_pins -of_objects [get_nets ring_clk] -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list $x $y] \
    -buffer_name clock_port_ring_clk -net_name clock_port_net_ring_clk
puts [format "ring_clk: %d loads behind a buffer at (%.1f, %.1f)" [llength $loads] $x $y]

# LONG CLOCK WIRES
# Over the lanes the tree builder places no buffers, so one level of the register tree drove
# five leaf buffers at the west end of the band, 3 mm away, through 0.6 pF (0.58 to 0.78 ns).
# Placement estimates read that wire short, and hold repair then buried the front-end inputs
# under delay cells that cost 0.38 ns of setup on the extracted wires (trial B of the compact
# top). Clock wires longer than 600 um get repeaters.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600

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

# BALANCE
# Every register of clk to one reference: the lanes' latest pin arrival plus the lane's own
# insertion, or the latest group of the top's registers where that comes later. The insertion is
# the clock-tree path of the lane's view and lane_insertion_offset, its difference from the mean
# of the lane's registers in flat timing.
# Lanes are padded to the reference less the insertion, the core buffer until the spine's latest
# tap reaches it, register taps to the reference, gate taps until their latest gate's registers
# reach it, and then each earlier gate on its own. A tap's padding stands in the west strip at
# its feed.
# Padding is a chain of buf_4 in front of a tap, lane buffer or gate, whose delay scales from
# corner to corner as the lanes' cells do. The arrivals are estimated with the clock wires at
# Metal4's resistance and capacitance (see Port registers).
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins below a net, through buffers and clock gates, banks left out.
proc registers_below {net} {
    global macros
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $macros || [[$inst getMaster] isBlock] || [string match *antenna* $master]} continue
            if {[string match sg13g2_buf_* $master] || [string match *gcp* $master]} {
                set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
                continue
            }
            lappend pins [get_pins [$iterm getName /]]
        }
    }
    return $pins
}

# Clock gates below a net, through buffers.
proc gates_below {net} {
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *gcp* $master]} {
                lappend gates [$inst getName]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $gates
}

proc mean_arrival {pins {edge arrival_max_rise}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $edge]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The lane's insertion: the clock-tree path of clk in its slow view.
proc lane_insertion {} {
    set handle [open $::env(BLOCK_VIEWS)/baq_lane_slow.lib]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    if {$start >= 0} {
        set start [string first max_clock_tree_path $text $start]
    }
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text - value]} {
        error "no clock-tree path of clk in the lane's slow view"
    }
    return $value
}
set insertion [expr {[lane_insertion] + $lane_insertion_offset}]

# Padding in rounds over a list of {name cell measure target}: each round estimates once, then
# puts the buffers that each item still needs, by the delay of its earlier ones, in front of
# the cell's clock input, short of the target rather than past it.
proc pad {items} {
    set block [ord::get_db_block]
    set state {}
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set placed 0
        foreach item $items {
            lassign $item name cell measure target site
            set now [eval $measure]
            if {![dict exists $state $name]} {
                dict set state $name [list $now $now 0 0.13 0]
            }
            lassign [dict get $state $name] start before count step last
            if {$last} {
                set step [expr {max(0.03, ($now - $before) / $last)}]
            }
            set last 0
            if {$target - $now > max(0.03, $step / 2)} {
                set last [expr {max(1, int(($target - $now) / $step - 0.4))}]
                set inst [$block findInst $cell]
                lassign [[$block findInst [expr {$site eq "" ? $cell : $site}]] getLocation] x y
                set input [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
                for {set k 0} {$k < $last} {incr k} {
                    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $cell/$input] \
                        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                        -buffer_name clock_pad_${name}_[expr {$count + $k}] -net_name clock_pad_net_${name}_[expr {$count + $k}]
                }
                incr count $last
                incr placed
            }
            dict set state $name [list $start $now $count $step $last]
        }
        if {!$placed} break
    }
    foreach item $items {
        lassign $item name cell measure target
        lassign [dict get $state $name] start now count
        puts [format "clk %s padded by %d buffers from %.3f to %.3f ns, target %.3f ns" $name $count $start [eval $measure] $target]
    }
}

proc lane_arrival {lane} {
    return [get_property [get_pins $lane/clk] arrival_max_rise]
}
proc gates_latest {gates} {
    global gate_registers
    return [tcl::mathfunc::max {*}[lmap gate $gates {mean_arrival [dict get $gate_registers $gate]}]]
}

set tap_registers {}
set tap_gates {}
set gate_registers {}
dict for {group tap} $tap_buffers {
    set net [[[$block findInst $tap] findITerm X] getNet]
    if {[string match *_gates $group]} {
        dict set tap_gates $group [gates_below $net]
        foreach gate [dict get $tap_gates $group] {
            set pins [registers_below [[[$block findInst $gate] findITerm GCLK] getNet]]
            if {[llength $pins]} {
                dict set gate_registers $gate $pins
            }
        }
        dict set tap_gates $group [lmap gate [dict get $tap_gates $group] {expr {[dict exists $gate_registers $gate] ? $gate : [continue]}}]
    } else {
        dict set tap_registers $group [registers_below $net]
    }
}
set lane_latest [tcl::mathfunc::max {*}[lmap lane [dict keys $lane_branch] {lane_arrival $lane}]]
set reference [expr {$lane_latest + $insertion}]
dict for {group pins} $tap_registers {
    set reference [expr {max($reference, [mean_arrival $pins])}]
}
dict for {gate pins} $gate_registers {
    set reference [expr {max($reference, [mean_arrival $pins])}]
}
puts [format "clk reference %.3f ns: lanes' latest pin %.3f ns, lane insertion %.3f ns" $reference $lane_latest $insertion]
proc feed_of {cell} {
    foreach iterm [[[[[ord::get_db_block] findInst $cell] findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return $cell
}
set tap_items {}
dict for {group pins} $tap_registers {
    set tap [dict get $tap_buffers $group]
    lappend tap_items [list $group $tap [list mean_arrival $pins] $reference [feed_of $tap]]
}
dict for {group gates} $tap_gates {
    set tap [dict get $tap_buffers $group]
    lappend tap_items [list $group $tap [list gates_latest $gates] $reference [feed_of $tap]]
}
proc taps_latest {} {
    global tap_items
    return [tcl::mathfunc::max {*}[lmap item $tap_items {expr {[string match band_* [lindex $item 0]] ? [continue] : [eval [lindex $item 2]]}}]]
}
set items [list [list core clock_core taps_latest $reference]]
dict for {lane buffer} $lane_branch {
    lappend items [list $lane $buffer [list lane_arrival $lane] [expr {$reference - $insertion}]]
}
pad $items
pad $tap_items
set items {}
set index 0
dict for {gate pins} $gate_registers {
    lappend items [list gate_$index $gate [list mean_arrival $pins] $reference]
    incr index
}
pad $items

estimate_parasitics -placement
foreach lane [dict keys $lane_branch] {
    puts [format "clk %s pin at %.3f ns slow, %.3f ns fast" $lane [lane_arrival $lane] \
        [get_property [get_pins $lane/clk] arrival_min_rise]]
}
dict for {group pins} [dict merge $tap_registers $gate_registers] {
    puts [format "clk %s: %d registers, mean %.3f ns slow, %.3f ns fast, from %.3f to %.3f ns slow" $group [llength $pins] \
        [mean_arrival $pins] [mean_arrival $pins arrival_min_rise] \
        [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] \
        [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]]
}

# BANK CLOCKS
# Each output buffer bank's clock pin moves to the tree net within 600 um whose arrival lies
# closest to 0.5 ns ahead of the reference, so that read data reaches its capture registers
# sooner and the bank's inputs gain hold margin.
set reach [expr {600 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set target [expr {$reference - 0.5}]
puts [format "Bank target %.3f ns" $target]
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
set dl_ready_pins {}
foreach cell [get_fanout -from [get_ports dl_ready] -endpoints_only -only_cells] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] == 1 && ![string match *gcp* [get_property $cell ref_name]]} {
        lappend dl_ready_pins [get_full_name $clock_pin]
    }
}
foreach pin [dict keys $port_registers] arrival $arrivals {
    if {[string match *gcp* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]] || $pin in $dl_ready_pins} continue
    if {$arrival < $mean - 0.35} {
        retap $pin [expr {$mean - 0.25}]
    } elseif {$arrival > $mean + 0.35} {
        retap $pin [expr {$mean + 0.25}]
    }
}

# DL_READY AND LOCKUP LATCHES
# The registers that dl_ready reaches sit dl_ready_lead ahead of the reference, since its budget
# has no minimum delay, and the lockup latches of clk's chains lockup_lead ahead. The clock gates
# that dl_ready reaches stay ahead of their registers. Each of these gets a buffer of its own,
# taken from a tree net about 0.35 ns before its target and padded to it. Retapped
# straight to the nearest tree net (top-clock-2, trial F), they came out 0.54 to 0.56 ns ahead,
# over sign-off's 0.5 ns of port skew.
proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc lead {name pins target} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name clock_lead_$name -net_name clock_lead_net_$name
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]
    set buffer [get_full_name [get_cells -of_objects $driver]]
    estimate_parasitics -placement
    retap $buffer/A [expr {$target - 0.35}]
    pad [list [list lead_$name $buffer [list pin_arrival [lindex $pins 0]] $target]]
}
set index 0
foreach pin $dl_ready_pins {
    lead dl_ready_$index $pin [expr {$reference - $dl_ready_lead}]
    incr index
}
foreach index {0 1 2} {
    lead lockup_$index scan_lockup_$index/GATE_N [expr {$reference - $lockup_lead}]
}
estimate_parasitics -placement
set arrivals [lmap pin [dict keys $port_registers] {get_property [get_pins $pin] arrival_max_rise}]
puts [format "Port registers of clk after: from %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach index {0 1 2} {
    puts [format "scan_lockup_%d at %.3f ns" $index [get_property [get_pins scan_lockup_$index/GATE_N] arrival_max_rise]]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
