source flow/lib/common.tcl

set stage $::env(FLOW_WIRE_RC_STAGE)
set table $::env(FLOW_WIRE_RC_TABLE)

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage $stage
set db_block [ord::get_db_block]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}

# ROUTED WIRE
# Length on each routing layer and vias by cut layer, in um, from the router's paths. Patches
# (RECT) are left out, as extraction leaves them out.
set decoder [odb::dbWireDecoder]
proc routed_wire {wire} {
    global decoder
    $decoder begin $wire
    set lengths {}
    set vias {}
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne {}} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0])
                    + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
            set layer [[$decoder getLayer] getName]
        }
    }
    return [list $lengths $vias]
}

# NET CLASSES
# The estimate takes the clock figure only for clock nets without a register clock pin, as the
# global router marks them, and estimates a leaf net as a signal.
proc net_class {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return signal
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin is_register_clock]} {
            return leaf
        }
    }
    return clock
}

# STEINER TREES
# The placement estimate is linear in its per-um figures. A pass with 1 ohm and 1 fF per um in one
# direction and next to nothing in the other gives each net's horizontal or vertical tree length
# as its wire capacitance, and the tree's length from the driver to each load as resistance in the
# SPEF written beside the table. Both passes build the same trees.
set unit_res 1e-3              ;# kohm/um
set unit_cap 1e-3              ;# pF/um
set tiny 1e-12
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $tiny
}
set scene [sta::find_scene slow]
set prefix [file rootname $table]
foreach direction {h v} {
    set other [expr {$direction eq "h" ? "v" : "h"}]
    set_wire_rc -${direction}_resistance $unit_res -${direction}_capacitance $unit_cap \
        -${other}_resistance $tiny -${other}_capacitance $tiny
    estimate_parasitics -placement -spef_file ${prefix}_$direction.spef
    foreach net [$db_block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            fail "net [$net getName] not found in the timer"
        }
        dict set steiner [$net getName] $direction \
            [expr {[$sta_net wire_capacitance $scene max] / ($unit_cap * 1e-12)}]
    }
}

# TABLE
set channel [open $table.partial w]
puts $channel [join [list net class loads block_pins ports steiner_h steiner_v {*}$routing_layers {*}$cut_layers] \t]
set unrouted 0
set count 0
foreach net [$db_block getNets] {
    set name [$net getName]
    if {![dict exists $steiner $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set loads 0
    set block_pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr block_pins
        }
    }
    set ports [llength [$net getBTerms]]
    lassign [routed_wire $wire] lengths vias
    set row [list $name [net_class $net] $loads $block_pins $ports \
        [format %.2f [dict get $steiner $name h]] [format %.2f [dict get $steiner $name v]]]
    foreach layer $routing_layers {
        lappend row [format %.2f [to_um [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]]
    }
    foreach layer $cut_layers {
        lappend row [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
    }
    puts $channel [join $row \t]
    incr count
}
close $channel
file rename -force $table.partial $table
puts "wire rc: $count routed nets written to $table, $unrouted signal nets without wire left out"
