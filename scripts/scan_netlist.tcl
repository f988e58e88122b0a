# Netlist of one stage's database for the scan shift simulation. The database is only read.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# OPTIONAL EDIT
if {$::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

# PORT NAMES
# A net left over from before stitching can keep a port's name without the port, as the top's
# old scan_out nets do. write_verilog would print it as the port bit and give the port a second
# driver, so it is renamed here.
foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        set new_name "${name}_unported"
        puts "scan_netlist: net $name is not on port $name, written as $new_name"
        $net rename $new_name
    }
}

write_verilog $::env(SCAN_NETLIST)
