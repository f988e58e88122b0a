source $::env(FLOW)/common/util.tcl
source $::env(FLOW)/common/routed.tcl
open_stage 5_5_eco.odb
set_propagated_clock [all_clocks]

# FILL
# Plain filler only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS
extract_corners
read_corner_spefs
report_routed 6_final [list antenna_nets [antenna_nets]]
