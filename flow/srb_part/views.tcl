source flow/lib/common.tcl
source flow/lib/parasitics.tcl

# One level's Liberty view at one corner, and at the slow corner its abstract LEF, written to the
# level's output folder. part-views writes the partition's views beside its database. make handoff
# writes both levels' views with this script, into a folder of its own, from the final database
# and SPEF in FLOW_VIEW_SOURCE.
set corner $::env(FLOW_CORNER)
set source_dir [expr {[info exists ::env(FLOW_VIEW_SOURCE)] ? $::env(FLOW_VIEW_SOURCE) : $out_dir}]

# ONE CORNER
# With several corners loaded, every view would take the slow corner's clock-to-output and
# hide hold misses in the level above.
set cell_corners {slow 1p08V_125C fast 1p32V_m40C typ 1p20V_25C}
set sram_corners {slow 1p08V_125C fast 1p32V_m55C typ 1p20V_25C}
define_corners $corner
read_liberty -corner $corner \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_[dict get $cell_corners $corner].lib
foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${corner}_[dict get $sram_corners $corner].lib
}
# A level built on hardened partitions times them through their own view of the same corner.
if {[info exists part_views]} {
    read_liberty -corner $corner $part_views/${part_master}_$corner.lib
}
read_db $source_dir/6_final.odb
# Each view is timed on its own corner's parasitics, as sign-off reads them.
read_spef $source_dir/6_final_$corner.spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model adds the input driver's delay to every arc from that input, which the level
# above then counts a second time behind its own drivers.
set kept {}
foreach line [split [string map [list "\\\n" " "] [read_file $sdc_file]] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set sdc_file $out_dir/${block}_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $kept \n]
close $channel

# Scan paths stay in the views, so that the level above times its chains through them.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints
set_flow_settings

# The level above derates a view's arcs as its own cells, so the views carry no derate.
unset_timing_derate

# VIEWS
# The source latency is left to the level above, since write_timing_model would add it to every
# arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$block.lef
}

# CLOCK ARRIVALS
# make handoff records each clock's mean register arrival, from which the SDC's port budgets
# count, as the view counts it: from the clock port, without driver, derate or source latency.
if {[info exists ::env(FLOW_VIEW_CLOCKS)]} {
    set channel [open $::env(FLOW_VIEW_CLOCKS) w]
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        if {![dict exists $means $corner]} {
            fail "no mean arrival of $name at $corner"
        }
        puts $channel [format "%s %s %.6f" $name $corner [expr {[dict get $means $corner] * 1e9}]]
    }
    close $channel
}
