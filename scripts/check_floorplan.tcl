set design $::env(DESIGN)
set input $::env(CHECK_INPUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source $::env(FLOW)/$design/setup.tcl

set failures 0
proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# DATABASE
if {[file extension $input] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram_views/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $::env(BLOCK_VIEWS)/$block.lef
    }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$tech getDbUnitsPerMicron]

# SETTINGS
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_layer [lindex [split $signal_layers -] 1]
set allowed_top [expr {$design eq "baq_lane" ? "Metal5" : "TopMetal1"}]
result settings/signal_layers [expr {[lsearch $layer_order $top_layer] <= [lsearch $layer_order $allowed_top]}] \
    "signals up to $top_layer, allowed up to $allowed_top"
set chain_clocks [lmap chain $scan_chains {lindex $chain 0}]
result settings/scan_chains [expr {[llength [lsearch -all $chain_clocks clk]] == 3 && [llength [lsearch -all $chain_clocks ring_clk]] == 1}] \
    "chains on [join $chain_clocks {, }]"

# UTILIZATION
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set measured [expr {$area / $core_area}]
if {$design eq "baq_lane"} {
    result utilization [expr {abs($measured - $utilization) <= 0.05}] \
        [format "%.3f of a %.1f x %.1f um core, planned %.2f" $measured [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $utilization]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    result outline/square [expr {$aspect > 0.97 && $aspect < 1.03}] [format "core aspect %.3f" $aspect]
} else {
    puts [format "INFO utilization %.3f" $measured]
}

# PINS
set off_edge {}
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {$design eq "baq_lane" && [$box xMax] != [$die xMax]} {
                lappend off_edge [$bterm getName]
            }
            set layer [[$box getTechLayer] getName]
            if {[lsearch $layer_order $layer] > [lsearch $layer_order $allowed_top]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend off_edge [$bterm getName]
    }
}
if {$design eq "baq_lane"} {
    result pins/east_edge [expr {![llength $off_edge]}] \
        "[llength [$block getBTerms]] ports, off the east edge: [lrange [lsort -unique $off_edge] 0 9]"
}
if {$design eq "baq_top"} {
    # Pin sides: front end on the west edge in the band above the lanes, downlink on the east
    # edge opposite the channel between lanes 3 and 2, clocks, resets, ring and test on the
    # south edge at the spine's foot.
    set lane_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "baq_lane"} {
            dict set lane_boxes [$inst getName] [$inst getBBox]
        }
    }
    if {[dict size $lane_boxes] == 4} {
        set band_bottom [[dict get $lane_boxes u_lane0] yMax]
        set channel_bottom [[dict get $lane_boxes u_lane2] yMax]
        set channel_top [[dict get $lane_boxes u_lane3] yMin]
        set spine_left [[dict get $lane_boxes u_lane1] xMax]
        set spine_right [[dict get $lane_boxes u_lane2] xMin]
        set misplaced {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            if {[string match fe* $name]} {
                set rule {[$box xMin] == [$die xMin] && [$box yMin] >= $band_bottom}
            } elseif {[string match dl_* $name]} {
                # At 0.84 um the 34 downlink pins span 28.1 um against the channel's 26.46, and
                # the 20 um margin beyond the lanes takes up the rest, so 2 um are allowed each side.
                set rule {[$box xMax] == [$die xMax] && [$box yMin] >= $channel_bottom - 2 * $dbu && [$box yMax] <= $channel_top + 2 * $dbu}
            } else {
                set rule {[$box yMin] == [$die yMin] && [$box xMin] >= $spine_left && [$box xMax] <= $spine_right}
            }
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {![expr $rule]} {
                        lappend misplaced $name
                    }
                }
            }
        }
        result pins/sides [expr {![llength $misplaced]}] "pins off their side: [lrange [lsort -unique $misplaced] 0 9]"
    } else {
        result pins/sides 0 "found [dict size $lane_boxes] lanes, expected 4"
    }
}
result pins/layers [expr {![llength $high_pins]}] "signal pins above $allowed_top: [lrange [lsort -unique $high_pins] 0 9]"
set supply_layer [expr {$design eq "baq_lane" ? "TopMetal1" : "TopMetal2"}]
result pins/supply [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq $supply_layer}] \
    "supply pins on [lsort -unique $supply_pins], planned $supply_layer"

# ROUTING LAYERS
# The routing layers that the flow stored with the design.
set max_level [$block getMaxRoutingLayer]
set max_layer [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}]
result routing/setting [expr {$max_layer ne "unset" && [lsearch $layer_order $max_layer] <= [lsearch $layer_order $allowed_top]}] \
    "routing up to $max_layer, allowed up to $allowed_top"

# MACROS
proc macro_list {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    set block [ord::get_db_block]
    return [lmap name [lsort -dictionary [lmap inst $found {$inst getName}]] {$block findInst $name}]
}
if {$design eq "baq_lane"} {
    set banks [macro_list RM_IHPSG13_1P_256x48*]
    set orients [lmap bank $banks {$bank getOrient}]
    result macros/orientation [expr {$orients eq {R0 R0 MX MX}}] "banks 0 to 3: $orients, planned R0 R0 MX MX"
    set north {}
    set south {}
    foreach bank $banks {
        set box [$bank getBBox]
        lappend north [expr {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] < 4 * $dbu}]
        lappend south [expr {abs([$box yMin] - [$core yMin]) <= 2 * $dbu}]
    }
    result macros/north_row [expr {[lrange $north 0 1] eq {1 1}}] "banks 0 and 1 at the core's north edge: $north"
    result macros/south_row [expr {[lrange $south 2 3] eq {1 1}}] "banks 2 and 3 at the core's south edge: $south"
    set lefts [lmap bank $banks {[$bank getBBox] xMin}]
    result macros/west_edge [expr {[llength $lefts] == 4 && abs([lindex $lefts 0] - [$core xMin]) <= 2 * $dbu
        && abs([lindex $lefts 2] - [$core xMin]) <= 2 * $dbu && [lindex $lefts 1] > [lindex $lefts 0] && [lindex $lefts 3] > [lindex $lefts 2]}] \
        "bank left edges [lmap x $lefts {expr {$x / double($dbu)}}], core left edge [expr {[$core xMin] / double($dbu)}]"
} else {
    set lanes [macro_list baq_lane]
    set orients [lmap lane $lanes {$lane getOrient}]
    result macros/lanes [expr {$orients eq {R0 R0 MY MY}}] "lanes 0 to 3: $orients, planned R0 R0 MY MY"
    if {[llength $lanes] == 4} {
        foreach {upper lower} {0 1 3 2} {
            set gap [expr {([[[lindex $lanes $upper] getBBox] yMin] - [[[lindex $lanes $lower] getBBox] yMax]) / double($dbu)}]
            result macros/channel_$upper$lower [expr {$gap >= 0 && $gap <= 30}] [format "%.2f um between lanes %d and %d, at most 30" $gap $upper $lower]
        }
    }
}

# TOP OUTLINE AND BANKS
# Targets of the compact top: a spine of at most 540 um between the lane columns and a die of
# at most 12.3 mm2. The output buffer banks stand in one column inside the spine.
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc pin_span {inst patterns} {
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        set box [$iterm getBBox]
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    return [list $low $high]
}
if {$design eq "baq_top" && [llength $lanes] == 4} {
    set die_area [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]
    result outline/die [expr {$die_area <= 12.3}] \
        [format "%.2f x %.2f um, %.3f mm2, at most 12.3" [um [$die dx]] [um [$die dy]] $die_area]
    set spine_left [[[lindex $lanes 0] getBBox] xMax]
    set spine_right [[[lindex $lanes 3] getBBox] xMin]
    result outline/spine [expr {[um [expr {$spine_right - $spine_left}]] <= 540.0}] \
        [format "%.2f um between the lane columns, at most 540" [um [expr {$spine_right - $spine_left}]]]

    set banks [macro_list RM_IHPSG13_1P_256x32*]
    set outside {}
    set columns {}
    foreach bank $banks {
        set box [$bank getBBox]
        if {[$box xMin] < $spine_left || [$box xMax] > $spine_right} {
            lappend outside [$bank getName]
        }
        lappend columns [$box xMin]
    }
    result macros/bank_column [expr {[llength $banks] == 4 && ![llength $outside] && [llength [lsort -unique $columns]] == 1}] \
        "[llength $banks] banks, left edges [lmap x [lsort -unique $columns] {um $x}] um, outside the spine: $outside"

    # Banks in order up the column. A bank has its pins on its lower edge as drawn (R0) and on
    # its upper edge when flipped (MX), so a flipped bank below an unflipped one faces it. Two
    # banks 80 um apart that faced each other overflowed global routing in front of their pins,
    # so facing banks need 300 um of ground between them.
    set stacked [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
    set facing {}
    foreach lower [lrange $stacked 0 end-1] upper [lrange $stacked 1 end] {
        set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && $gap < 300.0} {
            lappend facing [format "%s and %s, %.1f um apart" [$lower getName] [$upper getName] $gap]
        }
    }
    result macros/bank_facing [expr {![llength $facing]}] "banks facing each other within 300 um: $facing"

    set blocked {}
    foreach lane $lanes {
        foreach {group patterns} {demand {vr_*} budget {bg_*} clock {clk ring_clk}} {
            lassign [pin_span $lane $patterns] low high
            foreach bank $banks {
                set box [$bank getBBox]
                if {[$box yMin] < $high + $row_clearance * $dbu && [$box yMax] > $low - $row_clearance * $dbu} {
                    lappend blocked "[$bank getName] beside [$lane getName] $group"
                }
            }
        }
    }
    result macros/bank_ports [expr {![llength $blocked]}] "banks level with demand, budget or clock ports: $blocked"

    set distances {}
    set far {}
    foreach lane $lanes index {0 1 2 3} {
        set bank ""
        foreach candidate $banks {
            if {[string match "u_buffer$index/*" [$candidate getName]]} {
                set bank $candidate
            }
        }
        if {$bank eq ""} {
            lappend far "[$lane getName] has no bank"
            continue
        }
        lassign [pin_span $lane {cs_*}] low high
        set box [$bank getBBox]
        set distance [um [expr {max(0, max([$box yMin] - $high, $low - [$box yMax]))}]]
        lappend distances [format %.1f $distance]
        if {$distance > 20.0} {
            lappend far [$bank getName]
        }
    }
    result macros/bank_stream [expr {![llength $far]}] "bank to its lane's stream ports, lanes 0 to 3: $distances um, at most 20"
}

# KEEP-OUT
if {$design eq "baq_top"} {
    set size [expr {round($keepout_side * $dbu)}]
    set x1 [expr {[$die xMax] - $size}]
    set y1 [expr {[$die yMax] - $size}]
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box yMax] > $y1} {
            lappend inside [$inst getName]
        }
    }
    result keepout/cells [expr {![llength $inside]}] "instances in the north-east corner: [lrange $inside 0 9]"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set open [lmap layer [lrange $layer_order 0 5] {expr {$layer in $blocked ? [continue] : $layer}}]
    result keepout/routing [expr {![llength $open]}] "signal layers not blocked over the keep-out: $open"
}

# SCAN CHAINS
# Each chain is traced back from its scan output: a lockup latch, then scan flops through their
# scan inputs, to its start.

# What drives a net, through any buffers and delay cells that repair has put in: {port NAME},
# {pin ITERM} or nothing.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return [list pin $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}
# A floorplan has no chains yet: the check then says so and judges the rest.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"} {
    puts "NOT RUN chains: scan chains are stitched at placement, after this floorplan"
    puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
    exit [expr {$failures ? 1 : 0}]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set chained 0
foreach chain $scan_chains {
    lassign $chain clock start end
    set name chains/$end
    set port [$block findBTerm $end]
    lassign [expr {$port eq "NULL" ? {} : [source_of [$port getNet]]}] kind latch
    if {$kind ne "pin" || [[[$latch getInst] getMaster] getName] ne "sg13g2_dllrq_1"} {
        result $name 0 "$end is not driven by a lockup latch"
        continue
    }
    set net [[[$latch getInst] findITerm D] getNet]
    set flops {}
    set reached ""
    while {[llength $flops] <= $scan_flops} {
        lassign [source_of $net] kind source
        if {$kind eq "port"} {
            if {$source eq $start} {
                set reached $start
            }
            break
        }
        if {$kind ne "pin"} break
        set inst [$source getInst]
        if {"[$inst getName]/[[$source getMTerm] getName]" eq $start} {
            set reached $start
            break
        }
        if {[$inst findITerm SCD] eq "NULL"} break
        lappend flops $inst
        set net [[$inst findITerm SCD] getNet]
    }
    set last [lindex $flops 0]
    set ends_on_sync [expr {$last ne "" && [string match *stage1_q* [$last getName]]}]
    result $name [expr {$reached eq $start && [llength $flops] > 0 && !$ends_on_sync}] \
        "[llength $flops] flops from $start, last [expr {$last eq "" ? "none" : [$last getName]}], lockup [[$latch getInst] getName]"
    incr chained [llength $flops]
}
result chains/coverage [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on the chains"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
