source scripts/flat_design.tcl

# SINKS
# Arrivals are taken as sign-off takes them for the mean clock arrival: at the active edge of each
# register, latch and SRAM clock pin, midway between early and late, in ns.
set clock_pins [all_registers -clock_pins]
set sinks {}
set sink_pins {}
dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
        set instance [$pin instance]
        set kind [expr {[get_property $instance is_memory] ? "sram" : "register"}]
        set name [get_full_name $pin]
        dict set sinks $name [list $clock $kind [expr {1e9 * [dict get $corners $corner]}]]
        dict lappend sink_pins [get_full_name $instance] $name
    }
}
note "clock pins of registers and SRAMs" [llength $clock_pins]
note "clock pins with an arrival" [dict size $sinks]
foreach pin $clock_pins {
    if {![dict exists $sinks [get_full_name $pin]]} {
        miss "no clock arrival at [get_full_name $pin]"
    }
}
if {[dict size $sinks] == 0} {
    finish
}

# The sink whose clock times a data pin. A two-port SRAM has a clock for each port, and the port's
# pins share its letter (A_ADDR with A_CLK).
proc sink_of {pin} {
    global sink_pins
    set name [get_full_name $pin]
    set instance [get_full_name [$pin instance]]
    if {![dict exists $sink_pins $instance]} {
        return ""
    }
    set candidates [dict get $sink_pins $instance]
    if {[llength $candidates] == 1} {
        return [lindex $candidates 0]
    }
    set prefix [lindex [split [file tail $name] _] 0]
    foreach candidate $candidates {
        if {[lindex [split [file tail $candidate] _] 0] eq $prefix} {
            return $candidate
        }
    }
    miss "no clock pin of $instance times $name"
    return ""
}

proc owner_of {name} {
    global copies
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return top
}

# GATED BRANCHES
# Each of the top's clock gates and the sinks behind it. The partitions' gates stay inside their copy.
set branches {}
set top_gates 0
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
    set gate_name [get_full_name $gate]
    if {[owner_of $gate_name] ne "top"} {
        continue
    }
    incr top_gates
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
        foreach pin [get_fanout -from $output -endpoints_only -flat] {
            set name [get_full_name $pin]
            if {[dict exists $sinks $name]} {
                if {[dict exists $branches $name]} {
                    miss "$name is behind both [dict get $branches $name] and $gate_name"
                }
                dict set branches $name $gate_name
            }
        }
    }
}
note "clock gates of the top" $top_gates

# PORT REGISTERS
# The top's registers that launch to or capture from a data port of the block. Clock, reset, test
# and scan ports have budgets of their own and are left out.
proc is_control_port {name} {
    return [regexp {^(core_clk|reg_clk|core_rst_n|reg_rst_n|test_mode|scan_en|scan_in|scan_out)(\[[0-9]+\])?$} $name]
}

set port_sinks {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {[is_control_port $port_name]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
            set sink [sink_of $pin]
            if {$sink ne ""} {
                dict set port_sinks $sink 1
            }
        }
    } else {
        foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
            if {[dict exists $sinks [get_full_name $pin]]} {
                dict set port_sinks [get_full_name $pin] 1
            }
        }
    }
}
note "port registers" [dict size $port_sinks]

# BOUNDARY PAIRS
# Every register on either side of a partition pin with a path through it: each register in the
# pin's fan-in meets each register in its fan-out. The clock pin gives no pair, since its fan-in
# starts at the clock port.
set pairs {}
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        set pin_name [get_full_name $pin]
        set launches {}
        foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
            if {[dict exists $sinks [get_full_name $start]]} {
                lappend launches [get_full_name $start]
            }
        }
        set captures {}
        foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
            set sink [sink_of $end]
            if {$sink ne ""} {
                lappend captures $sink
            }
        }
        foreach launch $launches {
            foreach capture $captures {
                if {[owner_of $launch] ne [owner_of $capture]} {
                    dict set pairs [list $launch $capture] $pin_name
                }
            }
        }
    }
}
note "register pairs across a partition boundary" [dict size $pairs]
if {[dict size $pairs] == 0} {
    miss "no register pair across a partition boundary"
}

# ARRIVALS
# One line for each sink and each pair. The closing count lets the reader find a cut file.
set data_file $out_dir/${mode}_$corner.clock
set channel [open $data_file w]
puts $channel "session $mode $corner"
set gated 0
dict for {name value} $sinks {
    lassign $value clock kind arrival
    set owner [owner_of $name]
    set branch [expr {[dict exists $branches $name] ? [dict get $branches $name] : "tree"}]
    if {$branch ne "tree"} {
        incr gated
    }
    set port [dict exists $port_sinks $name]
    puts $channel [format "sink %s %s %s %s %s %d %.4f" $name $clock $owner $kind $branch $port $arrival]
}
dict for {pair through} $pairs {
    puts $channel "pair [lindex $pair 0] [lindex $pair 1] $through"
}
puts $channel "end [dict size $sinks] [dict size $pairs]"
close $channel
note "sinks behind the top's clock gates" $gated
note "arrivals" $data_file

finish
