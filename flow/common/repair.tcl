source $::env(FLOW)/common/util.tcl
open_stage 3_1_place.odb
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets its own buffer, so the port's wire is the buffer's alone.
buffer_ports

# ELECTRICAL AND TIMING REPAIR
source $::env(FLOW)/$design/eco.tcl
global_connect

save_stage 3_2_repair
report_stage 3_2_repair
