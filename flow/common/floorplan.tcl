source $::env(FLOW)/common/util.tcl

read_views
read_verilog $build/1_synth.v
link_design $design
read_constraints

# SYNTHESIS BUFFERS
# ABC's buffers go; repair sizes the nets again once cells have places.
remove_buffers

# SCAN FLOPS
# Every flip-flop becomes its scan twin here, since scan_replace fails once the grid exists.
scan_replace

# OUTLINE, MACROS, PINS AND GRID
source $::env(FLOW)/$design/floorplan.tcl

# TIE CELLS
# One tie cell next to each load. Every flip-flop of the kit has a reset pin, so each register
# without a reset holds its pin high through a tie cell of its own.
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI
global_connect

# CHECKS
check_macros
check_supplies 0
report_design_area
save_stage 2_floorplan
