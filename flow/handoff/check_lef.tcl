# Reads a hand-off LEF back beside the level's final database and checks it against the die:
# the SIZE is the die's bounding box, the pins are the block's ports, and no pin or obstruction
# has any area outside the die outline, which for the L-shaped top means none in its notch. With
# HANDOFF_OUTLINE, the die must be that polygon, the OVERLAP layer must cover it exactly, and so
# must the obstructions on each layer of HANDOFF_OBS_LAYERS.
set db_file $::env(HANDOFF_DB)
set lef_file $::env(HANDOFF_LEF)
set cell $::env(HANDOFF_CELL)
set outline $::env(HANDOFF_OUTLINE)
set required_layers $::env(HANDOFF_OBS_LAYERS)
set report $::env(HANDOFF_REPORT)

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
    say "fail: $text"
}
proc finish {} {
    global lines failures report lef_file
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    say "LEF CHECK $verdict: $lef_file"
    set channel [open $report.partial w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $report.partial $report
    exit [expr {$verdict ne "PASS"}]
}

read_db $db_file
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}
set library [read_lef -library $lef_file]
set master {}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $cell]
    if {$found ne "NULL" && [file tail [$lib getName]] ne ""} {
        set master $found
    }
}
if {$master eq {}} {
    miss "no macro $cell in $lef_file"
    finish
}
say "lef: $lef_file, macro $cell, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstruction shapes"

# OUTLINE
# The die polygon's vertices in dbu, without the closing repeat.
set polygon {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [list [[$points get $i] x] [[$points get $i] y]]
    if {$point ni $polygon} {
        lappend polygon $point
    }
}
set die [$block getDieArea]
say "die: [llength $polygon] vertices, bounding box [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] um"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    miss "SIZE [um [$master getWidth]] by [um [$master getHeight]] is not the die's [um [$die dx]] by [um [$die dy]]"
}
if {[$master getType] ne "BLOCK"} {
    miss "$cell is CLASS [$master getType], not BLOCK"
}

# The given outline must be the die polygon, vertex for vertex in either direction of travel.
if {[llength $outline]} {
    set given {}
    foreach {x y} $outline {
        lappend given [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    set same 0
    foreach candidate [list $given [lreverse $given]] {
        for {set shift 0} {$shift < [llength $candidate]} {incr shift} {
            if {[concat [lrange $candidate $shift end] [lrange $candidate 0 [expr {$shift - 1}]]] eq $polygon} {
                set same 1
            }
        }
    }
    if {!$same} {
        miss "the die polygon [lmap p $polygon {lmap v $p {um $v}}] is not the given outline $outline"
    } else {
        say "outline: the die is the given polygon $outline"
    }
}

# Even-odd test of a point against the die polygon, in dbu; points on an edge never occur, since
# only the centres of cells between distinct coordinates are tested.
proc inside {x y} {
    global polygon
    set in 0
    set count [llength $polygon]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $polygon $i] x0 y0
        lassign [lindex $polygon [expr {($i + 1) % $count}]] x1 y1
        if {$x0 == $x1 && (($y0 > $y) != ($y1 > $y)) && $x < $x0} {
            set in [expr {!$in}]
        }
    }
    return $in
}

# The cells of a grid through every coordinate of the polygon and of the boxes, as {x y area}.
proc grid_cells {boxes} {
    global polygon
    set xs {}
    set ys {}
    foreach point $polygon {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set cells {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            lappend cells [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
                [expr {double($x1 - $x0) * ($y1 - $y0)}]]
        }
    }
    return $cells
}

proc covered {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Area of the box outside the die outline, in um2.
proc outside_area {box} {
    global dbu
    set area 0.0
    foreach cell [grid_cells [list $box]] {
        lassign $cell x y cell_area
        if {[covered $x $y [list $box]] && ![inside $x $y]} {
            set area [expr {$area + $cell_area}]
        }
    }
    return [expr {$area / $dbu / $dbu}]
}

# Area of the die that the boxes leave open, and area of the boxes outside the die, in um2.
proc coverage {boxes} {
    global dbu
    set open 0.0
    set outside 0.0
    foreach cell [grid_cells $boxes] {
        lassign $cell x y area
        set in [inside $x $y]
        set hit [covered $x $y $boxes]
        if {$in && !$hit} {
            set open [expr {$open + $area}]
        } elseif {$hit && !$in} {
            set outside [expr {$outside + $area}]
        }
    }
    return [list [expr {$open / $dbu / $dbu}] [expr {$outside / $dbu / $dbu}]]
}

proc box_text {box} {
    return [join [lmap value $box {um $value}] " "]
}

# PINS
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set pins {}
set pin_shapes 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend pins $name
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set area [outside_area $corners]
            if {$area > 0} {
                miss [format "pin %s has %.3f um2 outside the outline, on %s at %s" $name $area \
                    [[$box getTechLayer] getName] [box_text $corners]]
            }
        }
    }
    if {$shapes == 0} {
        miss "pin $name has no shape"
    }
    incr pin_shapes $shapes
}
set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing]} {
    miss "[llength $missing] ports of the database have no pin: [lrange $missing 0 9]"
}
if {[llength $extra]} {
    miss "[llength $extra] pins are no port of the database: [lrange $extra 0 9]"
}
say "pins: [llength $pins] pins with $pin_shapes shapes, for [llength $ports] ports; none reaches outside the outline unless listed above"

# OBSTRUCTIONS
set by_layer {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend by_layer $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {layer boxes} $by_layer {
    lassign [coverage $boxes] open outside
    say [format "obstruction %-10s %2d shapes, %.3f um2 outside the outline, %.3f um2 of the die left open" \
        $layer [llength $boxes] $outside $open]
    if {$outside > 0} {
        miss [format "the obstructions on %s reach %.3f um2 outside the outline" $layer $outside]
    }
}
set needed $required_layers
if {[llength $outline]} {
    set needed [linsert $needed 0 OVERLAP]
}
foreach layer $needed {
    if {![dict exists $by_layer $layer]} {
        miss "no obstruction on $layer"
        continue
    }
    lassign [coverage [dict get $by_layer $layer]] open outside
    if {$open > 0} {
        miss [format "the obstructions on %s leave %.3f um2 of the die open" $layer $open]
    }
}
if {[llength $outline] && [dict exists $by_layer OVERLAP]} {
    set type [[$tech findLayer OVERLAP] getType]
    if {$type ne "OVERLAP"} {
        miss "layer OVERLAP is of type $type"
    }
}
finish
