source $::env(FLOW)/common/util.tcl
open_stage 3_2_repair.odb

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 3_3_detail
report_stage 3_3_detail
