# DEAD SCAN BUFFERS
# Stitching moves each scan_out port onto its lockup latch and leaves behind the buffers that
# placement had put on the old port net. They drive nothing, and their net still carries the
# port's name, which a written netlist would show as a second driver of the port. They go,
# together with any buffer that fed only them.
set block [ord::get_db_block]
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getBTerms]] || [llength [$out getITerms]] > 1} {
            continue
        }
        puts "removed dead buffer [$inst getName] on [$out getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        set swept 1
    }
}

# ELECTRICAL
# Slew, capacitance and fanout (8 on this kit) first, with margin for the routed wires.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP
# Both corners are loaded, so each move is judged at the slow and the fast one.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_gate_cloning
