source $::env(FLOW)/common/util.tcl
source $::env(FLOW)/common/routed.tcl
open_stage 4_cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TIE CELLS
# The placer leaves many tie cells across a bank from the pin that they hold, and a bank blocks
# Metal2 to Metal4, so each such net would have to run around the bank. Every tie cell goes
# next to its pin before routing: on its load's row, or for a bank's pin in front of the pin
# edge. There they stand 20 to 35 um from the bank over four rows, since one packed row right
# at the edge crowds the banks' Metal2 pins. A tie cell that lands in a group's region joins
# the group, which other cells may not enter.
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set owner [$load getInst]
    if {[[$owner getMaster] isBlock]} {
        set pin [$load getBBox]
        set outline [$owner getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set depth [expr {20000 + 3780 * ($moved % 4)}]
        set y [expr {$y - [$outline yMin] < [$outline yMax] - $y ? [$outline yMin] - $depth - 3780 : [$outline yMax] + $depth}]
        set group [region_at $x $y]
    } else {
        lassign [$owner getLocation] x y
        set group [$owner getGroup]
    }
    if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
    }
    $inst setLocation $x $y
    incr moved
}
puts "Tie cells moved next to their pins: $moved"
detailed_placement
check_placement -verbose

# BLOCK ANTENNAS
# A hardened block's abstract has no antenna values, so nets across its edge can break the rule
# in the GDS while check_antennas passes. A diode stands beside each of its inputs and beside
# each gate that it drives.
if {[llength $blocks]} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    proc add_diode {net x y} {
        global block diode count
        set inst [odb::dbInst_create $block $diode block_antenna_$count]
        [$inst findITerm A] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $blocks} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                # Just outside the block's edge that the pin lies on.
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set x [expr {$x >= [$outline xMax] - 1000 ? [$outline xMax] + 2000 : ($x <= [$outline xMin] + 1000 ? [$outline xMin] - 3500 : $x)}]
                set y [expr {$y >= [$outline yMax] - 1000 ? [$outline yMax] + 2000 : ($y <= [$outline yMin] + 1000 ? [$outline yMin] - 6000 : $y)}]
                add_diode $net $x $y
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} continue
                    lassign [$load_inst getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
    puts "Block antennas: $count diodes"
    global_connect
    detailed_placement
    check_placement -verbose
}

# GLOBAL ROUTE
set_route_layers
set congestion $build/reports/5_1_grt.congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose
write_guides $build/route.guide
estimate_parasitics -global_routing
save_stage 5_1_grt
report_routed 5_1_grt [list antenna_nets [antenna_nets]]
