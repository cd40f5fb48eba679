source scripts/flat_design.tcl

# The timer frees the path ends of one search at the next, so each search is read out at once.
# Each path is {slack startpoint endpoint start_is_port end_is_port}.
proc find_paths {args} {
    set paths {}
    foreach path_end [find_timing_paths {*}$args] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        lappend paths [list [$path_end slack] [get_full_name $start] [get_full_name $end] \
            [$start is_top_level_port] [$end is_top_level_port]]
    }
    return $paths
}

proc worst_of {paths} {
    set worst {}
    foreach path $paths {
        if {![llength $worst] || [lindex $path 0] < [lindex $worst 0]} {
            set worst $path
        }
    }
    return $worst
}

proc describe {path} {
    lassign $path slack start end
    return "[ns $slack] ns at $end from $start"
}

proc violating_endpoints {paths} {
    set endpoints {}
    foreach path $paths {
        if {[lindex $path 0] < 0.0} {
            dict set endpoints [lindex $path 2] 1
        }
    }
    return [dict size $endpoints]
}

# CHECK_SETUP
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set counts {}
set examples {}
set kind ""
set unparsed {}
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count kind]} {
        dict set counts $kind $count
        dict set examples $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
        dict lappend examples $kind $item
    } elseif {[string trim $line] ne ""} {
        lappend unparsed $line
    }
}
if {[llength $unparsed]} {
    miss "check_setup could not be read: [lrange $unparsed 0 4]"
}
set unconstrained 0
dict for {kind count} $counts {
    if {[string match "unconstrained endpoint*" $kind]} {
        set unconstrained $count
    } else {
        note "check_setup" "$count $kind"
    }
    set items [dict get $examples $kind]
    if {[llength $items] != $count} {
        miss "check_setup lists [llength $items] of $count $kind"
    }
    miss "check_setup: $count $kind, such as [lrange $items 0 2]"
}
note "unconstrained endpoints" $unconstrained

# PATH GROUPS
# Paths from an input or to an output go to groups of their own, which take precedence over the
# clock groups. Every other group is judged.
set group_messages [messages_of {
    group_path -name input_ports -from [all_inputs]
    group_path -name output_ports -to [all_outputs]
}]
foreach message $group_messages {
    miss "path groups: $message"
}
set judged_groups {}
foreach group [sta::path_group_names] {
    if {$group ni {input_ports output_ports unconstrained}} {
        lappend judged_groups $group
    }
}
note "judged path groups" [join $judged_groups ", "]
if {[llength $judged_groups] == 0} {
    miss "no path group left to judge"
    finish
}

# SLACK
# Setup counts recovery and the SDC's maximum delays, hold counts removal.
set all_ends 10000000
foreach {side check} {max setup min hold} {
    set worst [worst_of [find_paths -path_delay $side -path_group $judged_groups -group_path_count 1]]
    if {[llength $worst] == 0} {
        miss "no constrained $check path"
        continue
    }
    set failing [find_paths -path_delay $side -path_group $judged_groups -group_path_count $all_ends -slack_max 0.0]
    set violating [violating_endpoints $failing]
    note "$check slack" [describe $worst]
    note "$check violating endpoints" $violating
    if {[lindex $worst 0] < 0.0} {
        miss "$check slack [describe $worst], $violating endpoints violate"
    }
    foreach path [lsort -unique [concat [list $worst] $failing]] {
        if {[lindex $path 3] || [lindex $path 4]} {
            miss "judged $check path touches a port: [describe $path]"
        }
    }
    report_checks -path_delay $side -path_group $judged_groups -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out_dir/${mode}_${corner}_$check.paths
}

# PARTITION BOUNDARY
# For information: the worst judged path into and out of any partition copy.
set boundary_file $out_dir/${mode}_${corner}_boundary.paths
file delete $boundary_file
foreach {direction way} {input into output "out of"} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $copies]] {
        if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    foreach {side check} {max setup min hold} {
        set worst [worst_of [find_paths -path_delay $side -path_group $judged_groups -through $pins \
            -group_path_count 1]]
        note "$check $way a partition" [expr {[llength $worst] ? [describe $worst] : "no path"}]
        report_checks -path_delay $side -path_group $judged_groups -through $pins -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 >> $boundary_file
    }
}

# PORT PATHS
# For information only. Paths from an input to an output also fall in the input group, and each
# endpoint gives at most one path, so the worst path from an input to a register is among the
# first paths of that group, one more than there are outputs.
say "Port paths are not judged here, because their budgets are measured from the mean clock arrival of all registers, which a flat read changes, and sign-off judges the ports at each level."
set inputs [all_inputs]
set outputs [all_outputs]
set registers [all_registers -clock_pins]
set ports_file $out_dir/${mode}_${corner}_ports.paths
file delete $ports_file
foreach {side check} {max setup min hold} {
    set through_paths [find_paths -path_delay $side -from $inputs -to $outputs -group_path_count $all_ends]
    set input_paths {}
    foreach path [find_paths -path_delay $side -path_group input_ports -group_path_count $all_ends \
        -slack_max 0.0] {
        if {![lindex $path 4]} {
            lappend input_paths $path
        }
    }
    foreach path [find_paths -path_delay $side -path_group input_ports \
        -group_path_count [expr {[llength $outputs] + 1}]] {
        if {![lindex $path 4]} {
            lappend input_paths $path
        }
    }
    set output_paths [find_paths -path_delay $side -from $registers -to $outputs -group_path_count $all_ends]
    foreach {label paths} [list "inputs to registers" $input_paths "registers to outputs" $output_paths \
        "inputs to outputs" $through_paths] {
        set worst [worst_of $paths]
        if {[llength $worst]} {
            note "$check $label" "[describe $worst], [violating_endpoints $paths] endpoints violate"
        } else {
            note "$check $label" "no path"
        }
    }
    report_checks -path_delay $side -path_group {input_ports output_ports} -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $ports_file
}

finish
