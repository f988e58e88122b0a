source $::env(FLOW)/common/util.tcl
open_stage 3_1_place.odb
estimate_margin
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets its own buffer, so the port's wire is the buffer's alone.
buffer_ports

# ELECTRICAL AND TIMING REPAIR
source $::env(FLOW)/$design/eco.tcl
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
global_connect

save_stage 3_2_repair
report_stage 3_2_repair
