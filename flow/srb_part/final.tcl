source flow/lib/common.tcl
source flow/srb_part/clock_arrivals.tcl
source flow/lib/parasitics.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_4_slew_eco
global_connect
check_supplies

# SCAN CHAINS
# Each chain is traced through the routed netlist, past buffers and diodes, and must visit the
# flops in the order that scan_chains.txt gives for the flush simulation.
proc scan_successors {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_sdf*} $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [$inst getName]
        } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
            lappend found {*}[scan_successors [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

set listed {}
foreach line [split [string trim [read_file $out_dir/scan_chains.txt]] \n] {
    if {[string match {#*} $line]} {
        continue
    }
    lassign [split $line] chain position name
    dict lappend listed $chain $name
}
set db_block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set traced {}
    set next [scan_successors [[$db_block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1 && [set inst [$db_block findInst [lindex $next 0]]] ne "NULL"} {
        lappend traced [string map {\\ {}} [$inst getName]]
        set next [scan_successors [[$inst findITerm Q] getNet]]
    }
    if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends after [llength $traced] flops at [join $next], not at scan_out\[$chain\]"
    }
    if {![dict exists $listed $chain] || $traced ne [dict get $listed $chain]} {
        fail "chain $chain in the netlist differs from scan_chains.txt"
    }
    puts "scan: chain $chain traced from scan_in to scan_out through [llength $traced] flops, as listed"
}

# DATABASE, DEF AND NETLIST
# All three are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

# PARASITICS
write_corner_parasitics 6_final
read_corner_parasitics 6_final

check_constraints final
report_stage final
report_clock_arrivals final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
