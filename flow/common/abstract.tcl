source $::env(FLOW)/common/util.tcl

# One corner per session: with several loaded, every view would take the slow corner's clock
# to output and hide hold misses at the top.
set corner $::env(CORNER)
read_views $corner
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The views count from the lane's pins, so the drivers that the SDC sets for the lane alone go.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -scene $corner -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
