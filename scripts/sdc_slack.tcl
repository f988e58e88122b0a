set design $::env(DESIGN)
set corner $::env(CORNER)
set views $::env(VIEWS)

# ABSTRACTS
# Only inside OpenROAD. There the LEF marks the banks and the lane as blocks, which sdc.tcl
# leaves out of the mean clock arrival, as sign-off's reading does. OpenSTA alone counts their
# clock pins as registers.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_lef $sram_views/lef/$macro.lef
    }
    if {$design eq "baq_top"} {
        read_lef $views/baq_lane/baq_lane.lef
    }
}

# LIBRARIES
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_views/lib/${macro}_$sram_corner($corner).lib
}
if {$design eq "baq_top"} {
    read_liberty $views/baq_lane/baq_lane_$corner.lib
}

# DELIVERED NETLIST AND PARASITICS
read_verilog $views/$design/$design.v
link_design $design
read_spef $views/$design/${design}_$corner.spef

# CONSTRAINTS
# The source SDC chooses its reference pins on this layout only once the trees are declared
# built, as sign-off reads it. The resolved SDC never looks at the variable. A warning or an
# error between the two SDC READ lines fails the check.
set ::clock_tree_built 1
puts "SDC READ $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "SDC ERROR $message"
    exit 1
}
puts "SDC READ END"
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "REFERENCE [lindex [split $key ,] 0] [get_full_name $::clock_arrival::chosen($key)]"
    }
}

# SLACK
puts "SLACK setup [worst_slack -max] hold [worst_slack -min]"
