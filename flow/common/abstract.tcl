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
# ABSTRACT
# The abstract obstructs each used layer over the whole block. A region that the floorplan keeps
# clear of cells (the top's PLL corner) is handed back on every layer that the floorplan also
# obstructs there, and the block's footprint (OVERLAP) leaves it out, so the chip can place
# into it.
if {$corner eq "slow"} {
    set lef $build/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    proc microns {box} {
        global dbu
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
    }
    proc subtract {rects hole} {
        lassign $hole hx1 hy1 hx2 hy2
        set result {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
                lappend result $rect
                continue
            }
            if {$hy1 > $y1} { lappend result [list $x1 $y1 $x2 $hy1] }
            if {$hy2 < $y2} { lappend result [list $x1 $hy2 $x2 $y2] }
            set top [expr {min($y2, $hy2)}]
            set bottom [expr {max($y1, $hy1)}]
            if {$hx1 > $x1} { lappend result [list $x1 $bottom $hx1 $top] }
            if {$hx2 < $x2} { lappend result [list $hx2 $bottom $x2 $top] }
        }
        return $result
    }
    set holes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]} {
            lappend holes [microns [$blockage getBBox]]
        }
    }
    if {[llength $holes] > 0} {
        set cleared {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set region [microns $box]
            if {[lsearch -exact $holes $region] >= 0} {
                dict lappend cleared [[$box getTechLayer] getName] $region
            }
        }
        set handle [open $lef]
        set text [read $handle]
        close $handle
        set first [string first "  OBS\n" $text]
        set last [string first "  END\n" $text $first]
        if {$first < 0 || $last < 0} {
            error "no OBS section in $lef"
        }
        set obstructions {}
        set layer ""
        foreach line [split [string range $text [expr {$first + 6}] [expr {$last - 1}]] \n] {
            if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
                dict set obstructions $layer {}
            } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
                dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
            } elseif {[string trim $line] ne ""} {
                error "unread line in the OBS section of $lef: $line"
            }
        }
        set footprint [list [microns [$block getDieArea]]]
        foreach hole $holes {
            set footprint [subtract $footprint $hole]
        }
        set section "  OBS\n    LAYER OVERLAP ;\n"
        foreach rect $footprint {
            append section "     RECT  [join $rect] ;\n"
        }
        dict for {layer rects} $obstructions {
            if {[dict exists $cleared $layer]} {
                foreach hole [dict get $cleared $layer] {
                    set rects [subtract $rects $hole]
                }
            }
            append section "    LAYER $layer ;\n"
            foreach rect $rects {
                append section "     RECT  [join $rect] ;\n"
            }
        }
        set handle [open $lef w]
        puts -nonewline $handle "[string range $text 0 [expr {$first - 1}]]$section[string range $text $last end]"
        close $handle
        puts "$lef: [llength $holes] region(s) cleared on [dict size $cleared] layers"
    }
}
