# DETOURED NETS
# A net is detoured when its global route is more than twice its half-perimeter and more than
# 300 um longer. The route length is read from the net's guides, each counted from the centre of
# its first gcell to the centre of its last.
set detour_ratio 2.0
set detour_excess 300.0

proc net_route_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    return [to_um $length]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    return [box_centre [[$iterm getInst] getBBox]]
}

# Pin box of a net in um, or nothing for a net of fewer than two pins.
proc net_pin_box {net} {
    set points [lmap iterm [$net getITerms] {iterm_point $iterm}]
    foreach bterm [$net getBTerms] {
        lappend points [box_centre [$bterm getBBox]]
    }
    if {[llength $points] < 2} {
        return {}
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    return [lmap value [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] {to_um $value}]
}

proc module_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set slash [string last / $name]
    return [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : {}}]
}

# A net belongs to the module of its driver. A net that a top-level cell or a port drives belongs
# to the module of its first load inside one, else to a partition that it reaches, else to the top.
proc net_module {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[[$driver getMaster] isBlock]} {
                return [$driver getName]
            }
            if {[module_of $driver] ne {}} {
                return [module_of $driver]
            }
        } else {
            lappend loads [$iterm getInst]
        }
    }
    foreach inst $loads {
        if {[module_of $inst] ne {}} {
            return [module_of $inst]
        }
    }
    foreach inst $loads {
        if {[[$inst getMaster] isBlock]} {
            return [$inst getName]
        }
    }
    return srb_top
}

proc detoured_nets {} {
    global detour_ratio detour_excess
    set found {}
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] == 0} {
            continue
        }
        set box [net_pin_box $net]
        if {$box eq {}} {
            continue
        }
        incr routed
        lassign $box x0 y0 x1 y1
        set hpwl [expr {$x1 - $x0 + $y1 - $y0}]
        set length [net_route_length $net]
        if {$length > $detour_ratio * $hpwl && $length - $hpwl > $detour_excess} {
            lappend found [list [string map {\\ {}} [$net getName]] [net_module $net] $length $hpwl $box]
        }
    }
    return [list $routed [lsort -real -decreasing -index 2 $found]]
}

# DETOURED REPEATER CHAINS
# Repair on global-route parasitics places its repeaters along the route that it is given, so a
# detoured route leaves a chain of single-load repeaters whose hops add up to far more than the
# distance from its driver to its loads. The same limits apply as to nets.
proc is_repeater {inst} {
    if {[$inst getSourceType] ne "TIMING" || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [repeater_net $inst input]
    return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}]
}

proc repeater_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads of a net, leaving out the antenna diodes.
proc net_loads {net} {
    global diode_cell
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc detoured_chains {} {
    global detour_ratio detour_excess
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_repeater $inst]} {
            continue
        }
        set input [repeater_net $inst input]
        set driver [net_driver $input]
        if {$driver ne {} && [is_repeater [$driver getInst]] && [llength [net_loads $input]] == 1} {
            continue
        }
        if {$driver ne {}} {
            set source [iterm_point $driver]
        } elseif {[llength [$input getBTerms]] > 0} {
            set source [box_centre [[lindex [$input getBTerms] 0] getBBox]]
        } else {
            continue
        }

        set chain [list $inst]
        set hops [manhattan $source [box_centre [$inst getBBox]]]
        while {1} {
            set net [repeater_net [lindex $chain end] output]
            set loads [expr {$net eq "NULL" ? {} : [net_loads $net]}]
            if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
                break
            }
            set next [[lindex $loads 0] getInst]
            set hops [expr {$hops + [manhattan [box_centre [[lindex $chain end] getBBox]] [box_centre [$next getBBox]]]}]
            lappend chain $next
        }
        if {$net eq "NULL"} {
            continue
        }

        set ends [lmap load $loads {iterm_point $load}]
        foreach bterm [$net getBTerms] {
            lappend ends [box_centre [$bterm getBBox]]
        }
        set last [box_centre [[lindex $chain end] getBBox]]
        set spread 0
        foreach point $ends {
            set spread [expr {max($spread, [manhattan $last $point])}]
        }
        set points [concat [list $source] $ends]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set hops [to_um [expr {$hops + $spread}]]
        set direct [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$hops > $detour_ratio * $direct && $hops - $direct > $detour_excess} {
            lappend found [list [lmap repeater $chain {string map {\\ {}} [$repeater getName]}] $hops $direct]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# REPORT
proc report_detours {stage} {
    global reports detour_ratio detour_excess
    lassign [detoured_nets] routed nets
    set chains [detoured_chains]
    set modules {}
    set excess 0.0
    foreach item $nets {
        lassign $item name module length hpwl
        dict incr modules $module
        set excess [expr {$excess + $length - $hpwl}]
    }

    set lines [list [format "detours %s: %d of %d routed nets over %.0fx and %.0f um beyond their half-perimeter, %.0f um in excess" \
        $stage [llength $nets] $routed $detour_ratio $detour_excess $excess]]
    foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
        lappend lines [format "  %-44s %4d" $module $count]
    }
    lappend lines [format "detours %s: %d repeater chains with hops over %.0fx and %.0f um beyond their driver-to-load distance" \
        $stage [llength $chains] $detour_ratio $detour_excess]
    set summary $lines

    lappend lines {} [format "%-40s %-32s %9s %9s  %s" Net Module Route HPWL "Pin box (um)"]
    foreach item $nets {
        lassign $item name module length hpwl box
        lappend lines [format "%-40s %-32s %9.1f %9.1f  (%.0f, %.0f) (%.0f, %.0f)" $name $module $length $hpwl {*}$box]
    }
    lappend lines {} [format "%9s %9s %6s  %s" Hops Direct Count "Repeaters"]
    foreach item $chains {
        lassign $item names hops direct
        lappend lines [format "%9.1f %9.1f %6d  %s" $hops $direct [llength $names] [join $names " "]]
    }

    set channel [open $reports/${stage}_detours.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $summary \n]
}
