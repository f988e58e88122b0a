# Lane chain 1 with the scan inputs of its 100th and 200th flops swapped. The chain then skips
# 100 flops, which shift round a loop of their own, so its output runs 100 bits ahead.

# The next scan flop's SCD pin on a net, through buffers and delay cells (hold repair).
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            set found [next_scan_input [[[$iterm getInst] findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set net [[$block findBTerm {scan_in[1]}] getNet]
set scan_inputs {}
while {[llength $scan_inputs] < 200} {
    set scan_input [next_scan_input $net]
    if {$scan_input eq ""} {
        error "lane chain 1 ends after [llength $scan_inputs] flops"
    }
    lappend scan_inputs $scan_input
    set net [[[$scan_input getInst] findITerm Q] getNet]
}

set first [lindex $scan_inputs 99]
set second [lindex $scan_inputs 199]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan_bad: swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
