# ==============================================================================
# check_placed.tcl    Constraints, macros and supplies of the placed design
# ==============================================================================

source flow/common.tcl

# The database, the constraints and the report can be replaced, so that the
# self-test runs the same checks on its faulty copies.
set placed_db       $layout_dir/7_place_detail.odb
set check_func_sdc  constraints/sueca_dsr_func.sdc
set check_shift_sdc constraints/sueca_dsr_shift.sdc
set check_report    $report_dir/check_placed.rpt
foreach {name variable} {CHECK_DB placed_db CHECK_FUNC_SDC check_func_sdc
                         CHECK_SHIFT_SDC check_shift_sdc CHECK_REPORT check_report} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

read_slow_libraries
read_db $placed_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set results {}
set failures 0

proc pass {check text} {
    lappend ::results "PASS $check: $text"
    puts "check_placed: PASS $check: $text"
}

proc fail {check text} {
    lappend ::results "FAIL $check: $text"
    puts "check_placed: FAIL $check: $text"
    incr ::failures
}

# A clock pin of a spare_ instance whose net is driven by a tie cell alone
proc spare_clock_pin {name} {
    if {![regexp {^(spare_[^/]+)/([^/]+)$} $name -> inst_name pin_name]} {
        return 0
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || $pin_name ne "CLK"} {
        return 0
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers [lmap other [$net getITerms] {
        expr {[$other isOutputSignal] ? [[[$other getInst] getMaster] getName] : [continue]}
    }]
    return [expr {[llength $drivers] == 1 && [regexp {^TIE(LO|HI)x} [lindex $drivers 0]]}]
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core        [$block getCoreArea]
set grid        [[ord::get_db_tech] getManufacturingGrid]
set site        [[lindex [$block getRows] 0] getSite]
set site_step   [$site getWidth]
set row_step    [$site getHeight]
set halo        [expr {round($macro_halo * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# FIRM and LOCKED macros are as immovable as FIXED ones, and write_def gives
# all three as FIXED, so any of them is accepted.
set before $failures
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIXED FIRM LOCKED}} {
        fail macros "$name is $status, not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name reaches outside the core ([microns [$box xMax]] [microns [$box yMax]] um)"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
        fail macros "$name is off the manufacturing grid of [microns $grid] um"
    }
    if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
        fail macros "$name at [microns [$box xMin]] [microns [$box yMin]] um is off the sites of the rows"
    }
}

# A macro may touch the edge of another's halo, not enter it.
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$other xMin] < [$box xMax] + $halo && [$box xMin] < [$other xMax] + $halo \
                && [$other yMin] < [$box yMax] + $halo && [$box yMin] < [$other yMax] + $halo} {
            fail macros "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] lie within\
                the $macro_halo um halo of each other"
        }
    }
}
if {$failures == $before} {
    pass macros "[llength $macros] fixed, inside the core, on the rows, halos clear"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fail grid "$net_name grid is broken ($message)"
    } else {
        pass grid "$net_name grid is connected"
    }
}

set terminals 0
set open {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr terminals
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $open] > 0} {
    fail supply "[llength $open] of $terminals supply terminals are on no supply net of their kind,\
        first [lrange $open 0 4]"
} else {
    pass supply "all $terminals supply terminals are on VDD or VSS"
}

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------

# Every object query of the SDC is recorded while it is read. The timer only
# warns of a name that matches nothing, and a filter that leaves nothing is
# silent, so an empty result of either kind fails the check here. Queries of
# the sign-off helper are its own business and are skipped.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set empty_queries {}

proc watch_queries {} {
    foreach query $::object_queries {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::checked_QUERY {*}$args]]
            incr ::query_count
            if {[llength $found] == 0 && ![string match ::clock_arrival* [uplevel 1 namespace current]]} {
                lappend ::empty_queries "QUERY $args"
            }
            return $found
        }]
    }
}

proc unwatch_queries {} {
    foreach query $::object_queries {
        rename ::$query {}
        rename ::checked_$query ::$query
    }
}

# The functional constraints are read into the default mode. set_mode then
# drops them, so each mode is judged alone.
foreach {mode sdc} [list func $check_func_sdc shift $check_shift_sdc] {
    if {$mode ne "func"} {
        set_mode $mode
    }
    set names_check names/$mode
    set constrained_check constrained/$mode

    set empty_queries {}
    set query_count 0
    watch_queries
    set read_error [catch {read_sdc $sdc} message]
    unwatch_queries
    if {$read_error} {
        fail $names_check "$sdc could not be read: $message"
        continue
    }
    foreach query $empty_queries {
        fail $names_check "$sdc: '$query' matches nothing"
    }
    if {[llength $empty_queries] == 0} {
        pass $names_check "all $query_count object queries of $sdc match"
    }

    # The scan flops' SI pins are timed in functional mode too. Their Liberty
    # has a setup and a hold arc without a condition beside the ones that ask
    # for SE, so the case analysis on scan_en leaves them checked, and the
    # stitched chains give them an arrival from scan_in or the previous flop.
    # No exception is needed. Before stitching they float, and every SI pin
    # shows as unconstrained, so this check reads the detailed placement.
    #
    # A spare flop's clock pin is tied low, so the timer lists it among the
    # unclocked register pins. That warning is accepted only when every pin
    # that it lists is a spare's clock pin on a tie net.
    with_output_to_variable setup_text { check_setup -verbose }
    set warnings {}
    set spare_clocks 0
    set lines [split $setup_text \n]
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {![string match Warning:* $line]} {
            continue
        }
        if {[regexp {^Warning: There (?:are|is) ([0-9]+) unclocked register/latch pins?\.} $line -> count]} {
            set others {}
            set listed 0
            while {[regexp {^  (\S+)$} [lindex $lines [expr {$i + 1}]] -> pin]} {
                incr i
                incr listed
                if {![spare_clock_pin $pin]} {
                    lappend others $pin
                }
            }
            if {$listed == $count && [llength $others] == 0} {
                incr spare_clocks $count
                continue
            }
            if {[llength $others] > 0} {
                lappend warnings "[regsub {^Warning: } $line {}] Not a spare clock pin on a tie net:\
                    [llength $others], first [lindex $others 0]"
                continue
            }
        }
        lappend warnings [regsub {^Warning: } $line {}]
    }
    foreach warning $warnings {
        fail $constrained_check "$warning (check_setup)"
    }
    if {[llength $warnings] == 0} {
        pass $constrained_check "check_setup is clean but for $spare_clocks spare clock pins on tie nets"
    } else {
        puts $setup_text
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The report stands only for a design that passed, so that make reruns a
# failed check.
file delete $check_report ${check_report}.failed
set name [expr {$failures ? "${check_report}.failed" : $check_report}]
set report [open $name w]
puts $report "# Checks of $placed_db"
puts $report [join $results \n]
close $report

if {$failures} {
    puts [join [lsearch -all -inline $results FAIL*] \n]
    error "check_placed: $failures checks failed"
}
puts "check_placed: PASS"
