set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster baq_lane]
set lane_width [expr {[$lane_master getWidth] / 1000.0}]
set lane_height [expr {[$lane_master getHeight] / 1000.0}]

# OUTLINE
# Two columns of lanes with the spine between them. The keep-out takes the north-east corner
# above lane 3, so the die is one keep-out taller than the lanes.
set die_width [expr {ceil((2 * $die_margin + 2 * $lane_width + $spine_width) / 0.48) * 0.48}]
set die_height [expr {ceil((2 * $die_margin + 2 * $lane_height + $lane_channel + $keepout_side) / 3.78) * 3.78}]
set core_left 9.6
set core_bottom 7.56
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] [expr {$die_height - $core_bottom}]]
source $::env(FLOW)/common/tracks.tcl
puts [format "Top die %.2f x %.2f um, lanes %.2f x %.2f um" $die_width $die_height $lane_width $lane_height]

# LANES
# Lanes 0 (north) and 1 (south) in the west column as drawn, lanes 2 (south) and 3 (north) in
# the east column mirrored (MY), so that every lane's ports face the spine.
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
set west [snap $die_margin 0.48]
set east [snap [expr {$die_margin + $lane_width + $spine_width}] 0.48]
set south [snap $die_margin 3.78]
# Rounded down to the row pitch, which keeps the channel within its 30 um.
set north [expr {floor(($south + $lane_height + $lane_channel) / 3.78) * 3.78}]
place_macro -macro_name u_lane0 -location [list $west $north] -orientation R0
place_macro -macro_name u_lane1 -location [list $west $south] -orientation R0
place_macro -macro_name u_lane2 -location [list $east $south] -orientation MY
place_macro -macro_name u_lane3 -location [list $east $north] -orientation MY
set spine_left [expr {$west + $lane_width}]

# OUTPUT BUFFER BANKS
# One column of banks down the middle of the spine, two beside each pair of stream ports, so
# that every bank stands next to its lane's coded stream. Lower pair: bank 1 just below the
# stream ports with its pins up to them, bank 2 just above them with its pins up towards the
# merger. Upper pair, mirrored: bank 3 just below the ports with its pins down towards the
# merger, bank 0 just above them with its pins down to them. No bank faces another bank's
# pins, and the gaps they stand in keep them clear of the lanes' demand, budget and clock ports.
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set spine_middle [expr {$spine_left + $spine_width / 2}]
set bank_x [snap [expr {$spine_middle - $bank_width / 2}] 0.48]
set stream_bottom $lane_height
set stream_top 0.0
foreach mterm [$lane_master getMTerms] {
    if {[string match cs_* [$mterm getName]]} {
        set stream_bottom [expr {min($stream_bottom, [[$mterm getBBox] yMin] / 1000.0)}]
        set stream_top [expr {max($stream_top, [[$mterm getBBox] yMax] / 1000.0)}]
    }
}
proc below_stream {lane_y} {
    global stream_bottom bank_height bank_clearance
    return [expr {floor(($lane_y + $stream_bottom - $bank_clearance - $bank_height) / 3.78) * 3.78}]
}
proc above_stream {lane_y} {
    global stream_top bank_clearance
    return [expr {ceil(($lane_y + $stream_top + $bank_clearance) / 3.78) * 3.78}]
}
proc bank_of {lane} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "u_buffer$lane/*" [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no buffer bank found for lane $lane"
}
place_macro -macro_name [bank_of 1] -location [list $bank_x [below_stream $south]] -orientation MX
place_macro -macro_name [bank_of 2] -location [list $bank_x [above_stream $south]] -orientation MX
place_macro -macro_name [bank_of 3] -location [list $bank_x [below_stream $north]] -orientation R0
place_macro -macro_name [bank_of 0] -location [list $bank_x [above_stream $north]] -orientation R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUT
# No cells and no signal wires in the payload PLL's corner. Only the TopMetal2 straps cross it.
set keepout [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] $die_width $die_height]
create_blockage -region $keepout
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
}
# Rows stop two rows above and below a macro: at 2 um, a flipped bank's well edge came within
# 1.6 um of the first row's wells, under the kit's 1.8 um (NW.b1).
cut_rows -halo_width_x $macro_halo -halo_width_y $row_clearance
# The slivers between the lanes and the core's edge are too narrow for a TopMetal1 strap, so
# their rows would hold rails that reach no grid. Those rows go.
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < 20000} {
        odb::dbRow_destroy $row
    }
}

# PINS
# Front-end ports on the west edge in the band above lane 0, the downlink on the east edge where
# the channel between lanes 3 and 2 meets it, clocks, resets, ring and test at the spine's foot.
# A pin is 1 um long across its edge, so the downlink's pins fit the channel at 0.84 um.
proc place_group {names layer edge along pitch} {
    global die_width die_height
    set at [expr {$along - ([llength $names] - 1) * $pitch / 2}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $at]; set size {1.0 0.4} }
            east { set location [list $die_width $at]; set size {1.0 0.4} }
            south { set location [list $at 0]; set size {0.4 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}
set band [expr {($north + $lane_height + $die_height) / 2}]
place_group [port_names {fe0_* fe1_* fe2_* fe3_*}] Metal3 west $band $pin_pitch
place_group [port_names {dl_data[*] dl_valid dl_ready}] Metal3 east [expr {($south + $lane_height + $north) / 2}] 0.84
# The south group stands below bank 1 at the spine's foot, at 2 um pitch.
place_group [port_names {clk ring_clk rst_n ring_rst_n ring_in_* ring_out_* scan_en test_mode scan_in[*] scan_out[*]}] \
    Metal2 south $spine_middle 2.0
foreach port [get_ports *] {
    if {[[$block findBTerm [get_full_name $port]] getFirstPinPlacementStatus] eq "NONE"} {
        error "port [get_full_name $port] was given no place"
    }
}

# POWER GRID
# TopMetal2 straps over the whole die, keep-out included, reach each lane's TopMetal1 pins.
# The top's own cells hang from TopMetal1 straps, and its banks from Metal5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
define_pdn_grid -name lanes -macro -cells baq_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE \
    -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
pdngen
