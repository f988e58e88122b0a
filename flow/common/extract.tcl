source $::env(FLOW)/common/util.tcl
source $::env(FLOW)/common/routed.tcl
open_stage $::env(EXTRACT_STAGE)

# PARASITICS
extract_corners
