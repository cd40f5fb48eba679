source flow/lib/common.tcl
source flow/srb_top/clock_arrivals.tcl
source flow/srb_top/detours.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_eco
set db_block [ord::get_db_block]

# PARTITION DIODES
# The partition's abstract carries no antenna figures, so no check at the top sees the gates behind
# its inputs or the drivers behind its outputs. Every partition input gets a diode beside its pin,
# in the spine's first site column, and every gate that a partition drives gets one beside it.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_width [to_um [$diode_master getWidth]]
set diodes 0

proc add_diode {net x y} {
    global db_block diode_master diodes
    set diode [odb::dbInst_create $db_block $diode_master "part_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation [to_dbu $x] [to_dbu $y]
    $diode setPlacementStatus PLACED
    incr diodes
}

foreach part $part_insts {
    set inst [$db_block findInst $part]
    lassign [box_um [$inst getBBox]] part_x0 part_y0 part_x1 part_y1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            if {[$inst getOrient] eq "MY"} {
                set x [expr {$part_x0 - $part_halo - $diode_width}]
            } else {
                set x [expr {$part_x1 + $part_halo}]
            }
            add_diode $net $x [to_um $y]
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lassign [$load getAvgXY] found x y
                add_diode $net [to_um $x] [to_um $y]
            }
        }
    }
}
puts "antenna: $diodes diodes at the partitions' inputs and at the gates that they drive"
detailed_placement
global_connect

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_unrepaired
report_clock_arrivals grt_unrepaired
report_detours grt_unrepaired

# REPAIR
# Case analysis holds test_mode and scan_en in every mode, and hides their nets from repair.
# Unbuffered, they span the die, with 3.5 ns of slew on test_mode and 28 gates on scan_en, so the
# case analysis is lifted while the design is repaired.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# ANTENNAS
# Diodes alone, ahead of timing repair, so that the repair sees the long nets' final wiring. Repair
# with jumpers after timing repair left two of the event link's first registers 16 ps short of
# hold, and an incremental route after the jumpers ended in congestion (GRT-0116).
repair_antennas $diode_cell -iterations 5 -diode_only

# Hold is left to the repair stage, on the extracted wires. Here it added one buffer in run T08,
# and in run T10, on the partition's corner views, its incremental routes for 83 scan endpoints
# stopped the global router (GRT-0232).
estimate_parasitics -global_routing
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

repair_antennas $diode_cell -iterations 3 -diode_only
check_antennas -report_file $reports/grt_antennas.rpt
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -global_routing
check_constraints grt
report_stage grt
report_clock_arrivals grt
report_detours grt
report_utilization grt
save_stage 5_1_grt
