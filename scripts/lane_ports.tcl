# Timing of baq_lane alone at each of its ports, against the budgets of its own SDC.
# Run from the project's root: sta -no_splash -exit scripts/lane_ports.tcl, with
#   LANE_CORNER   slow or fast
#   LANE_NETLIST  LANE_SPEF   the lane's final netlist and its parasitics at that corner
#   LANE_OUT      file for the table
set corner $::env(LANE_CORNER)

# LIBRARIES
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_corner($corner).lib

# DESIGN
read_verilog $::env(LANE_NETLIST)
link_design baq_lane
read_spef $::env(LANE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/baq_lane.func.sdc
set_propagated_clock [all_clocks]

# PORTS
# One row per port bit: the worst setup and hold slack of any path through the cell pins on the
# port's net, as in the flat run's table.
proc port_slack {port property} {
    set worst ""
    foreach pin [get_pins -of_objects [get_nets $port]] {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}
set handle [open $::env(LANE_OUT) w]
puts $handle "port\tsetup\thold"
foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $handle "$name\t[port_slack $name slack_max]\t[port_slack $name slack_min]"
}
close $handle
puts "LANE PORTS $corner [llength [get_ports *]] ports"
