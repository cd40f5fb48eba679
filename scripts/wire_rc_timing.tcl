source flow/lib/common.tcl
source flow/srb_part/parasitics.tcl

set stage $::env(FLOW_WIRE_RC_STAGE)
set parasitics $::env(FLOW_WIRE_RC_PARASITICS)
set report $::env(FLOW_WIRE_RC_REPORT)

# Clocks are ideal until the tree stage, as the stages themselves time them.
set ::scan_enable_free 1
if {$stage ni {3_place_gp 3_place 4_scan}} {
    set ::clock_tree_built 1
}
load_stage $stage

# PARASITICS
# calibrated: the flow's own estimate. platform: the estimate as it was before the calibration,
# the platform's figures with clock wires on Metal4. extracted: the stage's corner SPEFs. The
# global route stage's database is estimated on its guides, every other one on placement.
set estimate [expr {$stage eq "5_1_grt" ? "-global_routing" : "-placement"}]
switch $parasitics {
    calibrated {
        estimate_parasitics $estimate
    }
    platform {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer Metal4
        estimate_parasitics $estimate
    }
    extracted {
        read_corner_parasitics $stage
    }
    default {
        fail "unknown parasitics $parasitics"
    }
}

# SLACK
# Worst slack, TNS and every endpoint's worst slack, setup at the slow corner and hold at both.
set channel [open $report.partial w]
puts $channel "stage $stage parasitics $parasitics"
puts $channel [format "setup_wns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts $channel [format "setup_tns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts $channel [format "hold_wns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
foreach {min_max scenes} {max slow min {slow fast}} {
    tee -quiet -variable text [list report_checks -path_delay $min_max -scenes $scenes -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 3]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(?:\([^)]*\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} \
            $line -> endpoint required arrival slack]} {
            puts $channel "$min_max $endpoint $slack"
        } elseif {[regexp {\((?:MET|VIOLATED)\)\s*$} $line]} {
            fail "unreadable endpoint line: $line"
        }
    }
}

# Nets of the worst setup paths, so that paths over detoured nets can be told apart. A port's own
# pin has no net in the timer, but the next pin on the path has the same one.
set listed_paths 300
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $listed_paths \
    -endpoint_path_count 1 -sort_by_slack] {
    set nets {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {{} NULL}} {
            lappend nets [get_full_name $net]
        }
    }
    puts $channel "path [get_full_name $pin] [join [lsort -unique $nets]]"
}
close $channel
file rename -force $report.partial $report
puts [read_file $report]
