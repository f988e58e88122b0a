set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(CHECK_OUT)
file mkdir $out

# VIEWS AND NETLIST
source $::env(FLOW)/baq_top/setup.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_views/lef/$macro.lef
}
read_lef $::env(LANE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(TOP_NETLIST)
link_design baq_top

# FLOORPLAN
source $::env(FLOW)/baq_top/floorplan.tcl
set_routing_layers -signal $signal_layers
write_db $out/2_floorplan.odb
