source flow/lib/common.tcl
source flow/srb_part/routing.tcl
source flow/srb_part/parasitics.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_2_route
write_corner_parasitics 5_2_route
read_corner_parasitics 5_2_route
set db_block [ord::get_db_block]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage route_extracted

# REPAIR ON EXTRACTED PARASITICS
# Routed nets carry up to twice the capacitance that the global route estimated, most of all at
# the SRAM pins.
remove_fillers
global_route -start_incremental

# SLOW NETS
# repair_design finds slew misses on the extracted wires but plans its buffers on its own
# estimate, so it leaves a net alone where routing detoured. One such net read 0.96 ns on the
# estimate and 2.10 ns extracted. Every net over the margin on the extracted wires gets a buf_4
# beside its driver instead.
set kit_slew_limit 2.5074       ;# ns, the kit's cell inputs at the slow corner
set_max_transition [expr {(1 - $routed_margin / 100.0) * $kit_slew_limit}] [current_design]
tee -quiet -variable slow_report {report_check_types -max_slew -violators -digits 3}
set_max_transition 1000 [current_design]
set slow_nets {}
foreach line [split $slow_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set slow_nets [$net getName] $net
    }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set slow_buffers 0
dict for {name net} $slow_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set buffer [odb::dbInst_create $db_block $buffer_master "slow_net_buffer_$slow_buffers"]
    set branch [odb::dbNet_create $db_block "slow_net_$slow_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr slow_buffers
}
puts "repair: $slow_buffers slow nets buffered at their drivers"

# Setup keeps a margin for what these SPEFs still miss: the final route moved the worst path
# (u_hist/hit_q[1] to queue_count_q[42]) by 0.13 ns in run P04, and sign-off then read it 0.06 ns
# slower than the corner SPEFs do. Hold repair keeps the margin too.
set routed_setup_margin 0.35    ;# ns
repair_design -slew_margin $routed_margin -cap_margin $routed_margin
repair_timing -setup -setup_margin $routed_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt

# Nets that the repair made have no extracted parasitics, so it took them as wireless and left
# some buffers far from their loads (a buf_1 by the ports drove an SRAM pin 700 um away). They
# are checked once more on placement estimates. The global route cannot serve here, since the
# antenna rounds moved cells under some of its guides (RSZ-0074).
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $estimate_margin -cap_margin $estimate_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_route_repair_estimate.rpt
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage route_repaired

# Every signal net is routed again from the updated guides. Routing only the changed nets
# among the old wires took the router four times as long, through thousands of shorts.
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

place_fill
route_with_antennas repair
check_placement -verbose
global_connect
check_supplies
report_design_area
save_stage 5_3_repair
