# CLOCK TREES
# Both clocks get their own tree. Leaves take at most eight sinks, since the kit's fanout limit
# of 8 binds the tree as well.
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter 60 \
    -distance_between_buffers $cts_buffer_distance -balance_levels -apply_ndr none

# BANK CLOCKS
# Each bank's clock pin moves to the tree net within 600 um whose arrival lies closest to 0.5 ns
# ahead of the registers' mean, so that read data reaches its capture registers sooner and the
# banks' inputs gain hold margin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set reach [expr {600 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 0.5}]
puts [format "Registers on clk: mean arrival %.3f ns, bank target %.3f ns" [expr {$target + 0.5}] $target]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    set box [$clock_pin getBBox]
    set bank_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set bank_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_error 1e9
    foreach buffer [get_cells clkbuf*] {
        set name [get_full_name $buffer]
        set candidate [$block findInst $name]
        if {[string match *ring_clk* $name] || $candidate eq "NULL"} continue
        lassign [$candidate getLocation] x y
        if {abs($x - $bank_x) + abs($y - $bank_y) > $reach} continue
        set error [expr {abs([get_property [get_pins $name/X] arrival_max_rise] - $target)}]
        if {$error < $best_error} {
            set best $name
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no clock tree net near [$inst getName]"
    }
    $clock_pin disconnect
    $clock_pin connect [[[$block findInst $best] findITerm X] getNet]
    puts [format "%s clock taken from %s, %.3f ns from the target" [$inst getName] $best $best_error]
}

# GATED BRANCHES
# The tree builder balances the branches behind clock gates coarsely, and their registers came
# up to 0.27 ns ahead of the ungated ones, which cost every path into them as much. A buffer
# goes in front of each such gate, round by round, until its registers' mean arrival is within
# 0.08 ns of the ungated registers' mean.
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set hop 0} {$hop < 40} {incr hop} {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match sg13g2_slgcp* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]]
    }
    return ""
}
set gate_sinks {}
set free_sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set gate [clock_gate_of $pin]
    if {$gate eq ""} {
        lappend free_sinks $pin
    } else {
        dict lappend gate_sinks $gate $pin
    }
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set added 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $free_sinks]
    set early {}
    dict for {gate pins} $gate_sinks {
        if {$target - [mean_arrival $pins] > 0.08} {
            lappend early $gate
        }
    }
    puts [format "Gated branches, round %d: ungated mean %.3f ns, %d gates early" $round $target [llength $early]]
    if {![llength $early]} break
    foreach gate $early {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $gate/CLK] \
            -buffer_name clock_balance_$added -net_name clock_balance_net_$added
        incr added
    }
}
puts "Gated branches: $added buffers"

# EARLY GATES
# Each gate in early_gates takes its clock from the clk tree net within 600 um whose arrival lies
# closest to the gate's own less its lead (plus, for a negative lead). A balance buffer left
# driving nothing goes.
set reach [expr {600 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
estimate_parasitics -placement
foreach {gate lead} $early_gates {
    set clock_pin [$block findITerm $gate/CLK]
    if {$clock_pin eq "NULL"} {
        error "no clock gate $gate"
    }
    set now [get_property [get_pins $gate/CLK] arrival_max_rise]
    set target [expr {$now - $lead}]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set best ""
    set best_error 1e9
    foreach buffer [get_cells clkbuf*] {
        set name [get_full_name $buffer]
        set candidate [$block findInst $name]
        if {[string match *ring_clk* $name] || $candidate eq "NULL"} continue
        lassign [$candidate getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} continue
        set error [expr {abs([get_property [get_pins $name/X] arrival_max_rise] - $target)}]
        if {$error < $best_error} {
            set best $name
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no clock tree net near $gate"
    }
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[[$block findInst $best] findITerm X] getNet]
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {![llength $loads]} {
        foreach iterm [$old getITerms] {
            if {[string match clock_balance_* [[$iterm getInst] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
    }
    estimate_parasitics -placement
    puts [format "%s clock taken from %s: %.3f ns, was %.3f ns, target %.3f ns" $gate $best \
        [get_property [get_pins $gate/CLK] arrival_max_rise] $now $target]
}

# FANOUT
# The root of a tree behind a clock gate can keep up to 16 sinks, twice the kit's limit. Its
# sinks go behind buffers of their own, eight at most each, sorted by position.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* [$inst getName]] && ![string match sg13g2_slgcp* $master]} continue
    set output [[$inst findITerm [expr {[string match sg13g2_slgcp* $master] ? "GCLK" : "X"}]] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} continue
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set pins [lmap iterm [lrange $loads $first [expr {$first + 7}]] {sta::find_pin [$iterm getName /]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split_$split -net_name clock_split_net_$split
        incr split
    }
}
puts "Clock fanout: $split buffers"
