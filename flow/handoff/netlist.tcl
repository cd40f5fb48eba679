# The level's final netlist twice, from its final database: LEVEL_physical.v with every instance,
# physical-only cells and supply connections included, and LEVEL.v without the physical-only cells.
# Physical-only cells are told by their LEF class: fill and decap (CORE SPACER), antenna diodes
# (CORE ANTENNACELL), and taps and end caps, which this kit does not use.
set db_file $::env(HANDOFF_DB)
set dir $::env(HANDOFF_DIR)
set name $::env(HANDOFF_CELL)

read_db $db_file
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical {}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
        dict incr counts [$master getName]
        if {[$master getName] ni $physical} {
            lappend physical [$master getName]
        }
    }
}
set physical [lsort $physical]
set total 0
dict for {master count} $counts {
    puts [format "physical-only: %-20s %6d" $master $count]
    incr total $count
}
puts "physical-only: $total instances of [llength $physical] cells left out of $name.v"

write_verilog -include_pwr_gnd $dir/${name}_physical.v.partial
write_verilog -remove_cells $physical $dir/$name.v.partial

# Neither netlist may keep a physical-only cell that the other leaves out, or lose a logic cell.
proc instance_count {path pattern} {
    set channel [open $path]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[regexp $pattern $line]} {
            incr count
        }
    }
    close $channel
    return $count
}
set physical_pattern "^\\s*([join $physical |])\\s+\\S+\\s*\\("
set left [instance_count $dir/$name.v.partial $physical_pattern]
set kept [instance_count $dir/${name}_physical.v.partial $physical_pattern]
if {$left != 0 || $kept != $total} {
    puts "FLOW ERROR: $name.v holds $left physical-only instances and ${name}_physical.v $kept of $total"
    exit 1
}
file rename -force $dir/${name}_physical.v.partial $dir/${name}_physical.v
file rename -force $dir/$name.v.partial $dir/$name.v
puts "netlists: $dir/${name}_physical.v with $kept physical-only instances, $dir/$name.v without"
