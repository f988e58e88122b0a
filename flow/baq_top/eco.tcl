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

# STATIC INPUTS
# A port that case analysis holds (static_inputs) gets no buffer from buffer_ports. Each such
# port gets a buffer of its own, and each lane pin that it feeds a buffer beside the pin: the
# test_mode pin of each lane of lane-route-8 is 0.15 pF with the lane's own wire, and the
# port's drive alone left 2.6 ns of slew at the diodes beside the four pins (top-route-6).
# A buf_4 there left 0.27 ns against the lane views' 0.25 ns limit (top-route-12).
set count 0
foreach port $static_inputs {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$iterm getName /]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name static_lane_buffer_$count -net_name static_lane_net_$count
        incr count
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -buffer_name static_port_buffer_$count -net_name static_port_net_$count
    incr count
}
puts "Static inputs: $count buffers"

# ELECTRICAL
# Slew, capacitance and fanout (8 on this kit) first, with margin for the routed wires.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP
# Both corners are loaded, so each move is judged at the slow and the fast one.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_gate_cloning

# READ CAPTURE REGISTERS
# Each register on a bank's read data moves in front of its pin, in the rows just past the
# bank's clearance, before the first legalisation. Global placement had put one of bank 1's
# behind the bank, 0.07 pF from its pin (top-route-21), and a placement region for them made
# global placement diverge (GPL-0305).
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set register [$load getInst]
            set height [[$register getMaster] getHeight]
            if {[$inst getOrient] eq "MX"} {
                set y [expr {[$box yMax] + round($row_clearance * $dbu)}]
            } else {
                set y [expr {[$box yMin] - round($row_clearance * $dbu) - $height}]
            }
            $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
            $register setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "Read capture registers moved in front of their pins: $moved"
