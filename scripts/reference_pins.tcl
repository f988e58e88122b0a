set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set source $::env(SOURCE)

# LIBRARIES
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}
if {$design eq "baq_top"} {
    read_liberty $source/baq_lane/baq_lane_$corner.lib
}

# LAYOUT
# The parasitics go in ahead of the SDC, because at_mean_arrival measures the clock arrival
# once, when the SDC is read.
read_db $source/$design/6_final.odb
read_spef $source/$design/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$design.$mode.sdc

# CHOSEN PINS
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    if {[lsearch -exact $clocks $clock] >= 0} {
        error "$clock has more than one reference pin in $design.$mode.sdc"
    }
    lappend clocks $clock
    puts "REFERENCE $design $mode $corner $clock [get_full_name $::clock_arrival::chosen($key)]"
}
foreach clock [get_clocks *] {
    if {[lsearch -exact $clocks [get_name $clock]] < 0} {
        error "no reference pin chosen for [get_name $clock] in $design.$mode.sdc"
    }
}
