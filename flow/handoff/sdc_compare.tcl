set sdc_file $::env(HANDOFF_SDC)
set standalone $::env(HANDOFF_STANDALONE)
set report $::env(HANDOFF_REPORT)
set session $::env(HANDOFF_SESSION)
set tolerance $::env(HANDOFF_TOLERANCE)
source $::env(HANDOFF_INPUTS)
source flow/handoff/signoff_session.tcl

set lines {}
set failures {}

proc say {text} {
    global lines
    lappend lines $text
    puts $text
}

proc miss {text} {
    global failures
    lappend failures $text
}

proc finish {} {
    global lines failures session report
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    set channel [open $report w]
    puts $channel "# $session"
    puts $channel [join $lines \n]
    foreach failure $failures {
        puts $channel "fail $session: $failure"
        puts "fail $session: $failure"
    }
    puts $channel "result $session: $verdict"
    close $channel
    puts "result $session: $verdict"
    exit [expr {$verdict ne "PASS"}]
}

# SIGN-OFF'S DESIGN
say "sign-off session: $signoff_session"
say "constraints: $sdc_file against $standalone"
foreach lib $signoff_libs {
    read_liberty $lib
}
read_db $signoff_odb

proc read_parasitics {} {
    global signoff_spef
    read_signoff_parasitics $signoff_spef -name signoff
}
read_parasitics

set_signoff_vars $signoff_vars

# TWO SCENES
# Each SDC is read into a mode of its own, on the same Liberty and parasitics. Once sourced, the
# helper refuses a later input delay on any port that it gave a reference pin, in every mode, so
# the numbers are read first. The helper then sees both scenes, whose clock trees are timed alike.
foreach {mode file} [list numbers $standalone project $sdc_file] {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $signoff_libs -spef signoff
    if {[catch {read_sdc -mode $mode $file} message]} {
        miss "reading $file: $message"
        finish
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# The helper must choose here the registers that it chose in sign-off's session.
set recorded {}
set channel [open $signoff_session/sta.tsv]
while {[gets $channel line] >= 0} {
    if {[regexp {^nearest\t(.*)$} $line -> key]} {
        lappend recorded $key
    }
}
close $channel
set chosen [lsort [array names ::clock_arrival::chosen]]
foreach key $chosen {
    say "reference pin: [string map {, " at "} $key]"
}
if {![llength $chosen]} {
    miss "the helper chose no reference pin"
} elseif {$chosen ne [lsort $recorded]} {
    miss "the helper chose $chosen here and [lsort $recorded] in sign-off's session"
}

# PORT SLACKS
# The worst slack of every path through a port, from the paths at its vertex, for each scene.
# Setup stands for every max check (recovery and set_max_delay too), hold for every min check.
# Ports that case analysis holds constant are not timed under either SDC.
sta::find_requireds
set slacks {}
set ports 0
set constant {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] ni {input output} || [sta::is_clock $pin]} {
        continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant [get_full_name $pin]
        continue
    }
    incr ports
    set port [get_full_name $pin]
    foreach vertex [$pin vertices] {
        foreach side {max min} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set slack [$path slack]
                    # unconstrained paths have an infinite slack
                    if {abs($slack) > 1e-3 || [string match "*(clock *" [$path tag]]} {
                        continue
                    }
                    regexp {^\S+ (\S+)} [$path tag] -> scene
                    set key [list $port $side $scene]
                    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                        dict set slacks $key $slack
                    }
                }
                $paths finish
            }
        }
    }
}
$iterator finish
say "ports: $ports, besides the clocks and [expr {[llength $constant] ? "the ports held constant ([join [lsort $constant] {, }])" : "no port held constant"}]"

# DIFFERENCES
set compared 0
set beyond {}
set worst {0.0 "" ""}
set rows {}
foreach side {max min} {
    foreach pin [get_ports *] {
        set port [get_full_name $pin]
        set project [expr {[dict exists $slacks [list $port $side project]] ? [dict get $slacks [list $port $side project]] : ""}]
        set numbers [expr {[dict exists $slacks [list $port $side numbers]] ? [dict get $slacks [list $port $side numbers]] : ""}]
        if {$project eq "" && $numbers eq ""} {
            continue
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$project eq "" || $numbers eq ""} {
            miss "$port $check is timed under one SDC only"
            continue
        }
        incr compared
        set project [sta::time_sta_ui $project]
        set numbers [sta::time_sta_ui $numbers]
        set difference [expr {$numbers - $project}]
        lappend rows [format "%-20s %-5s %10.6f %10.6f %+10.6f" $port $check $project $numbers $difference]
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference $port $check]
        }
        if {abs($difference) > $tolerance} {
            lappend beyond "$port $check"
        }
    }
}
say "port checks compared: $compared"
say [format "largest difference: %+.6f ns (%s %s), tolerance %.6f ns" {*}$worst $tolerance]
if {$compared == 0} {
    miss "no port check to compare"
}
if {[llength $beyond]} {
    miss "[llength $beyond] port checks differ by more than $tolerance ns, such as [join [lrange $beyond 0 3] {, }]"
}
say ""
say [format "%-20s %-5s %10s %10s %10s" port check helper numbers difference]
foreach row $rows {
    say $row
}
finish
