source flow/lib/common.tcl
source flow/lib/routing.tcl
source flow/lib/parasitics.tcl

set ::scan_enable_free 1
set ::clock_tree_built 1
load_stage 5_3_repair
set db_block [ord::get_db_block]

# SLEW AT THE SRAM PINS
# The SRAMs' inputs allow 0.595 ns of slew at the slow corner, a quarter of the cells' limit, and
# the repair stage judges them on placement estimates before its final route. In run S6 that
# route left a buf_1 driving 11 write mask pins of the odd grid bank at 0.623 ns. On the routed
# wires, every net that brings an SRAM input within the margin of that limit gets a buffer of
# its own beside the SRAM pins, and only those nets are routed again.
set macro_pin_slew_limit 0.5952     ;# ns, max_transition of every SRAM input in the slow Liberty
set eco_slew_margin 0.1             ;# of that limit, for sign-off's own extraction
write_corner_parasitics 5_3_repair
read_corner_parasitics 5_3_repair

set slow_pins {}
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > (1 - $eco_slew_margin) * $macro_pin_slew_limit} {
            dict lappend slow_pins [$net getName] [list $pin $iterm $slew]
        }
    }
}
puts "eco: [dict size $slow_pins] nets bring SRAM inputs over [expr {(1 - $eco_slew_margin) * $macro_pin_slew_limit}] ns"

remove_fillers
global_route -start_incremental
set buffered 0
dict for {name pins} $slow_pins {
    set net [$db_block findNet $name]
    set xs {}
    set ys {}
    foreach item $pins {
        lassign [[lindex $item 1] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        puts [format "eco: %s %.3f ns" [get_full_name [lindex $item 0]] [lindex $item 2]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
        -load_pins [lmap item $pins {lindex $item 0}] -location [list [to_um $x] [to_um $y]] \
        -buffer_name slew_eco_buffer -net_name slew_eco_net]
    incr buffered
}
detailed_placement

global_route -end_incremental -congestion_report_file $reports/congestion_slew_eco.rpt
puts "eco: $buffered SRAM pin nets buffered"

# Every signal net is routed again from the updated guides, as in the repair stage: the
# detailed router reads the wires that it wrote itself as off-track segments (DRT-1010).
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

place_fill
route_with_antennas slew_eco
check_placement -verbose
global_connect
check_supplies
save_stage 5_4_slew_eco
