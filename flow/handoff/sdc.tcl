set sdc_file $::env(HANDOFF_SDC)
set target $::env(HANDOFF_TARGET)
set corner $::env(HANDOFF_CORNER)
set db_file $::env(HANDOFF_DB)
set spef_file $::env(HANDOFF_SPEF)
source $::env(HANDOFF_INPUTS)
source flow/handoff/signoff_session.tcl

proc fail {message} {
    puts "HANDOFF ERROR: $message"
    exit 1
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ONE CORNER
# The level's final database and its SPEF of this corner, on the Liberty that sign-off times the
# corner with. The kit's newer Liberty, which the views rest on, gives other arrivals and can choose
# another register.
foreach lib $signoff_libs {
    read_liberty $lib
}
read_db $db_file

proc read_parasitics {} {
    global spef_file
    read_signoff_parasitics $spef_file
}
read_parasitics

# PROJECT CONSTRAINTS
set_signoff_vars $signoff_vars
source $sdc_file

# The arrivals are read as sign-off times the design, with every clock propagated and the
# parasitics read again after the SDC's loads.
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# HELPER RESULTS
# The timer counts a port delay with a reference pin from the clock's arrival at that pin on the
# side of the check: late for -max, early for -min, on inputs and outputs alike.
set text [string map [list "\\\n" " "] [read_file $sdc_file]]
set offsets {}
foreach line [split $text \n] {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
        continue
    }
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] != 1} {
        fail "at_mean_arrival $clock chose [llength $chosen] reference pins at $corner, not one"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set vertex [lindex [$pin vertices] 0]
    set edge_time [[sta::find_clock $clock] time rise]
    set early ""
    set late ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
                continue
            }
            set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
            if {$side eq "min" && ($early eq "" || $time < $early)} {
                set early $time
            }
            if {$side eq "max" && ($late eq "" || $time > $late)} {
                set late $time
            }
        }
        $paths finish
    }
    if {$early eq "" || $late eq ""} {
        fail "no propagated rise of $clock at [get_full_name $pin] at $corner"
    }
    dict set offsets $variable [list $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}
if {![dict size $offsets]} {
    fail "$sdc_file asks at_mean_arrival for no clock"
}

# STAND-ALONE TEXT
set delay_value {\[expr \{[^{}]*\}\]|\$\w+|[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set lines {}
foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        # The helper's own remarks above the source line go with it.
        while {[llength $lines] && [regexp {^\s*#.*[a-z]} [lindex $lines end]]} {
            set lines [lrange $lines 0 end-1]
        }
        continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+\S+\]} $line -> indent variable]} {
        lassign [dict get $offsets $variable] clock pin early late mean
        lappend lines [format "%s# %s at %s, the register nearest its mean arrival of %.6f ns" $indent $clock $pin $mean]
        lappend lines "${indent}set $variable {-clock $clock}"
        lappend lines [format "%sset %s_early %.6f" $indent $variable $early]
        lappend lines [format "%sset %s_late %.6f" $indent $variable $late]
        continue
    }
    foreach variable [dict keys $offsets] {
        if {[string first "\{*\}\$$variable" $line] < 0} {
            continue
        }
        if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
            fail "the helper's \$$variable is used outside a port delay: [string trim $line]"
        }
        set sides [regexp -all -inline -- "\\s-(max|min)\\s+($delay_value)" $line]
        if {[llength $sides] != 3} {
            fail "a port delay must set exactly one of -max and -min: [string trim $line]"
        }
        lassign $sides whole side number
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        set arrival [expr {$side eq "max" ? "late" : "early"}]
        if {[regexp {^\[expr \{(.*)\}\]$} $number -> inner]} {
            set number "($inner)"
        }
        set replaced " -$side \[expr {$number $sign \$${variable}_$arrival}\]"
        set at [string first $whole $line]
        set line [string replace $line $at [expr {$at + [string length $whole] - 1}] $replaced]
    }
    lappend lines $line
}
set written [join $lines \n]
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/signoff/sdc\.tcl} $written]} {
    fail "the helper is still named in the stand-alone text"
}

set header [list \
    "# Written by flow/handoff/sdc.tcl from $sdc_file for the $corner corner. Do not edit." \
    "# The offsets were measured on $db_file with $spef_file" \
    "# and the Liberty of sign-off's session [file tail [file dirname $signoff_session]]/[file tail $signoff_session]." \
    ""]
set channel [open $target.partial w]
puts $channel [string trimright [join [concat $header $lines] \n]]
close $channel
file rename -force $target.partial $target

dict for {variable record} $offsets {
    lassign $record clock pin early late mean
    puts [format "offset %s %s: %s at %s, early %.6f late %.6f mean %.6f ns" $corner $variable $clock $pin $early $late $mean]
}
