source flow/lib/common.tcl

# Shift paths are timed from here on, so that hold repair covers them.
set ::scan_enable_free 1
load_stage 3_place
set db_block [ord::get_db_block]

# SCAN FLOPS
# The clock port behind a clock pin, through buffers and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_slgcp_*} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match {sg13g2_buf_*} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
set domain {}
foreach inst [$db_block getInsts] {
    if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            fail "[$inst getName]/$pin is already connected"
        }
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk reg_clk}} {
        fail "[$inst getName] is clocked from '$clock', not from core_clk or reg_clk"
    }
    lappend flops $inst
    dict set domain $inst $clock
}

# SYNCHRONIZERS
# Each synchronizer's stages stay together and in order, so that a first stage feeds its second
# stage alone and never ends a chain. Any flop that takes its D straight from a flop of the other
# clock is a first stage and must be listed here.
set synchronizers {
    {u_core_reset/stage1_q_reg u_core_reset/stage2_q_reg}
    {u_reg_core/u_request_sync/stage1_q_reg u_reg_core/u_request_sync/stage2_q_reg}
    {u_reg_reset/stage1_q_reg u_reg_reset/stage2_q_reg}
    {u_reg_port/ack_meta_q_reg u_reg_port/ack_sync_q_reg}
}
set first_stages {}
set grouped {}
foreach names $synchronizers {
    set stages {}
    foreach name $names {
        set inst [$db_block findInst $name]
        if {$inst eq "NULL" || ![dict exists $domain $inst]} {
            fail "no scan flop $name"
        }
        lappend stages $inst
    }
    if {[llength [lsort -unique [lmap inst $stages {dict get $domain $inst}]]] != 1} {
        fail "synchronizer $names spans two clocks"
    }
    dict set grouped [lindex $stages 0] $stages
    lappend first_stages [lindex $names 0]
}

foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    while {$driver ne "" && [string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![dict exists $domain [set source [$driver getInst]]]} {
        continue
    }
    if {[dict get $domain $source] ne [dict get $domain $inst] && [$inst getName] ni $first_stages} {
        fail "[$inst getName] samples [$source getName] of the other clock but is no listed synchronizer"
    }
}

# PLACED UNITS
# A unit is a flop, a whole synchronizer or a partition, as {x y items}. Items are {flop INST}
# or {part NAME}.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_flops {unit} {
    set count 0
    foreach item [lindex $unit 2] {
        incr count [expr {[lindex $item 0] eq "flop"}]
    }
    return $count
}

set in_group {}
dict for {first stages} $grouped {
    foreach stage [lrange $stages 1 end] {
        dict set in_group $stage 1
    }
}
set core_units {}
set reg_units {}
foreach inst $flops {
    if {[dict exists $in_group $inst]} {
        continue
    }
    set stages [expr {[dict exists $grouped $inst] ? [dict get $grouped $inst] : [list $inst]}]
    set unit [list {*}[center $inst] [lmap stage $stages {list flop $stage}]]
    if {[dict get $domain $inst] eq "reg_clk"} {
        lappend reg_units $unit
    } else {
        lappend core_units $unit
    }
}

# Units sorted on one coordinate and cut into groups of the given flop counts.
proc split_units {units index sizes} {
    set groups {}
    set group {}
    set count 0
    set goal [lindex $sizes 0]
    foreach unit [lsort -integer -index $index $units] {
        if {$count >= $goal && [llength $groups] < [llength $sizes] - 1} {
            lappend groups $group
            set group {}
            set goal [expr {$goal + [lindex $sizes [llength $groups]]}]
        }
        lappend group $unit
        incr count [unit_flops $unit]
    }
    lappend groups $group
    while {[llength $groups] < [llength $sizes]} {
        lappend groups {}
    }
    return $groups
}

proc group_flops {units} {
    return [tcl::mathop::+ 0 {*}[lmap unit $units {unit_flops $unit}]]
}

proc even_sizes {total count} {
    set sizes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sizes [expr {$total / $count + ($index >= $count - $total % $count)}]
    }
    return $sizes
}

# An area is walked in an even number of lanes from north to south, the first west to east, so
# that its chain enters and leaves on the west side and ends at the south. The lane height that
# gives the shortest walk is about sqrt(3 A / n) for n flops spread over an area A.
proc serpentine {units} {
    if {[llength $units] == 0} {
        return {}
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set lane_height [expr {sqrt(3.0 * $width * $height / [llength $units])}]
    set lanes [expr {max(2, 2 * round($height / (2.0 * $lane_height)))}]
    set units [lsort -integer -decreasing -index 1 $units]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set first [expr {$lane * [llength $units] / $lanes}]
        set last [expr {($lane + 1) * [llength $units] / $lanes - 1}]
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 0 [lrange $units $first $last]]
    }
    return $order
}

# CHAIN ORDER
# Top chain k (1 to 4) climbs the west half of the spine through u_part0, u_part2 and u_part3,
# whose scan pins face west onto it, comes down the east half through u_part1, and ends in a
# band of block T next to the scan ports. Each half of the spine is cut into four stripes, one
# for each chain, and block T into four bands. Chain 0 holds the reg_clk flops in block T.
set part_units {}
foreach part $part_insts {
    set inst [$db_block findInst $part]
    if {$inst eq "NULL"} {
        fail "no partition $part"
    }
    lassign [[$inst findITerm "scan_in\[0\]"] getAvgXY] found x y
    dict set part_units $part [list $x $y [list [list part $part]]]
}
set spine_east [[[$db_block findInst u_part1] getBBox] xMin]

set spine_units {}
set block_t_units {}
foreach unit $core_units {
    if {[lindex $unit 0] < $spine_east} {
        lappend spine_units $unit
    } else {
        lappend block_t_units $unit
    }
}

# The partition gives its spare flops to its first chains, so the top gives its own to its last.
set core_chains [expr {$scan_chains - 1}]
set core_total [group_flops $core_units]
set chain_sizes [even_sizes $core_total $core_chains]
set spine_total [group_flops $spine_units]
lassign [split_units $spine_units 0 [list [expr {$spine_total / 2}] [expr {$spine_total - $spine_total / 2}]]] west east
set west_stripes [split_units $west 0 [even_sizes [group_flops $west] $core_chains]]
set east_stripes [split_units $east 0 [even_sizes [group_flops $east] $core_chains]]

set band_sizes {}
for {set index 0} {$index < $core_chains} {incr index} {
    set size [expr {[lindex $chain_sizes $index] - [group_flops [lindex $west_stripes $index]]
        - [group_flops [lindex $east_stripes $index]]}]
    if {$size < 0} {
        fail "the spine holds more flops than chain [expr {$index + 1}] may take"
    }
    lappend band_sizes $size
}
set bands [split_units $block_t_units 1 $band_sizes]

set chains [list [serpentine $reg_units]]
for {set index 0} {$index < $core_chains} {incr index} {
    set climb [lindex $west_stripes $index]
    foreach part {u_part0 u_part2 u_part3} {
        lappend climb [dict get $part_units $part]
    }
    set descent [lindex $east_stripes $index]
    lappend descent [dict get $part_units u_part1]
    lappend chains [concat [lsort -integer -index 1 $climb] [lsort -integer -decreasing -index 1 $descent] \
        [serpentine [lindex $bands $index]]]
}

# STITCHING
# The partitions' scan inputs and the top's scan outputs are tied low in the RTL. Their tie
# cells go, and the pins join the chains. A lockup latch follows every partition exit. It is
# open while the core clock is low, so the next flop takes the partition's bit half a cycle
# late, whatever the skew between the partition's tree and the top's.
proc remove_tie {net what} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match {sg13g2_tielo} $master]} {
            fail "$what is driven by [[$iterm getInst] getName] ($master), not a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
    }
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set scan_enable [[$db_block findBTerm scan_en] getNet]
set core_clock [[$db_block findBTerm core_clk] getNet]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups {}
set used {}
set report [open $out_dir/scan_chains.txt w]
puts $report "# chain position instance \[partition chain\]"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$db_block findBTerm "scan_in\[$chain\]"]
    set output [$db_block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$input getNet]
    set position 0
    set own 0
    set parts 0
    set items [concat {*}[lmap unit [lindex $chains $chain] {lindex $unit 2}]]
    foreach item $items {
        lassign $item kind object
        if {$kind eq "flop"} {
            [$object findITerm SCE] connect $scan_enable
            [$object findITerm SCD] connect $previous
            set previous [output_net [$object findITerm Q] "[$object getName]_scan"]
            puts $report "$chain $position [string map {\\ {}} [$object getName]]"
            lappend used $object
            incr position
            incr own
            continue
        }

        set inst [$db_block findInst $object]
        set part_chain [expr {$chain - 1}]
        set entry [$inst findITerm "scan_in\[$part_chain\]"]
        set tie_net [$entry getNet]
        remove_tie $tie_net "$object/scan_in\[$part_chain\]"
        $entry connect $previous
        odb::dbNet_destroy $tie_net
        puts $report "$chain $position $object $part_chain"
        incr position
        incr parts

        set exit [$inst findITerm "scan_out\[$part_chain\]"]
        set name scan_lockup_${object}_$chain
        set latch [odb::dbInst_create $db_block $lockup_master $name]
        set tie [odb::dbInst_create $db_block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $db_block ${name}_reset]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect $core_clock
        [$latch findITerm D] connect [output_net $exit ${name}_d]
        set previous [odb::dbNet_create $db_block ${name}_q]
        [$latch findITerm Q] connect $previous

        lassign [$exit getAvgXY] found x y
        set part_box [$inst getBBox]
        set halo [to_dbu $part_halo]
        if {[$inst getOrient] eq "MY"} {
            set x [expr {[$part_box xMin] - $halo - [$lockup_master getWidth] - [$tie_master getWidth]}]
        } else {
            set x [expr {[$part_box xMax] + $halo}]
        }
        $latch setLocation $x $y
        $tie setLocation [expr {$x + [$lockup_master getWidth]}] $y
        foreach cell [list $latch $tie] {
            $cell setPlacementStatus PLACED
        }
        puts $report "$chain $position $name"
        lappend lockups $latch
        incr position
    }

    set tie_net [$output getNet]
    remove_tie $tie_net "scan_out\[$chain\]"
    $output connect $previous
    odb::dbNet_destroy $tie_net
    puts [format "scan: chain %d has %d own flops and %d partition chains, %d elements" \
        $chain $own $parts $position]
}
close $report

if {[llength $used] != [llength $flops] || [llength [lsort -unique $used]] != [llength $flops]} {
    fail "chains take [llength [lsort -unique $used]] of [llength $flops] flops"
}
puts "scan: [llength $lockups] lockup latches"

# PORT BUFFERS
# Every port but the clocks meets a buffer at the edge. buffer_ports passes over an input under
# case analysis, so test_mode is freed until the repair below is done.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs

set unbuffered {}
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] != 1 || ![string match {sg13g2_buf_*} [lindex $cells 0]]} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered] > 0} {
    fail "[llength $unbuffered] ports have no buffer of their own: [lrange $unbuffered 0 9]"
}

# PORT DIODES
# The chip's wires reach the top's input gates from outside, where no check of the top sees
# them, so each input gets a diode on the row point nearest its pin. The event link's pins lie
# on the west edge, which has no rows, and its diodes stand at the spine's west side. The
# diodes are fixed once legal, so that cells added later cannot push them away from the pins.
# The clock ports get theirs after the tree, since the tree builder crashes on a diode.
set rows [lmap row [$db_block getRows] {$row getBBox}]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_width [$diode_master getWidth]

proc row_point {x y} {
    global rows diode_width
    set best {}
    foreach box $rows {
        set point_x [expr {min(max($x, [$box xMin]), [$box xMax] - $diode_width)}]
        set point_y [$box yMin]
        set distance [expr {abs($point_x - $x) + abs(min(max($y, $point_y), [$box yMax]) - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $point_x $point_y]
        }
    }
    return [lrange $best 1 2]
}

set diodes {}
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set diode [odb::dbInst_create $db_block $diode_master "port_diode_[llength $diodes]"]
    [$diode findITerm A] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $diode setLocation {*}[row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
}
puts "antenna: [llength $diodes] diodes at the input ports"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
read_constraints

# LEGALIZATION
detailed_placement
foreach diode $diodes {
    $diode setPlacementStatus FIRM
}
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
check_constraints scan
report_stage scan
report_utilization scan
save_stage 4_scan
