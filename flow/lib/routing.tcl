# FILL
# Plain fill only, since the kit's decap cells break M1.b. Placed ahead of routing, it is clean.
proc place_fill {} {
    global fill_cells
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}

# DETAILED ROUTE
# Antenna repair needs room for its diodes, so the fill is taken out around each round, and
# every round routes again. Diodes go on nets near the limit too, since each round moves wires.
proc route_with_antennas {stage} {
    global reports diode_cell
    set round 0
    set violations [route_round $stage $round]
    while {[check_antennas -report_file $reports/${stage}_antennas_$round.rpt] > 0} {
        incr round
        if {$round > 5} {
            fail "antenna violations remain after [expr {$round - 1}] repairs"
        }
        remove_fillers
        repair_antennas $diode_cell -iterations 3 -ratio_margin 20
        place_fill
        set violations [route_round $stage $round]
    }
    if {$violations > 0} {
        fail "$violations routing violations, see $reports/${stage}_drc_$round.rpt"
    }
    if {![design_is_routed -verbose]} {
        fail "some nets are not routed"
    }
}

proc route_round {stage round} {
    global reports
    detailed_route -output_drc $reports/${stage}_drc_$round.rpt -drc_report_iter_step 10 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "route: $stage round $round ends with $violations violations"
    return $violations
}

# SLOW NETS
# repair_design plans its buffers on its own estimate, so it leaves a net alone where routing
# detoured. Every net over the margin on the extracted wires gets a buffer beside its driver.
proc buffer_slow_nets {margin cell} {
    set kit_slew_limit 2.5074       ;# ns, the kit's cell inputs at the slow corner
    set_max_transition [expr {(1 - $margin / 100.0) * $kit_slew_limit}] [current_design]
    tee -quiet -variable report {report_check_types -max_slew -violators -digits 3}
    set_max_transition 1000 [current_design]
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
    set count 0
    dict for {name net} $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell $cell -net $name -load_pins $loads \
            -location [list [to_um $x] [to_um $y]] -buffer_name slow_net_buffer -net_name slow_net
        incr count
    }
    return $count
}
