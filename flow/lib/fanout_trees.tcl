# FANOUT TREES ON SETUP PATHS
# repair_design meets the kit's fanout limit of eight by hanging each new buffer on the one
# before it, so that a net with 70 loads becomes a chain of single-strength buffers. The
# readout FIFO's read enable (rd_ready and pop to the 64 rd_data registers) crossed five of
# them, 2.6 ns at the slow corner, and repair_timing sizes single cells and left the chain in
# place (run T08). Each buffer tree that a path under the setup margin crosses, and that is
# deeper than a balanced tree of eight-load buffers, is taken out and built again by location.
#
# The incremental global route cannot take the nets that remove_buffers merges (GRT-0703), so the
# trees are taken out ahead of it, with their wires, and built inside it, so that the new nets
# get guides and the repair's parasitics.

set fanout_limit 8
set fanout_leaf_buffer sg13g2_buf_4
set fanout_upper_buffer sg13g2_buf_8

proc is_plain_buffer {inst} {
    regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}

# The net that a chain of buffers starts from: the output of the first gate ahead of it.
proc chain_root {net} {
    while {[$net getSigType] eq "SIGNAL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_plain_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The buffers below a net, with their depth, and the pins that they serve. A tree that reaches a
# port or a clock net is left alone.
proc buffer_tree {root} {
    set buffers {}
    set loads {}
    set depth 0
    set level [list $root]
    while {[llength $level] > 0} {
        set next {}
        foreach net $level {
            if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
                return {}
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_plain_buffer $inst]} {
                    lappend buffers [$inst getName]
                    lappend next [[$inst findITerm X] getNet]
                } else {
                    lassign [$iterm getAvgXY] found x y
                    lappend loads [list $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        if {[llength $next] > 0} {
            incr depth
        }
        set level $next
    }
    return [list $buffers $loads $depth]
}

# The cell outputs on the worst path to each endpoint whose setup slack is under the margin.
proc setup_path_outputs {margin} {
    set outputs {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL"} {
                lappend outputs $iterm
            }
        }
    }
    return $outputs
}

# Buffer levels of a balanced tree: the driver and each buffer take eight loads.
proc balanced_depth {count} {
    global fanout_limit
    set depth 0
    set reach $fanout_limit
    while {$reach < $count} {
        incr depth
        set reach [expr {$reach * $fanout_limit}]
    }
    return $depth
}

# Groups of at most size items {x y name}: strips across x, each cut along y.
proc strip_groups {items size} {
    set count [llength $items]
    set strips [expr {max(1, int(round(sqrt(double($count) / $size))))}]
    set per_strip [expr {int(ceil(double($count) / $strips))}]
    set groups {}
    set by_x [lsort -integer -index 0 $items]
    for {set first 0} {$first < $count} {incr first $per_strip} {
        set strip [lsort -integer -index 1 [lrange $by_x $first [expr {$first + $per_strip - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $size} {
            lappend groups [lrange $strip $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

proc take_out_fanout_tree {root_driver buffers loads} {
    global db_block
    if {[llength $buffers] == 0} {
        fail "no buffers to take out of the tree at [[$root_driver getInst] getName]"
    }
    # The global route would start from each net's routed wire, which stops short of the pins
    # that the merge brings in.
    set nets [list [$root_driver getNet]]
    foreach name $buffers {
        lappend nets [[[$db_block findInst $name] findITerm X] getNet]
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # remove_buffers with no argument would take out every buffer, the clock tree too.
    remove_buffers {*}$buffers
    set root [$root_driver getNet]
    foreach load $loads {
        regexp {^(.*)/([^/]+)$} [lindex $load 2] -> inst_name pin_name
        set iterm [[$db_block findInst $inst_name] findITerm $pin_name]
        if {[$iterm getNet] ne $root} {
            fail "[lindex $load 2] is not back on [$root getName] once its buffers are out"
        }
    }
}

proc build_fanout_tree {root_driver loads} {
    global fanout_limit fanout_leaf_buffer fanout_upper_buffer
    set level $loads
    set cell $fanout_leaf_buffer
    set added 0
    while {[llength $level] > $fanout_limit} {
        set next {}
        foreach group [strip_groups $level $fanout_limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set buffer [insert_buffer -buffer_cell $cell -net [[$root_driver getNet] getName] \
                -load_pins [get_pins [lmap item $group {lindex $item 2}]] \
                -location [list [to_um $x] [to_um $y]] -buffer_name fanout_tree -net_name fanout_tree_net]
            lappend next [list $x $y "[get_full_name $buffer]/A"]
            incr added
        }
        set level $next
        set cell $fanout_upper_buffer
    }
    return $added
}

# Takes out the trees on paths whose setup slack is under the margin, and returns what
# build_fanout_trees needs to build them again.
proc take_out_fanout_trees {margin} {
    set roots {}
    foreach iterm [setup_path_outputs $margin] {
        if {[is_plain_buffer [$iterm getInst]]} {
            set root [chain_root [$iterm getNet]]
            dict set roots [$root getName] $root
        }
    }
    set taken {}
    dict for {name root} $roots {
        set driver [net_driver $root]
        set tree [buffer_tree $root]
        if {$driver eq "" || [llength $tree] == 0} {
            continue
        }
        lassign $tree buffers loads depth
        # A net of eight loads or fewer keeps its buffers, which repeat a long wire.
        set needed [balanced_depth [llength $loads]]
        if {$needed == 0 || $depth <= $needed} {
            continue
        }
        take_out_fanout_tree $driver $buffers $loads
        puts [format "repair: fanout tree of %s (%d loads, %d buffers %d deep) taken out" \
            $name [llength $loads] [llength $buffers] $depth]
        lappend taken [list $driver $loads]
    }
    return $taken
}

# HOLD CELLS ON SETUP PATHS
# The tree stage's hold repair put two 0.65 ns delay cells in front of each rd_data register,
# where the read enable and the FIFO words meet, for a hold miss of the words alone at the fast
# corner (run T08). Delay cells on paths under the setup margin are taken out with their wires
# ahead of the incremental route; hold repair then puts its delay where setup allows, on the
# branch that misses hold.
proc take_out_hold_cells {margin} {
    global db_block
    set cells {}
    foreach iterm [setup_path_outputs $margin] {
        if {[string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    if {[dict size $cells] == 0} {
        return 0
    }
    dict for {name inst} $cells {
        foreach pin {A X} {
            set net [[$inst findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    # remove_buffers with no argument would take out every buffer, the clock tree too.
    remove_buffers {*}[dict keys $cells]
    foreach name [dict keys $cells] {
        if {[$db_block findInst $name] ne "NULL"} {
            fail "delay cell $name is still in place"
        }
    }
    return [dict size $cells]
}

proc build_fanout_trees {taken} {
    foreach item $taken {
        lassign $item driver loads
        set added [build_fanout_tree $driver $loads]
        puts [format "repair: fanout tree of %s built again, %d buffers %d deep" \
            [[$driver getNet] getName] $added [balanced_depth [llength $loads]]]
    }
    return [llength $taken]
}
