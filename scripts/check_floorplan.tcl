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
