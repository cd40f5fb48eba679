source flow/lib/common.tcl
source flow/lib/parasitics.tcl

set corner $::env(FLOW_CORNER)

# ONE CORNER
# With several corners loaded, every view would take the slow corner's clock-to-output and
# hide hold misses at the top.
set cell_corners {slow 1p08V_125C fast 1p32V_m40C typ 1p20V_25C}
set sram_corners {slow 1p08V_125C fast 1p32V_m55C typ 1p20V_25C}
define_corners $corner
read_liberty -corner $corner \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_[dict get $cell_corners $corner].lib
foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${corner}_[dict get $sram_corners $corner].lib
}
read_db $out_dir/6_final.odb
# Each view is timed on its own corner's parasitics, as sign-off reads them.
read_spef $out_dir/6_final_$corner.spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model adds the input driver's delay to every arc from that input, which the top
# then counts a second time behind its own drivers.
set kept {}
foreach line [split [string map [list "\\\n" " "] [read_file $sdc_file]] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set sdc_file $out_dir/srb_part_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $kept \n]
close $channel

# Scan paths stay in the views, so that the top times its chains through the partitions.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints
set_flow_settings

# The top derates the partition's arcs as its own cells, so the views carry no derate.
unset_timing_derate

# VIEWS
# The source latency is left to the top, since write_timing_model would add it to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name srb_part_$corner -cell_name srb_part $out_dir/srb_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/srb_part.lef
}
