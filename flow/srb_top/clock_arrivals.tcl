# PARTITION VIEW LATENCY
# The clock latency that the partition's arcs carry at one corner, midway between the view's
# shortest and longest clock tree path, in ns. A view written with a propagated clock has its tree
# in every arc. One written with an ideal clock, as from a placed partition, gives a zero shortest
# path and carries no tree, so its registers sit right at the clock pin.
proc view_latency {corner} {
    global part_views
    set text [read_file $part_views/srb_part_$corner.lib]
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        fail "no core_clk pin in the $corner view"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
        if {![regexp $pattern $block -> value]} {
            fail "no ${side}_clock_tree_path on core_clk in the $corner view"
        }
        set $side $value
    }
    if {$min == 0} {
        return 0.0
    }
    return [expr {($min + $max) / 2.0}]
}

# REGISTERS AT THE PORTS
# Clock pins of the top's registers that launch into or capture from a partition's or the top's
# data ports, found by tracing the netlist through logic to the first register. Clock, reset, scan
# and test pins are left out.
proc register_clock_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set pins [get_full_name [$pin instance]] $pin
    }
    return $pins
}

proc is_control_pin {name} {
    return [regexp {(^|/)(core_clk|reg_clk|core_rst_n|reg_rst_n|test_mode|scan_en|scan_in|scan_out)(\[[0-9]+\])?$} $name]
}

proc trace_registers {iterms bterms direction registers} {
    set found {}
    set seen {}
    set nets {}
    foreach iterm $iterms {
        lappend nets [$iterm getNet]
    }
    foreach bterm $bterms {
        lappend nets [$bterm getNet]
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {$direction eq "out" && ![$iterm isInputSignal]} {
                continue
            }
            if {$direction eq "in" && ![$iterm isOutputSignal]} {
                continue
            }
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $registers $name]} {
                dict set found $name [dict get $registers $name]
                continue
            }
            foreach next [$inst getITerms] {
                if {($direction eq "out" && [$next isOutputSignal]) || ($direction eq "in" && [$next isInputSignal])} {
                    if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] ni {POWER GROUND CLOCK}} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
    return [dict values $found]
}

proc port_registers {} {
    global port_register_cache part_insts
    if {[info exists port_register_cache]} {
        return $port_register_cache
    }
    set block [ord::get_db_block]
    set registers [register_clock_pins]
    set result {}
    foreach part $part_insts {
        set inputs {}
        set outputs {}
        foreach iterm [[$block findInst $part] getITerms] {
            set name "$part/[[$iterm getMTerm] getName]"
            if {[$iterm getNet] eq "NULL" || [is_control_pin $name]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        dict set result $part [concat [trace_registers $inputs {} in $registers] \
            [trace_registers $outputs {} out $registers]]
    }
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[is_control_pin [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs $bterm
        } else {
            lappend outputs $bterm
        }
    }
    dict set result ports [concat [trace_registers {} $inputs out $registers] \
        [trace_registers {} $outputs in $registers]]
    set port_register_cache $result
    return $result
}

# Clock pins of the registers behind the FIFO's clock gates, through the gates' buffers.
proc gated_registers {} {
    set registers [register_clock_pins]
    set found {}
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
        set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [string map {\\ {}} [$inst getName]]
                if {[dict exists $registers $name]} {
                    lappend found [dict get $registers $name]
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
    }
    return $found
}

# ARRIVALS
# Midway between early and late at the rising edge, as sign-off reads them, in ns.
proc clock_arrival {pin corner {clock core_clk}} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [expr {1e9 * [dict get $times $clock $corner]}]
}

proc mean_arrival {pins corner} {
    set values {}
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend values $time
        }
    }
    if {[llength $values] == 0} {
        fail "no clock arrival at the registers for the $corner corner"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# How late each partition's registers are against the top's registers at its ports, in ns: the
# clock pin's arrival plus the view's latency, less the mean arrival at those registers.
proc partition_offsets {corner} {
    global part_insts
    sta::worst_slack_cmd max
    set registers [port_registers]
    set latency [view_latency $corner]
    set offsets {}
    foreach part $part_insts {
        set pin [clock_arrival [get_pins $part/core_clk] $corner]
        if {$pin eq ""} {
            fail "no clock arrives at $part/core_clk"
        }
        dict set offsets $part [expr {$pin + $latency - [mean_arrival [dict get $registers $part] $corner]}]
    }
    return $offsets
}

# REPORT
proc report_clock_arrivals {stage} {
    global reports part_insts
    sta::worst_slack_cmd max
    set registers [port_registers]
    set lines {}
    set clocks [::clock_arrival::latencies [::clock_arrival::macros]]
    set gated [gated_registers]
    foreach corner {slow fast} {
        foreach clock {core_clk reg_clk} {
            set values [lsort -real [lmap {pin corners} [dict get $clocks $clock] {expr {1e9 * [dict get $corners $corner]}}]]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "%s %s: %d registers, mean %.3f ns, min %.3f, max %.3f, skew %.3f ns" \
                $clock $corner [llength $values] $mean [lindex $values 0] [lindex $values end] \
                [expr {[lindex $values end] - [lindex $values 0]}]]
            set times {}
            foreach pin [dict get $registers ports] {
                set time [clock_arrival $pin $corner $clock]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set worst [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
            lappend lines [format "%s %s: %d registers at the top's ports, %.3f to %.3f ns, at most %.3f ns from the mean" \
                $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst]
            dict set means $clock $mean
        }
        set mean [dict get $means core_clk]

        set latency [view_latency $corner]
        foreach part $part_insts {
            set pin [clock_arrival [get_pins $part/core_clk] $corner]
            set inside [expr {$pin + $latency}]
            set times {}
            foreach register [dict get $registers $part] {
                set time [clock_arrival $register $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set nearest [tcl::mathfunc::min {*}[lmap time $times {expr {$time - $inside}}]]
            set farthest [tcl::mathfunc::max {*}[lmap time $times {expr {$time - $inside}}]]
            set port_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            lappend lines [format "core_clk %s: %s pin %.3f ns + view %.3f = %.3f, %d port registers mean %.3f, registers less partition %+.3f to %+.3f ns" \
                $corner $part $pin $latency $inside [llength $times] $port_mean $nearest $farthest]
        }

        set times [lsort -real [lmap pin $gated {clock_arrival $pin $corner}]]
        lappend lines [format "core_clk %s: %d registers behind the clock gates, mean %.3f ns, min %.3f, max %.3f, %+.3f from the mean" \
            $corner [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] \
            [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]]

        foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
            set time [clock_arrival [get_pins [get_full_name $gate]/CLK] $corner]
            lappend lines [format "core_clk %s: gate %s %.3f ns, %+.3f from the mean" $corner \
                [get_full_name $gate] $time [expr {$time - $mean}]]
        }
    }
    set channel [open $reports/${stage}_clock.rpt w]
    puts $channel [join $lines \n]
    close $channel
    foreach line $lines {
        if {![string match {*: gate *} $line]} {
            puts $line
        }
    }
}
