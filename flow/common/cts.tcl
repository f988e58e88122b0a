source $::env(FLOW)/common/util.tcl
open_stage 3_3_detail.odb

source $::env(FLOW)/$design/clock.tcl

# CLONED CLOCK GATES
# The tree builder copies a clock gate whose sinks lie far apart, and names the copy and its
# net after the gate's full path (clone_1_u_buffer3/u_capture_gate.u_icg,
# clone_1_u_input_stage_g_lane[2].u_middle_gate.u_icg). Read back from the parasitics, a slash
# reads as a path through an instance that does not exist and brackets as a bus, so neither
# name was found. Every character of a copy's name that is not a letter, digit, underscore,
# dot or dollar becomes an underscore.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^clone(net)?_[0-9]+_} $name]} {
        set new [regsub -all {[^A-Za-z0-9_.$]} $name _]
        if {$new ne $name} {
            puts "Cloned clock gate: $name renamed $new"
            $object rename $new
        }
    }
}

# CONSTRAINTS ON THE TREE
# Read again once the tree exists, so that the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR ON THE TREE
# No gate cloning: it copied clock gates under names with a slash, which their own parasitics
# could not find.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_supplies

save_stage 4_cts
report_stage 4_cts
