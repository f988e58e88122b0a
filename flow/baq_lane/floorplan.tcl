set block [ord::get_db_block]

# CORE SIZE
# A square core at the planned utilization, counting the scan flops, the four banks and the
# tie cell that each tied pin will get.
set cell_area 0.0
set bank_area 0.0
set tie_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set bank_area [expr {$bank_area + $area}]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set tie_area [expr {$tie_area + ([llength [[$iterm getNet] getITerms]] - 1) * $area}]
            }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set cell_area [expr {$cell_area + $tie_area}]
set side $core_side
if {$side eq ""} {
    set side [expr {sqrt(($cell_area + $bank_area) / $utilization)}]
}
set core_width [expr {ceil($side / 0.48) * 0.48}]
set core_height [expr {ceil($side / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * 7.68}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 7.68 $core_margin [expr {7.68 + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW)/common/tracks.tcl
puts [format "Lane core %.2f x %.2f um: cells %.0f um2, banks %.0f um2, utilization %.3f" \
    $core_width $core_height $cell_area $bank_area [expr {($cell_area + $bank_area) / ($core_width * $core_height)}]]

# BANKS
# Two rows along the north and south edges, tile A's pair (banks 0 and 1) to the north, drawn
# with its pins down, and tile B's pair (banks 2 and 3) to the south, flipped (MX), so every
# bank's pin edge faces the logic. A pair stacked in a column with its pins in an 80 um channel
# left each channel's 300 nets to run 600 um along it to its east end, which the detailed
# router could not finish.
set banks [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
if {[llength $banks] != 4} {
    error "expected four banks, found [llength $banks]: $banks"
}
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / 1000.0}]
set y0 [expr {[$core yMin] / 1000.0}]
set y1 [expr {[$core yMax] / 1000.0}]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set east_bank_x [expr {$x0 + ceil(($bank_width + 2 * $macro_halo) / 0.48) * 0.48}]
set north_y [expr {$y0 + floor(($y1 - $bank_height - $y0) / 3.78) * 3.78}]
set capture_bands {}
foreach {name x y orientation} [list \
        [lindex $banks 0] $x0 $north_y R0 \
        [lindex $banks 1] $east_bank_x $north_y R0 \
        [lindex $banks 2] $x0 $y0 MX \
        [lindex $banks 3] $east_bank_x $y0 MX] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "%s %s at %.2f %.2f" $name $orientation $x $y]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows stop two rows short of a pin edge, so that the banks' Metal2 pins, 0.51 um apart, have
# room to turn onto their tracks.
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_clearance

# READ CAPTURE REGISTERS
# The registers on each bank's read data stay in a band in front of their pair's pins.
set row_span [expr {$east_bank_x + $bank_width}]
set capture_bands [list \
    0 [list $x0 [expr {$north_y - $pin_clearance - $capture_depth}] $row_span [expr {$north_y - $pin_clearance}]] \
    1 [list $x0 [expr {$y0 + $bank_height + $pin_clearance}] $row_span [expr {$y0 + $bank_height + $pin_clearance + $capture_depth}]]]
foreach {pair box} $capture_bands {
    lassign $box left bottom right top
    set region [odb::dbRegion_create $block read_capture_$pair]
    odb::dbBox_create $region [expr {round($left * 1000)}] [expr {round($bottom * 1000)}] \
        [expr {round($right * 1000)}] [expr {round($top * 1000)}]
    set group [odb::dbGroup_create $region read_capture_$pair]
    set count 0
    foreach name [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    $group addInst [$load getInst]
                    incr count
                }
            }
        }
    }
    puts "Pair $pair: $count read capture registers in front of the pins"
}

# PINS
# Every port on the east edge, in groups along the edge: samples to the north, the clocks,
# resets and demand in the middle, where the distributor is nearest, the coded stream below.
set pin_groups {
    0.12 {fe_data[*] fe_valid fe_tile_start}
    0.30 {ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}
    0.46 {clk ring_clk rst_n ring_rst_n scan_en test_mode}
    0.58 {vr_data[*] vr_valid bg_words[*] bg_skip bg_valid}
    0.78 {cs_data[*] cs_valid cs_last cs_credit}
    0.93 {scan_in[*] scan_out[*]}
}
set placed {}
foreach {at patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    set y [expr {$die_height * (1 - $at) + ([llength $names] - 1) * $pin_pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $die_width $y] -pin_size {1.0 0.4} \
            -force_to_die_boundary
        set y [expr {$y - $pin_pitch}]
        lappend placed $name
    }
}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        error "port [get_full_name $port] has no place on the east edge"
    }
}

# POWER GRID
# Metal1 rails and TopMetal1 straps over the whole core; the straps are the lane's supply pins,
# which the top reaches from TopMetal2. Metal5 straps cross the banks' Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -voltage_domains CORE \
    -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 6.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
pdngen
