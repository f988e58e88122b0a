yosys -import

# A unit alone is synthesized flat for its cell count; a level follows its setup.
if {[info exists ::env(UNIT)]} {
    set top $::env(UNIT)
    set macros $::env(MACROS)
    set synth_keep {}
    set synth_blackbox {}
} else {
    source $::env(FLOW)/$::env(DESIGN)/setup.tcl
    set top $design
}
set period_ps [expr {round($::env(CLOCK_NS) * 1000)}]
set liberty $::env(STDCELL_SLOW)
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2}

# READ
read_liberty -lib $liberty
set blackboxes {}
foreach macro $macros {
    read_liberty -lib $::env(SRAM_VIEWS)/lib/${macro}_slow_1p08V_125C.lib
    lappend blackboxes --blackboxed-module $macro
}
# A hardened block below is left empty, and so is any SRAM that only its wrapper file names.
foreach module $synth_blackbox {
    if {[string match RM_IHPSG13_* $module]} {
        read_liberty -lib $::env(SRAM_VIEWS)/lib/${module}_slow_1p08V_125C.lib
    }
    lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$blackboxes {*}$::env(RTL)
hierarchy -check -top $top

# REGISTERS AS THE RTL NAMES THEM
# The sign-off compares the netlist with the RTL register by register, by name where it can.
# Register arrays become flip-flops word by word at once, named name[word] as the RTL's reader
# names them (read as flat vectors, their bits lost the word index). Flip-flops are kept from
# merging: equal registers in two places, say two chains' copies of one counter, were merged
# under either name, and 1,645 registers of the lane then found no partner. Sign bits that
# repeat a lower bit stay registers of their own too (wreduce -keepdc below). The only RAMs are
# the SRAM macros behind their wrappers, so no memory library is mapped.
# Registers loaded with a constant stay registers as well: every optimisation runs with -keepdc,
# since a register without reset is unknown until its first clock edge, and the stock passes
# replaced 175 such bits of the lane by constants. The sign-off's RTL comparison then found one
# register's reset different and left 100 next states undecided (lane-route-7); with -keepdc it
# proved every register, for 2,105 more lane cells (runs/lane-route-8.rst).
yosys proc
yosys memory_collect
yosys memory_map
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffsr} {t:$aldff}

# A hardened block's instances keep no parameters: the block is built once, at its defaults.
foreach module $synth_blackbox {
    set text [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

# COARSE
# Yosys's coarse script, with the width reduction that keeps repeated sign bits.
proc coarse {args} {
    yosys proc
    yosys check
    if {"-flatten" in $args} {
        yosys flatten
    }
    yosys opt_expr -keepdc
    yosys opt_clean
    yosys check
    yosys opt -nodffe -nosdff -keepdc
    yosys fsm
    yosys opt -keepdc
    yosys wreduce -keepdc
    yosys peepopt
    yosys opt_clean
    yosys alumacc
    yosys share
    yosys opt -keepdc
    yosys memory -nomap
    yosys opt_clean
}
# The units keep their own module, so cells carry the unit's name and each unit is counted alone.
coarse
foreach module $synth_keep {
    setattr -mod -set keep_hierarchy 1 ${module}*
}
coarse -flatten

# FINE
# Yosys's fine script, each optimisation with -keepdc. Yosys's own adder mapping is kept: the
# Kogge-Stone map gave 4,000 more lane cells and slower placed timing, because ABC restructures
# the prefix trees anyway.
yosys opt -fast -full -keepdc
yosys memory_map
yosys opt -full -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys abc
yosys opt -fast -keepdc
yosys hierarchy -check
yosys check
opt -purge -keepdc

# REGISTERS
# Each flip-flop is named after the register bit it holds.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $liberty {*}$dont_use
opt -keepdc

# LOGIC
# ABC maps with the delay-oriented script, which is the faster one on this kit.
set constraints $::env(BUILD)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use -constr $constraints -D $period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS
tee -o $::env(BUILD)/synth_check.txt check
set stat_libs [list -liberty $liberty]
foreach macro $macros {
    lappend stat_libs -liberty $::env(SRAM_VIEWS)/lib/${macro}_slow_1p08V_125C.lib
}
tee -o $::env(BUILD)/synth_stat.txt stat {*}$stat_libs
tee -q -o $::env(BUILD)/synth_stat.json stat -json {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD)/1_synth.v
