source flow/lib/common.tcl
source flow/lib/parasitics.tcl

# One level's final database, timed on its own extraction, with or without the fill of its GDS.
# FILL_TIMING_STEP extract writes the corner SPEFs into the output folder. FILL_TIMING_STEP time
# reads them back and reports one mode, the one of FLOW_SDC.
set step $::env(FILL_TIMING_STEP)
set database $::env(FILL_TIMING_DB)
set boxes [expr {[info exists ::env(FILL_TIMING_BOXES)] ? $::env(FILL_TIMING_BOXES) : ""}]
set mode [string map [list ${block}_ {}] [file rootname [file tail $sdc_file]]]

set ::clock_tree_built 1
read_kit_liberty
read_db $database

# FILL AS GROUNDED WIRES
# OpenRCX sees the special wires of supply nets as grounded neighbours of every signal wire, and
# no GDS shape. Each metal fill box becomes a VSS special wire, which ties the fill to ground.
# Activ fill has no routing layer and is left out.
if {$step eq "extract" && $boxes ne ""} {
    set tech [ord::get_db_tech]
    set swire [odb::dbSWire_create [[ord::get_db_block] findNet VSS] ROUTED]
    set counts {}
    set channel [open $boxes r]
    while {[gets $channel line] >= 0} {
        lassign $line name x0 y0 x1 y1
        if {![dict exists $counts $name]} {
            set layer [$tech findLayer $name]
            dict set counts $name 0
            dict set layers $name [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" ? $layer : ""}]
        }
        set layer [dict get $layers $name]
        if {$layer ne ""} {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 FILLWIRE
        }
        dict incr counts $name
    }
    close $channel
    if {[dict size $counts] == 0} {
        fail "no fill boxes in $boxes"
    }
    dict for {name count} $counts {
        puts "fill: $name $count boxes [expr {[dict get $layers $name] eq "" ? "left out" : "on VSS"}]"
    }
}

if {$step eq "extract"} {
    write_corner_parasitics 6_final
    file delete $out_dir/6_final.odb
    file link -symbolic $out_dir/6_final.odb [file normalize $database]
    exit
}

# TIMING
read_constraints
set_flow_settings
read_corner_parasitics 6_final

set channel [open $out_dir/timing_$mode.txt.partial w]
puts $channel "mode $mode database $database"
foreach {check min_max scene} {setup max slow hold min slow hold min fast} {
    set ends [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        fail "no $check paths at $scene"
    }
    foreach end $ends {
        puts $channel [format "%s %s %.3f %s %s" $check $scene [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
close $channel
file rename -force $out_dir/timing_$mode.txt.partial $out_dir/timing_$mode.txt
puts [read_file $out_dir/timing_$mode.txt]
