# Scan chains on the placed scan flops. Each chain starts next to its scan input, runs through
# the flops of one clock in serpentine order over its own stripe of the core, and ends on a
# lockup latch at its scan output, so the chain or level after it may be clocked later.

# The clock port behind a register's clock pin, through buffers and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# The chain's first net: a scan input port, or an output pin of a block below (its chain's end).
proc chain_start {block start} {
    set bterm [$block findBTerm $start]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $start]
            $bterm connect $net
        }
        return $net
    }
    return [net_of $block [$block findITerm $start] $start]
}

# Flops in serpentine order: rows of about 40 um, left to right and back.
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / 40000}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer's first stage goes right before its second stage, so it never ends a chain and
# feeds nothing but the next stage.
proc keep_synchronizers {order} {
    set first {}
    set rest {}
    foreach flop $order {
        if {[string match *stage1_q* [$flop getName]]} {
            lappend first $flop
        } else {
            lappend rest $flop
        }
    }
    foreach flop $first {
        set second ""
        foreach load [[[$flop findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                set second [$load getInst]
            }
        }
        set at [lsearch -exact $rest $second]
        if {$at < 0} {
            error "synchronizer stage [$flop getName] has no second stage on its chain"
        }
        set rest [linsert $rest $at $flop]
    }
    return $rest
}

# chains: {clock start end} each, where start is a scan input port or a block's scan output pin
# and end is the scan output port.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch_master [$db findMaster sg13g2_dllrq_1]
    set tie_master [$db findMaster sg13g2_tiehi]
    set enable [[$block findBTerm scan_en] getNet]

    # FLOPS BY CLOCK
    set flops {}
    foreach inst [$block getInsts] {
        set scan_input [$inst findITerm SCD]
        if {$scan_input eq "NULL"} continue
        [$inst findITerm SCE] connect $enable
        dict lappend flops [clock_source [$inst findITerm CLK]] $inst
    }
    foreach clock [dict keys $flops] {
        if {$clock ni [lsort -unique [lmap chain $chains {lindex $chain 0}]]} {
            error "[llength [dict get $flops $clock]] scan flops on clock '$clock' belong to no chain"
        }
    }

    # HEADS
    # Each chain starts at the free flop of its clock nearest its scan input. The lockup latch
    # of the chain before it launches on the falling edge, so that link has half a cycle.
    set heads {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] clock start end
        set port [$block findBTerm $start]
        set box [expr {$port ne "NULL" ? [$port getBBox] : [[$block findITerm $start] getBBox]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance ""
        foreach flop [dict get $flops $clock] {
            if {[string match *stage1_q* [$flop getName]]} continue
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        dict set heads $index $best
        dict set flops $clock [lsearch -all -inline -not -exact [dict get $flops $clock] $best]
    }

    # STRIPES
    # The other flops of a clock are split into as many vertical stripes as it has chains. A
    # synchronizer's first stage then joins the stripe of its second stage, which may be another.
    set members {}
    set first_stages {}
    foreach clock [dict keys $flops] {
        set indices [lsearch -all -index 0 $chains $clock]
        set count [llength $indices]
        set plain {}
        foreach flop [dict get $flops $clock] {
            if {[string match *stage1_q* [$flop getName]]} {
                lappend first_stages $flop
            } else {
                lappend plain $flop
            }
        }
        set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $plain]
        set size [expr {([llength $by_x] + $count - 1) / $count}]
        foreach index $indices {
            dict set members $index [lrange $by_x 0 [expr {$size - 1}]]
            set by_x [lrange $by_x $size end]
        }
    }
    foreach flop $first_stages {
        set home ""
        foreach load [[[$flop findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            dict for {index list} $members {
                if {[lsearch -exact $list [$load getInst]] >= 0 || [dict get $heads $index] eq [$load getInst]} {
                    set home $index
                }
            }
        }
        if {$home eq ""} {
            error "synchronizer stage [$flop getName] has no second stage on any chain"
        }
        dict lappend members $home $flop
    }

    # CHAINS
    set report [open $::build/reports/scan_chains.txt w]
    foreach index [lsort -integer [dict keys $members]] {
        lassign [lindex $chains $index] clock start end
        set order [keep_synchronizers [list [dict get $heads $index] {*}[serpentine [dict get $members $index]]]]
        set net [chain_start $block $start]
        foreach flop $order {
            [$flop findITerm SCD] connect $net
            set net [net_of $block [$flop findITerm Q] "[$flop getName]_scan_q"]
        }
        set last [lindex $order end]

        # LOCKUP LATCH
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_${index}_tie]
        set high [odb::dbNet_create $block scan_lockup_${index}_high]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        # The latch opens on the falling edge and drives the scan output for the rest of the
        # cycle, so it stands at the port, and the long wire is the last flop's, which has a full
        # cycle. On a clock in lockup_beside_flop the latch stands beside the last flop instead,
        # in that flop's clock leaf: ring_clk's few sinks sit by the ring logic, and the top's
        # ring_clk latch at its port hung on a leaf 1.3 mm away, with 206 ps of clock slew at
        # the typical corner (limit 150 ps). The 40 ns ring cycle leaves the wire to the port
        # ample time.
        set port [$block findBTerm $end]
        if {$clock in $::lockup_beside_flop} {
            lassign [$last getLocation] x y
        } else {
            set pin [$port getBBox]
            set core [$block getCoreArea]
            set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
            set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
        }
        foreach inst [list $latch $tie] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }

        # SCAN OUTPUT
        # The port leaves its placeholder driver, which is removed once it drives nothing.
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
        }
        set out [odb::dbNet_create $block scan_chain_${index}_out]
        $port connect $out
        [$latch findITerm Q] connect $out
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set others [lmap iterm [$old getITerms] {expr {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
            if {![llength $others]} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts $report "chain $index clock $clock from $start to $end: [llength $order] flops, ends on [$last getName] and scan_lockup_$index"
    }
    close $report
}
