# Sign-off's own session inputs, shared by the hand-off SDC's generator and its comparison.

# Sign-off's SPEF names its own divider, and the design's names keep theirs.
proc read_signoff_parasitics {spef args} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef {*}$args $spef
    sta::set_path_divider /
}

# The variables that sign-off sets before it sources a mode's SDC.
proc set_signoff_vars {vars} {
    dict for {name value} $vars {
        set ::$name $value
        set ::env($name) $value
    }
    set ::clock_tree_built 1
}
