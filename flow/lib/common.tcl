set block $::env(FLOW_BLOCK)
set out_dir $::env(FLOW_OUT)
set sdc_file $::env(FLOW_SDC)
set macros $::env(FLOW_MACROS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set reports $out_dir/reports
file mkdir $reports

proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# KIT VIEWS
proc read_kit_lef {} {
    global kit macros
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Setup is judged at the slow corner and hold at both, so every session loads the two.
proc read_kit_liberty {} {
    global kit macros
    define_corners slow fast
    read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macros {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
    }
}

# The platform's RC file is sourced at run time, so no copy of it is kept. Its figures stand only
# for the layers that carry no routed signal, since each level's own figures, fitted to its
# routed extraction at each corner, replace the rest. On-chip variation comes with the SDC.
source flow/lib/wire_rc.tcl

proc set_flow_settings {} {
    global platform dont_use block
    source $platform/setRC.tcl
    foreach corner [get_scenes *] {
        set_wire_rc_calibration $block $corner
    }
    set_dont_use $dont_use
}

# CONSTRAINTS
# Every message that reading the SDC prints is a fault, such as an object that matches nothing.
proc read_constraints {} {
    global sdc_file reports
    if {![file exists $sdc_file]} {
        fail "no constraints at $sdc_file"
    }
    set log $reports/read_sdc.log
    tee -quiet -file $log [list read_sdc $sdc_file]
    set messages [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read_file $log]]
    if {[llength $messages] > 0} {
        puts [join $messages \n]
        fail "[llength $messages] messages while reading $sdc_file"
    }
}

# Scan data and enable pins have no net until the chains are stitched after placement. They are
# the only endpoints let through unconstrained, and only while they are open.
proc check_constraints {stage} {
    global reports
    set log $reports/${stage}_check_setup.log
    tee -quiet -file $log {check_setup -verbose}
    set problems {}
    set open_scan_pins 0
    set kind ""
    set counts {}
    foreach line [split [read_file $log] \n] {
        if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count kind]} {
            dict set counts $kind [list $count 0]
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> item] || $kind eq ""} {
            set kind ""
            continue
        }
        dict set counts $kind [list [lindex [dict get $counts $kind] 0] [expr {[lindex [dict get $counts $kind] 1] + 1}]]
        if {[string match "unconstrained endpoint*" $kind] && [is_open_scan_pin $item]} {
            incr open_scan_pins
            continue
        }
        lappend problems "$kind: $item"
    }
    dict for {kind count} $counts {
        lassign $count expected listed
        if {$listed < $expected} {
            lappend problems "$kind: [expr {$expected - $listed}] not listed"
        }
    }
    puts "constraints: $open_scan_pins open scan pins wait for stitching"
    if {[llength $problems] > 0} {
        puts [join [lrange $problems 0 49] \n]
        fail "check_setup found [llength $problems] problems, see $log"
    }
}

proc is_open_scan_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_nets -quiet -of_objects $pin] ni {{} NULL}} {
        return 0
    }
    set port [get_property $pin lib_pin_name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {[string match {sg13g2_sdf*} $cell] && $port in {SCD SCE}}]
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# GEOMETRY
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Area covered by a list of boxes {x0 y0 x1 y1}, each clipped to the clip box, overlaps counted once.
proc union_area {boxes clip} {
    lassign $clip clip_x0 clip_y0 clip_x1 clip_y1
    set clipped {}
    set xs [list $clip_x0 $clip_x1]
    set ys [list $clip_y0 $clip_y1]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $clip_x0)}]
        set y0 [expr {max($y0, $clip_y0)}]
        set x1 [expr {min($x1, $clip_x1)}]
        set y1 [expr {min($y1, $clip_y1)}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set bottom [lindex $ys $j]
            set top [lindex $ys [expr {$j + 1}]]
            set x [expr {($left + $right) / 2.0}]
            set y [expr {($bottom + $top) / 2.0}]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return $area
}

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Macro bounding box grown by its halo, in um.
proc keepout_box {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return [list $x0 $y0 $x1 $y1]
    }
    return [list [expr {$x0 - [to_um [$halo xMin]]}] [expr {$y0 - [to_um [$halo yMin]]}] \
        [expr {$x1 + [to_um [$halo xMax]]}] [expr {$y1 + [to_um [$halo yMax]]}]]
}

# UTILIZATION
# The specification's measure: cells from the netlist, scan flops included and repair buffers
# and tie cells left out, over the core less the macros and their halos.
proc utilization_figures {} {
    set block [ord::get_db_block]
    set core [box_um [$block getCoreArea]]
    lassign $core x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set keepout_area [union_area [lmap inst [macro_insts] {keepout_box $inst}] $core]
    set netlist_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        set placed_area [expr {$placed_area + $area}]
        if {[$inst getSourceType] ne "TIMING"} {
            set netlist_area [expr {$netlist_area + $area}]
        }
    }
    set free_area [expr {$core_area - $keepout_area}]
    return [dict create core_area $core_area keepout_area $keepout_area free_area $free_area \
        netlist_area $netlist_area placed_area $placed_area \
        utilization [expr {$netlist_area / $free_area}] placed_utilization [expr {$placed_area / $free_area}]]
}

proc report_utilization {stage} {
    global reports
    set figures [utilization_figures]
    set text [format "utilization: %.2f%% of %.0f um2 free (netlist cells %.0f um2), %.2f%% with repair (%.0f um2)" \
        [expr {100 * [dict get $figures utilization]}] [dict get $figures free_area] \
        [dict get $figures netlist_area] [expr {100 * [dict get $figures placed_utilization]}] \
        [dict get $figures placed_area]]
    puts $text
    set channel [open $reports/${stage}_utilization.rpt w]
    puts $channel $text
    close $channel
}

# LEGALITY AND SUPPLY CHECKS
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set insts [macro_insts]
    set errors {}
    foreach inst $insts {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend errors "$name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend errors "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $insts]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $insts]} {incr j} {
            set a [[lindex $insts $i] getBBox]
            set b [[lindex $insts $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend errors "[[lindex $insts $i] getName] overlaps [[lindex $insts $j] getName]"
            }
        }
    }
    foreach error $errors {
        puts "macro: $error"
    }
    if {[llength $errors] > 0} {
        fail "[llength $errors] illegal macros"
    }
    puts "macros: [llength $insts] placed inside the core, on grid, without overlap"
}

# Every supply pin must sit on a supply net, and each of a macro's supply pin shapes must
# carry a via from the grid, since check_power_grid counts a macro as joined through any one.
proc check_supplies {args} {
    global supply_via_cache
    unset -nocomplain supply_via_cache
    set block [ord::get_db_block]
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected] > 0} {
        puts "unconnected supply pins: [lrange $unconnected 0 19]"
        fail "[llength $unconnected] supply pins on no net"
    }

    set missing 0
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set type [$mterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set vias [supply_vias [$iterm getNet]]
            set shapes 0
            set joined 0
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [[$geometry getTechLayer] getName]
                    lassign [place_box $inst [$geometry xMin] [$geometry yMin] \
                        [$geometry xMax] [$geometry yMax]] pin_x0 pin_y0 pin_x1 pin_y1
                    incr shapes
                    foreach via $vias {
                        lassign $via via_layer x0 y0 x1 y1
                        if {$via_layer eq $layer && $x0 < $pin_x1 && $pin_x0 < $x1
                            && $y0 < $pin_y1 && $pin_y0 < $y1} {
                            incr joined
                            break
                        }
                    }
                }
            }
            puts [format "supply: %-32s %-10s %3d of %3d shapes joined to %s" [$inst getName] \
                [$mterm getName] $joined $shapes [[$iterm getNet] getName]]
            if {$joined < $shapes} {
                incr missing
            }
        }
    }
    if {$missing > 0} {
        fail "$missing macro supply pins not fully joined to the grid"
    }

    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            fail "check_power_grid -net $net: $message"
        }
    }
}

# A box of the master, in block coordinates, for the orientations that macros take here.
proc place_box {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 {return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]}
        MX {return [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]]}
        MY {return [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]]}
        R180 {return [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]}
        default {fail "[$inst getName] has orientation [$inst getOrient], which the supply check does not handle"}
    }
}

# Vias of the net's special wiring, each as its bottom layer and box.
proc supply_vias {net} {
    global supply_via_cache
    set key [$net getName]
    if {[info exists supply_via_cache($key)]} {
        return $supply_via_cache($key)
    }
    set vias {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
                set via [$wire getBlockVia]
            }
            lappend vias [list [[$via getBottomLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    set supply_via_cache($key) $vias
    return $vias
}

# STAGE DATABASES
proc load_stage {name} {
    global out_dir
    read_kit_liberty
    read_db $out_dir/$name.odb
    read_constraints
    set_flow_settings
    set_flow_layers
}

proc set_flow_layers {} {
    global signal_layers
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb.partial
    file rename -force $out_dir/$name.odb.partial $out_dir/$name.odb
}

# TIMING REPORTS
proc report_timing_summary {stage} {
    puts "stage $stage"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_design_area
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format end -digits 3
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 3
}

proc report_stage {stage} {
    global reports
    tee -quiet -file $reports/$stage.rpt [list report_timing_summary $stage]
    puts [read_file $reports/$stage.rpt]
}

source flow/$block/setup.tcl
