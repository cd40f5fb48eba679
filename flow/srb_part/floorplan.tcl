source flow/lib/common.tcl

# NETLIST AND CONSTRAINTS
read_kit_liberty
read_kit_lef
read_verilog $out_dir/1_synth.v
link_design $block
read_constraints
set_flow_settings
check_constraints floorplan

# Synthesis asks ABC for no buffering. The buffers that remain, such as those on pass-through
# nets, are removed too, so that utilization is measured on logic alone.
remove_buffers

# CELL AREA WITH SCAN FLOPS
set db [ord::get_db]
set db_block [ord::get_db_block]
set plain_area 0.0
set cell_area 0.0
set flop_count 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set plain_area [expr {$plain_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
puts [format "outline: %d cells, %d flops, %.1f um2, %.1f um2 with scan flops" \
    [expr {[llength [$db_block getInsts]] - [llength [macro_insts]]}] $flop_count $plain_area $cell_area]

# MACROS
set found [lsort [lmap inst [macro_insts] {$inst getName}]]
if {$found ne [lsort [dict keys $macro_places]]} {
    fail "the netlist's macros ($found) are not the ones that the floorplan places"
}

# OUTLINE
lassign $die_size die_width die_height
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Pitches follow the cell grid (0.48 um sites, 3.78 um rows of nine 0.42 um tracks).
set track_x_pitch 0.48
set track_y_pitch 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_flow_layers

# MACRO PLACES
# Every macro has its pins on the bottom edge of its LEF, so the flipped grid banks and the
# upright histograms all face the logic band.
set banks {}
set histograms {}
foreach {name place} $macro_places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$db_block findInst $name]
    switch [[$inst getMaster] getName] \
        $grid_bank_master {lappend banks $inst} \
        $histogram_master {lappend histograms $inst} \
        default {fail "no place planned for macro $name"}
}
if {[llength $banks] != 2 || [llength $histograms] != 2} {
    fail "expected two grid banks and two histograms, found [llength $banks] and [llength $histograms]"
}

set halo [to_dbu $macro_halo]
foreach inst [macro_insts] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    lassign [keepout_box $inst] x0 y0 x1 y1
    odb::dbBlockage_create $db_block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}
check_macros

set bank_x [lsort -real [lmap inst $banks {to_um [[$inst getBBox] xMin]}]]
set bank_width [to_um [[$db findMaster $grid_bank_master] getWidth]]
set bank_gap [expr {[lindex $bank_x 1] - [lindex $bank_x 0] - $bank_width}]
if {$bank_gap > $macro_halo || $bank_gap < 0} {
    fail "grid bank gap of $bank_gap um is outside 0 to $macro_halo um"
}
set figures [utilization_figures]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, grid bank gap %.2f um" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $bank_gap]
puts [format "outline: cells %.1f um2 with scan flops, free %.0f um2, utilization %.2f%%" \
    $cell_area [dict get $figures free_area] [expr {100.0 * $cell_area / [dict get $figures free_area]}]]

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# PORTS
# Ports go on the east edge between the grid bank and histogram keep-outs, in the order of
# pin_order, spread evenly over the band and each put on its nearest track.
proc port_bits {name} {
    set pattern [format {^%s(\[([0-9]+)\])?$} $name]
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName] -> bus index]} {
            lappend bits [list [expr {$bus eq "" ? -1 : $index}] [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set ordered {}
foreach name $pin_order {
    set bits [port_bits $name]
    if {[llength $bits] == 0} {
        fail "pin order names $name, which is no port"
    }
    lappend ordered {*}$bits
}
set unplaced {}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getName] ni $ordered} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0 || [llength $ordered] != [llength [lsort -unique $ordered]]} {
    fail "pin order leaves out [llength $unplaced] ports ($unplaced) or names one twice"
}

set band_bottom [tcl::mathfunc::max {*}[lmap inst $banks {lindex [keepout_box $inst] 3}]]
set band_top [tcl::mathfunc::min {*}[lmap inst $histograms {lindex [keepout_box $inst] 1}]]
set pin_pitch [expr {($band_top - $band_bottom) / ([llength $ordered] + 1)}]
set layer_pitch [expr {$pin_pitch * [llength $pin_layers]}]
# Rounding to tracks can take one track off the spacing of two ports on one layer.
if {$layer_pitch - $track_y_pitch < 2 * $track_y_pitch} {
    fail [format "%d ports leave %.2f um each on the east edge of the band" [llength $ordered] $pin_pitch]
}
set index 0
foreach port $ordered {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    incr index
    set y [expr {round(($band_bottom + $index * $pin_pitch) / $track_y_pitch) * $track_y_pitch}]
    place_pin -pin_name $port -layer $layer -location [list $die_width $y] \
        -pin_size {0.6 0.2} -force_to_die_boundary
}
puts [format "ports: %d on %s, %.2f um apart (%.2f um on one layer), from %.2f to %.2f um" \
    [llength $ordered] $pin_layers $pin_pitch $layer_pitch [expr {$band_bottom + $pin_pitch}] $y]

# SCAN REPLACEMENT
# Flops are swapped before the power grid is built, since scan_replace crashes on this kit once
# the grid exists. Chains are stitched after placement.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

set scan_area 0.0
set plain_flops {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
    set scan_area [expr {$scan_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
if {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flops kept no scan twin: [lrange $plain_flops 0 9]"
}
puts [format "scan: cell area %.1f um2 after replacement, %.1f um2 planned" $scan_area $cell_area]
if {abs($scan_area - $cell_area) > 0.001 * $cell_area} {
    fail "scan replacement does not give the area that the outline was sized for"
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps are the block's supply pins. The cell rails reach them through via stacks,
# and the logic band has no Metal5 straps, which would only run beside the rails and take tracks.
set rail_width 0.44
set top_width 4.0
set top_pitch 60.0
set top_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps cross each SRAM's upright Metal4 supply pins. The pitch keeps at least two
# pairs over the short VDD! shapes at the pin edge (39 um on the grid banks).
set macro_strap_width 2.0
set macro_strap_pitch 16.0
set macro_strap_offset 4.0
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies -floorplanning

save_stage 2_floorplan
