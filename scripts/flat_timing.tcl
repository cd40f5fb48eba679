set top $::env(FLAT_TOP)
set part $::env(FLAT_PART)
set top_dir $::env(FLAT_TOP_DIR)
set part_dir $::env(FLAT_PART_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set spef_corner $::env(FLAT_SPEF_CORNER)
set sdc_file $::env(FLAT_SDC)
set liberty_files $::env(FLAT_LIBERTY)
set out_dir $::env(FLAT_OUT)
set session "$mode $corner"
file mkdir $out_dir
set report_lines {}
set failures {}

proc note {label text} {
    global report_lines
    set line [format "%-34s %s" $label $text]
    lappend report_lines $line
    puts $line
}

proc miss {text} {
    global failures
    lappend failures $text
}

# The session report ends with one verdict line, which the make target collects.
proc finish {} {
    global report_lines failures session out_dir mode corner
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    set channel [open $out_dir/${mode}_$corner.rpt w]
    puts $channel "# $session"
    puts $channel [join $report_lines \n]
    foreach failure $failures {
        puts $channel "fail $session: $failure"
        puts "fail $session: $failure"
    }
    puts $channel "result $session: $verdict"
    close $channel
    puts "result $session: $verdict"
    exit [expr {$verdict ne "PASS"}]
}

# Runs a command with its messages captured, and returns every warning or error among them.
proc messages_of {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} error]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\nError: $error"
    }
    return [regexp -all -inline -line {^(?:Warning|Error)\M.*$} $text]
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

proc say {text} {
    global report_lines
    lappend report_lines $text
    puts $text
}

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

# INPUTS
set netlists [list $part_dir/layout/final.v $top_dir/layout/final.v]
set top_spef $top_dir/parasitics/$spef_corner.spef
set part_spef $part_dir/parasitics/$spef_corner.spef
set missing {}
if {[llength $liberty_files] == 0} {
    lappend missing "Liberty for the $corner corner"
}
foreach path [concat $liberty_files $netlists $top_spef $part_spef $sdc_file] {
    if {![file readable $path]} {
        lappend missing $path
    }
}
note "top" "$top_dir ($top)"
note "partition" "$part_dir ($part)"
note "parasitics" $spef_corner
note "constraints" $sdc_file
# The kit's Liberty and the copy that the signoff command reads differ in revision, and so in
# delay, so each library is named with the revision it states.
foreach path $liberty_files {
    set revision "states no revision"
    if {[file readable $path]} {
        set channel [open $path]
        set head [read $channel 4000]
        close $channel
        regexp {\$Revision:\s*([^ $]+)} $head -> revision
    }
    note "liberty" "$path ($revision)"
}
if {[llength $missing]} {
    foreach path $missing {
        miss "missing input $path"
    }
    finish
}

# DESIGN
# The partitions' SPEF must come after the top's. Each partition's port nets are merged into the
# top's networks at the partition pins, and a later read of the top would replace the merged ones.
proc read_parasitics {} {
    global top_spef part_spef copies
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path $copy $part_spef
    }
}

set copies {}
set read_messages [messages_of {
    define_corners $corner
    foreach path $liberty_files {
        read_liberty $path
    }
    foreach path $netlists {
        read_verilog $path
    }
    link_design $top
    set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $part" *] { get_full_name $cell }]]
    if {[llength $copies]} {
        read_parasitics
    }
}]
note "partition copies" [expr {[llength $copies] ? $copies : "none"}]
note "messages reading the design" [llength $read_messages]
foreach message $read_messages {
    miss "reading the design: $message"
}
if {[llength $copies] == 0} {
    miss "no instance of $part in $top"
}
if {[llength $failures]} {
    finish
}

set unmapped 0
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        incr unmapped
        miss "no timing view for [get_full_name $instance]"
    }
}
note "cells without a timing view" $unmapped

# CONSTRAINTS
# The SDC is read as sign-off reads it at a routed layout: clocks propagated and scan_en held by
# its case analysis.
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
set ::scan_enable_free 0
set sdc_messages [messages_of [list read_sdc $sdc_file]]
note "messages reading the SDC" [llength $sdc_messages]
foreach message $sdc_messages {
    miss "SDC: $message"
}

# The SDC's port budgets count from the register nearest the mean clock arrival. Flat, partition
# registers and SRAM clock pins count towards that mean too, which sign-off's top leaves out.
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        note "port reference for $clock" $pin
    }
}

# The SDC's mean clock arrival updates timing, after which a reduced net model no longer follows a
# change of load. The parasitics are read again so that every load of the SDC is counted.
read_parasitics

# PARASITICS
# A driver with no load (a dummy clock load, an unused SRAM output, an open port) has no net to
# annotate and is counted apart.
proc drives_load {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set found {}
set listed {unannotated 0 partial 0}
set unloaded 0
set unannotated {}
set partial {}
set unparsed {}
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set found unannotated $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set found partial $count
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
        dict incr listed $section
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            lappend unparsed $line
        } elseif {$section eq "partial"} {
            lappend partial $name
        } elseif {[drives_load $pin]} {
            lappend unannotated $name
        } else {
            incr unloaded
        }
    } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
        continue
    } elseif {[string trim $line] ne ""} {
        lappend unparsed $line
    }
}
if {[dict size $found] != 2 || [dict get $found unannotated] != [dict get $listed unannotated]
    || [dict get $found partial] != [dict get $listed partial] || [llength $unparsed]} {
    miss "report_parasitic_annotation could not be read: [lrange $unparsed 0 4]"
} else {
    note "nets without parasitics" "[llength $unannotated] ($unloaded drivers with no load left out)"
    note "nets partly without parasitics" [llength $partial]
    foreach name [concat $unannotated $partial] {
        miss "no parasitics on the net of $name"
    }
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
