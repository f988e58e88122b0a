# Flat timing of baq_top with its four lanes, from the final netlists and extracted parasitics.
# Run from the project's root: sta -no_splash -exit scripts/flat_timing.tcl, with
#   FLAT_MODE     func or shift
#   FLAT_CORNER   slow or fast
#   LANE_NETLIST  TOP_NETLIST  the levels' final netlists
#   LANE_SPEF     TOP_SPEF     their parasitics extracted at that corner
#   FLAT_OUT      folder for the reports
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# LIBRARIES
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}

# NETLISTS
# The lane's own netlist is read in place of its abstract, so every lane register is timed.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design baq_top

# PARASITICS
# Each corner has its own extraction: slow with maximum RC, fast with minimum RC.
read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LANE_SPEF)
}

# CONSTRAINTS
read_sdc constraints/baq_top.$mode.sdc
set_propagated_clock [all_clocks]

# WHOLE DESIGN
set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded > $out/paths_${mode}_${corner}.rpt
set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
puts "FLAT $mode $corner worst_slack $worst total_negative_slack $total"

# LANE PORTS
# One row per lane port bit and instance: the worst slack of any path through the pin.
set lane_ports [get_pins u_lane0/*]
set handle [open $out/ports_${mode}_${corner}.tsv w]
puts $handle "port\tu_lane0\tu_lane1\tu_lane2\tu_lane3"
foreach pin $lane_ports {
    set port [get_property $pin lib_pin_name]
    if {$port eq ""} {
        set port [lindex [split [get_full_name $pin] /] end]
    }
    set row [list $port]
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        set paths [find_timing_paths -through [get_pins $lane/$port] -path_delay $delay]
        if {[llength $paths] == 0} {
            lappend row none
        } else {
            lappend row [format %.3f [get_property [lindex $paths 0] slack]]
        }
    }
    puts $handle [join $row \t]
}
close $handle
