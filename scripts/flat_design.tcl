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
# The SDC is read as sign-off reads it at a routed layout: clocks propagated, scan_en held low in
# mode func and timed as a port in mode shift.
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

