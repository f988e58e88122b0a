# Writes a level's slow and fast extraction rules, as the flow does at global route, so that
# sign-off finds its corners' rule files before the level is routed.
set build [lindex $argv 0]
source [file dirname [info script]]/../flow/common/routed.tcl
corner_rules max
corner_rules min
