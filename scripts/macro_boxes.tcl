# Writes the box of every kit SRAM in the top, inside the lanes too, for scripts/markers_in_macros.py.
# Environment: TOP_ODB and LANE_ODB (final databases), BOXES (the file to write). Lanes stand at
# R0 or MY; any other orientation stops the script.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_ODB)
set lane [[$lane_db getChip] getBlock]
set die [$lane getDieArea]
set lane_width [expr {([$die xMax] - [$die xMin]) / 1000.0}]
set banks {}
foreach inst [$lane getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend banks [list [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
}
if {![llength $banks]} {
    error "no SRAM in $::env(LANE_ODB)"
}
read_db $::env(TOP_ODB)
set handle [open $::env(BOXES) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lassign [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
        [expr {[$box yMax] / 1000.0}]] x0 y0 x1 y1
    if {[string match RM_IHPSG13_* $master]} {
        puts $handle "[$inst getName] $x0 $y0 $x1 $y1"
        incr count
    } elseif {$master eq "baq_lane"} {
        set orient [$inst getOrient]
        foreach bank $banks {
            lassign $bank name bx0 by0 bx1 by1
            switch $orient {
                R0 { puts $handle "[$inst getName]/$name [expr {$x0 + $bx0}] [expr {$y0 + $by0}] [expr {$x0 + $bx1}] [expr {$y0 + $by1}]" }
                MY { puts $handle "[$inst getName]/$name [expr {$x0 + $lane_width - $bx1}] [expr {$y0 + $by0}] [expr {$x0 + $lane_width - $bx0}] [expr {$y0 + $by1}]" }
                default { error "lane [$inst getName] stands at $orient" }
            }
            incr count
        }
    }
}
close $handle
puts "$count macro boxes written to $::env(BOXES)"
