# Flat timing of baq_top with its four lanes, from the final netlists and extracted parasitics.
# Run from the project's root: sta -no_splash -exit scripts/flat_timing.tcl, with
#   FLAT_MODE     func or shift
#   FLAT_CORNER   slow or fast
#   LANE_NETLIST  TOP_NETLIST  the levels' final netlists
#   LANE_SPEF     TOP_SPEF     their parasitics extracted at that corner
#   FLAT_OUT      folder for the reports
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# LIBRARIES
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}

# NETLISTS
# The lane's own netlist is read in place of its abstract, so every lane register is timed.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design baq_top

# PARASITICS
# Each corner has its own extraction: slow with maximum RC, fast with minimum RC.
read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LANE_SPEF)
}

# CONSTRAINTS
# The trees exist, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/baq_top.$mode.sdc
set_propagated_clock [all_clocks]

# LANE CROSSINGS
# The top's SDC knows only its own crossings. The lane's handshake and reset crossings, from the
# first transfer section of its SDC to the end, hold in every instance.
set handle [open constraints/baq_lane.$mode.sdc]
set lane_constraints [read $handle]
close $handle
set first [string first "# CONFIGURATION TRANSFER" $lane_constraints]
if {$first < 0} {
    error "no crossing sections in constraints/baq_lane.$mode.sdc"
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    current_instance $lane
    eval [string range $lane_constraints $first end]
    current_instance
}

# CHECKS FOR THE BAD CASE
if {[info exists ::env(FLAT_EXTRA)]} {
    source $::env(FLAT_EXTRA)
}

# WHOLE DESIGN
# Setup and hold at this corner. A slack that is negative or not a number fails the run.
set failed {}
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded > $out/paths_${mode}_${corner}_$delay.rpt
    set worst [worst_slack -$delay]
    puts "FLAT $mode $corner $delay worst_slack $worst total_negative_slack [total_negative_slack -$delay]"
    if {![string is double -strict $worst] || $worst < 0} {
        lappend failed $delay
    }
}

# LANE PORTS
# One row per lane port bit: the worst setup and hold slack of any path through the cell pins
# on the port's net inside the lane, in each lane.
proc port_slack {lane port property} {
    set worst ""
    foreach pin [get_pins -of_objects [get_nets $lane/$port]] {
        if {[get_full_name $pin] eq "$lane/$port"} continue
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}
set handle [open $out/ports_${mode}_${corner}.tsv w]
puts $handle "port\tsetup u_lane0\tu_lane1\tu_lane2\tu_lane3\thold u_lane0\tu_lane1\tu_lane2\tu_lane3"
foreach pin [get_pins u_lane0/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set row [list $port]
    foreach property {slack_max slack_min} {
        foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
            lappend row [port_slack $lane $port $property]
        }
    }
    puts $handle [join $row \t]
}
close $handle

if {[llength $failed] > 0} {
    puts "FLAT FAIL $mode $corner $failed"
    exit 1
}
puts "FLAT PASS $mode $corner"
