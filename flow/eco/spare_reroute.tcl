source flow/lib/common.tcl
source flow/lib/routing.tcl
source flow/lib/parasitics.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1

# SPLIT NETS
# The extraction of a few rerouted nets falls into two pieces although the router counts them
# connected (a tie net of the top in run X1). Those nets lose their wires and are routed again on
# the saved database, which still holds every other net's patches.
load_stage 5_6_spare
set db_block [ord::get_db_block]
foreach name $::env(FLOW_REROUTE_NETS) {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "spare: $name routed again"
}
set round [expr {[llength [glob -nocomplain $reports/spare_reroute_drc_*.rpt]] + 1}]
detailed_route -output_drc $reports/spare_reroute_drc_$round.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    fail "$violations routing violations, see $reports/spare_reroute_drc_$round.rpt"
}
if {[check_antennas -report_file $reports/spare_reroute_antennas_$round.rpt] > 0} {
    fail "antenna violations after routing again, see $reports/spare_reroute_antennas_$round.rpt"
}
if {![design_is_routed -verbose]} {
    fail "some nets are not routed"
}

save_stage 5_6_spare
write_corner_parasitics 5_6_spare
read_corner_parasitics 5_6_spare
report_stage spare_reroute
