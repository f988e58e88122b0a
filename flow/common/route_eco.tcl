source $::env(FLOW)/common/util.tcl
source $::env(FLOW)/common/routed.tcl
open_stage 5_4_route.odb
set_propagated_clock [all_clocks]
set_route_layers
set block [ord::get_db_block]

# TIMING ON THE ROUTED WIRES
# Extracted in a session of its own: extraction leaves the router's pin patches as diagonal
# wires, which the incremental detailed route then refuses (DRT-1010).
exec env EXTRACT_STAGE=5_4_route.odb openroad -no_init -no_splash -exit $::env(FLOW)/common/extract.tcl >@ stdout 2>@ stderr
read_corner_spefs
report_routed 5_5_eco_start
# Hold counts as missed below the level's hold margin, not only below zero: lane-route-8 came
# out of routing with +0.017 ns of hold at the fast corner, where placement and the tree had
# repaired to 0.05 ns, and flat timing read it 2 ps worse again (flat-5).
# Where hold alone is short, the ECO repairs hold alone: repair_design counts the antenna diodes
# on a net into its fanout, and on lane-route-8 it would have buffered 27 nets that the kit's
# fanout limit, diodes aside, does not touch.
set setup_misses [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0 || [sta::worst_slack_scene [sta::find_scene fast] max] < 0
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
set hold_short [expr {[sta::worst_slack_scene [sta::find_scene fast] min] < $hold_margin
    || [sta::worst_slack_scene [sta::find_scene slow] min] < $hold_margin}]
# BLOCK OUTPUTS
# Where a level names them (eco_block_outputs), each output pin of a hardened block that drives
# anything but a buf_4 gets a buf_4 beside it that takes over its loads. A lane drives its scan
# outputs at one size, and the link to the next lane crosses the spine: in top-route-25
# u_lane2/scan_out[1] drove a repair buf_16 and its wire, 0.085 pF with a 0.54 ns edge, and
# the half-cycle path from it kept 13 ps of setup at the top and missed by 36 ps flat.
set block_outputs {}
if {[info exists eco_block_outputs]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getMTerm] getName]
            if {![llength [lmap pattern $eco_block_outputs {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
            set masters [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? [[[$load getInst] getMaster] getName] : [continue]}}]
            if {$masters eq "sg13g2_buf_4"} continue
            lappend block_outputs $iterm
        }
    }
    puts "Block outputs to buffer: [llength $block_outputs]"
}

# FAR CLOCK PINS
# A register or latch clock pin whose edge at the slow corner is over clock_pin_slew gets a
# buf_4 beside it. Sign-off holds clock pins to 150 ps at the typical corner, which the tree's
# own repair does not see: on lane-route-17 the lockup latch of chain 2 stood at its port and
# took a gated statistics clock from a leaf buffer 1.2 mm away, 0.247 ns at the slow corner and
# 0.180 at the typical one, where every other clock pin stayed under 0.11 and 0.07.
set clock_pin_slew 0.2
set far_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_pin_slew} {
        lappend far_clock_pins $pin
    }
}
puts "Clock pins over $clock_pin_slew ns: [llength $far_clock_pins] [lmap pin $far_clock_pins {get_full_name $pin}]"

# MACRO INPUT DIODES
# Each SRAM input whose net climbs above Metal3 gets a diode beside its pin. The kit's antenna
# deck and the router's checker count a driver that only a higher metal joins, and the strict
# screen does not: on lane-route-18 two address gates of bank 2 read 222.7 against its 220,
# with 150 um of Metal4 between the pin and the Metal5 that reaches the driver. With the diodes
# the same ECO at four threads left 10 markers and none failing.
set macro_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$net getWire] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set high 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 3} {
                set high 1
                break
            }
        }
        if {$high} {
            lappend macro_inputs $iterm
        }
    }
}
puts "Macro inputs above Metal3: [llength $macro_inputs]"
set misses [expr {$setup_misses || $hold_short || [llength $block_outputs] || [llength $far_clock_pins] || [llength $macro_inputs]}]

# ECO
# Only with misses left: electrical, setup and hold repair on the extracted wires. Cells that
# repair left alone are locked while the new and resized ones are legalised, and every net
# whose pins changed or moved loses its wires before the incremental routes.
if {$misses} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }

    # Sizing only on routed wires: new buffers came as chains, removing buffers under
    # incremental routing ran out of memory, and cloning copied a clock gate under a name with
    # a slash that its own parasitics could not find. No pin swaps: a swapped pin keeps its
    # old wire's parasitics until the reroute, and in lane-route-7 six swaps were judged to
    # take setup from -0.019 to +0.106 ns and came out at -0.043 ns.
    global_route -start_incremental
    set count 0
    foreach iterm $block_outputs {
        set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? [get_pins [$load getName /]] : [continue]}}]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name block_output_eco_$count -net_name block_output_eco_net_$count
        incr count
    }
    if {$count} {
        puts "ECO: $count block outputs buffered"
    }
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach iterm $macro_inputs {
        set outline [[$iterm getInst] getBBox]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 >= ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] + 2000 : [$outline yMin] - 6000}]
        set inst [odb::dbInst_create $block $diode macro_antenna_$count]
        [$inst findITerm A] connect [$iterm getNet]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
    }
    if {$count} {
        puts "ECO: $count diodes beside macro inputs"
        global_connect
    }
    set count 0
    foreach pin $far_clock_pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_pin_eco_$count -net_name clock_pin_eco_net_$count
        incr count
    }
    if {$setup_misses} {
        # repair_design sees no wire on the nets that it creates (EST-0027), so a level can bar
        # the weakest buffers from it. The bar is lifted again for sizing and hold repair.
        if {[info exists eco_dont_use]} {
            set_dont_use [get_lib_cells $eco_dont_use]
        }
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        if {[info exists eco_dont_use]} {
            unset_dont_use [get_lib_cells $eco_dont_use]
        }
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10000 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap

        # SINGLE-SIZE DRIVERS ON LONG WIRES
        # The kit has one size of xor2 and xnor2, so sizing can't speed one that drives a long
        # wire. On lane-route-11 an xnor2_1 drove 52 fF with a 0.69 ns edge on the worst path,
        # which sizing left at -0.048 ns. On each path still short of setup, such a driver with
        # an edge over 0.4 ns gets a buf_4 beside it that takes over its loads. A driver whose
        # only load is already a buf_4 is left alone: a lane's scan output, buffered above, read
        # its new net on estimates and took a second buf_4 in a row (top-route-27).
        set buffered {}
        foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.4} continue
                set name [get_full_name $pin]
                set family [regsub {_[0-9]+$} [get_property [get_cells -of_objects $pin] ref_name] ""]
                if {$name in $buffered || [llength [lsort -unique [lmap cell [get_lib_cells -quiet */${family}_*] {get_name $cell}]]] > 1} continue
                set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
                if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] ref_name] eq "sg13g2_buf_4"} continue
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name drive_eco_[llength $buffered] -net_name drive_eco_net_[llength $buffered]
                lappend buffered $name
            }
        }
        puts "ECO: [llength $buffered] single-size drivers buffered: $buffered"
    }
    repair_timing -hold -hold_margin $hold_margin

    # HOLD LEFT BY REPAIR
    # repair_timing -hold can stop early (RSZ-0064) once an undone move has put global-route
    # estimates in place of the extracted wires: on top-route-12 it inserted nothing and read
    # +0.088 ns where the extracted wires gave -0.003. Each endpoint still below half the margin
    # on the extracted wires gets a delay cell beside it, if its setup slack allows.
    read_corner_spefs
    set short {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin / 2}] -group_path_count 1000 -endpoint_path_count 1] {
        lappend short [get_full_name [get_property $path endpoint]]
    }
    set delayed 0
    foreach name $short {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < 1.0} {
            puts "hold left at $name: setup slack too small for a delay cell"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_eco_$delayed -net_name hold_eco_net_$delayed
        incr delayed
    }
    puts "ECO: [llength $short] endpoints below [expr {$hold_margin / 2}] ns of hold, $delayed delay cells"

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed [expr {![dict exists $pins_before $name]
            || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    # BANK PIN FIELDS
    # Where a level asks for it, every net on an SRAM bank whose pins lost a wire is routed
    # again. The incremental router found no access point to a bank pin whose net was rerouted
    # among kept neighbours (DRT-1231).
    if {[info exists eco_reroute_bank_pins] && $eco_reroute_bank_pins} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $macros} continue
            set rerouted 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
                    set rerouted 1
                }
            }
            if {!$rerouted} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr touched
                }
            }
            puts "ECO: pin field of [$inst getName] routed again"
        }
    }
    puts "ECO: $touched nets lose their wires"
    global_route -end_incremental -congestion_report_file $build/reports/5_5_eco.congestion.rpt
    detailed_route -output_drc $build/reports/5_5_eco_drc.rpt -verbose 1
    set rounds 0
    while {[antenna_nets] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 1
        detailed_route -output_drc $build/reports/5_5_eco_drc.rpt -verbose 1
        incr rounds
    }
    global_connect
}

save_stage 5_5_eco
if {$misses} {
    exec env EXTRACT_STAGE=5_5_eco.odb openroad -no_init -no_splash -exit $::env(FLOW)/common/extract.tcl >@ stdout 2>@ stderr
    read_corner_spefs
}
report_routed 5_5_eco [list eco [expr {$misses ? "applied" : "none"}] antenna_nets [antenna_nets]]
