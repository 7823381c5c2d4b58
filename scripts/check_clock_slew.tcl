# ==============================================================================
# check_clock_slew.tcl    Slew at every pin of the clock trees
# ==============================================================================

source flow/settings.tcl

set corner $::env(CLOCK_SLEW_CORNER)
set mode   $::env(CLOCK_SLEW_MODE)
set report_file $report_dir/clock_slew_${corner}_$mode.rpt

# ------------------------------------------------------------------------------
# One corner and one mode
# ------------------------------------------------------------------------------

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef
set ::clock_tree_built 1
set sdc_file [set ${mode}_sdc_file]
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------------------

# The kit's limit holds unless the constraints set a tighter one on clock
# paths. A limit in the environment replaces both, to show that the check
# fails.
set limit $clock_slew_limit
set limit_source "kit"
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value] && $value < $limit} {
        set limit $value
        set limit_source "constraints"
    }
}
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    set limit $::env(CLOCK_SLEW_LIMIT)
    set limit_source "environment"
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The walk starts at each clock's source port and passes through every cell
# that is not a register or a macro: buffers, inverters, clock gates and the
# clock mux. Registers and macros end it at their clock pins.
set block [ord::get_db_block]

proc is_sink {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {Q QN}} {
            return 1
        }
    }
    return 0
}

set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
}

set visited [dict create]
set pins {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins "[$inst getName]/[[$term getMTerm] getName]"
        if {![$term isInputSignal] || [is_sink $inst]} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend pending [$other getNet]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------------------

set rows {}
set untimed 0
foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set slew {}
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            lappend slew $value
        }
    }
    if {[llength $slew] == 0} {
        incr untimed
        continue
    }
    lappend rows [list [tcl::mathfunc::max {*}$slew] $name]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 0] > $limit} {
        incr over
    }
}

set report [open $report_file w]
puts $report [format "corner %s, mode %s, limit %.1f ps (%s)" $corner $mode $limit $limit_source]
puts $report [format "%d clock network pins, %d without a slew, %d over the limit" \
    [llength $rows] $untimed $over]
puts $report [format "\n%10s  %s" slew_ps pin]
foreach row $rows {
    puts $report [format "%10.1f  %s" {*}$row]
}
close $report

lassign [lindex $rows 0] worst worst_pin
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "clock slew %s %s: %s, worst %.1f ps at %s, limit %.1f ps, %d of %d pins over" \
    $corner $mode $verdict $worst $worst_pin $limit $over [llength $rows]]
if {$over > 0} {
    exit 1
}
