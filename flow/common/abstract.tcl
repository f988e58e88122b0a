source $::env(FLOW)/common/util.tcl

# One corner per session: with several loaded, every view would take the slow corner's clock
# to output and hide hold misses at the top.
set corner $::env(CORNER)
read_views $corner
read_db $build/6_final.odb
set ::clock_tree_built 1

# The views count from the lane's pins. The SDC's drivers stand for the lane alone, and a
# driver on the clock port would enter every arc, so the views are written from a copy of the
# SDC without them.
set handle [open $::env(CONSTRAINTS)/$design.func.sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $handle] ""]
close $handle
set views_sdc $build/abstract_$corner.sdc
set handle [open $views_sdc w]
puts -nonewline $handle $constraints
close $handle
set ::flow_shift_paths 1
read_sdc $views_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/${design}_$corner.spef

write_timing_model -scene $corner -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
