source $::env(FLOW)/common/util.tcl

# The timing views of a level, from its routed database and extracted wires: Liberty for one
# corner a session, and the abstract LEF with the slow corner. With several corners loaded,
# every view would take the slow corner's clock to output and hide hold misses in the level
# that places the block.
set corner $::env(CORNER)
read_views $corner
read_db $build/6_final.odb
set ::clock_tree_built 1

# The views count from the block's pins. The SDC's drivers stand for the block alone, and a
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

# INPUT EDGES
# Wires outside the block reach its inputs with slow edges, and a slow edge delays the block's
# first stage. The slow view is written for edges of up to input_slew, so its setup times are
# safe, and every view puts that limit on each data input, so the repair of the level that
# places the block keeps to it. The fast and typical views keep ideal edges, which give the
# shortest hold paths. The same limit serves the lane inside the top and the top inside the chip.
set input_slew 0.25
if {$corner eq "slow"} {
    set_input_transition $input_slew [all_inputs -no_clocks]
}

set view $build/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $view

set data_inputs {}
foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
}
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set limited 0
set pin ""
set output {}
foreach line $lines {
    lappend output $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
        if {[dict exists $data_inputs $pin]} {
            lappend output "${indent}max_transition : $input_slew;"
            incr limited
        }
        set pin ""
    }
}
if {$limited != [dict size $data_inputs]} {
    error "max_transition set on $limited pins of $view, expected [dict size $data_inputs]"
}
set handle [open $view w]
puts -nonewline $handle [join $output \n]
close $handle
puts "$view: max_transition $input_slew on $limited data inputs"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
