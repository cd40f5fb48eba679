yosys -import

set design $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_OUT)
set period_ps [expr {round($::env(FLOW_ABC_PERIOD) * 1000)}]

# LIBERTY VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
foreach macro $::env(FLOW_MACROS) {
    lappend macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_liberty -lib -overwrite $cell_lib
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}

# RTL
# Units are found by module name in the RTL folders, one module to a file.
foreach file $::env(FLOW_RTL_FILES) {
    read_verilog -sv -D SYNTHESIS $file
}
set libdir_args {}
foreach dir $::env(FLOW_RTL_DIRS) {
    lappend libdir_args -libdir $dir
}
hierarchy -check -top $design {*}$libdir_args

# The stamp of this stage hashes every file that the hierarchy took from the RTL folders.
set sources $::env(FLOW_RTL_FILES)
foreach module [split [string trim [tee -q -s result.string select -list-mod A:src]] \n] {
    regexp {([^\\$]+)$} $module -> name
    foreach dir $::env(FLOW_RTL_DIRS) {
        if {[file exists $dir/$name.v] && "$dir/$name.v" ni $sources} {
            lappend sources $dir/$name.v
            break
        }
    }
}
# Header files hold constants shared by several modules, so every one of them is a source.
foreach dir $::env(FLOW_RTL_DIRS) {
    foreach header [lsort [glob -nocomplain -directory $dir *.vh]] {
        lappend sources $header
    }
}
set deps [open $out_dir/synth.deps w]
puts $deps [join [lsort $sources] \n]
close $deps

# GENERIC SYNTHESIS
# Carry chains map to a Kogge-Stone lookahead, because the rippled 32-bit histogram increment
# only just fits the core period.
synth -top $design -noabc -run :fine
synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Name every register after the RTL signal that it holds. This must come before any
# opt_clean -purge, which would leave only a port or alias name on the flop's output.
yosys rename -wire -suffix _reg {t:$_*DFF*_} {t:$_DLATCH*}

# FLOP MAPPING
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# LOGIC MAPPING
# ABC maps for delay against the block's target, the core period unless the block sets less.
# Its script leaves out buffering, since those buffers would only be removed again at the
# floorplan.
set abc_script "+strash;ifraig;dc2;strash;dch,-f;map,-D,$period_ps;topo;upsize,-D,$period_ps;dnsize,-D,$period_ps;stime,-p"
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
setundef -zero
abc -liberty $cell_lib {*}$dont_use_args -D $period_ps -constr $constr_file -script $abc_script

tee -o $out_dir/synth_abc_buffers.txt select -count t:sg13g2_buf_*

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Pass-through nets get a buffer rather than an assign statement in the netlist.
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

# REPORTS AND NETLIST
set stat_args [list -top $design -liberty $cell_lib]
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
