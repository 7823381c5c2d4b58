# ==============================================================================
# macro_gates.tcl    SRAM clock gates between the taps and the macros
# ==============================================================================

# Read in place of the tree's own database, where make builds a design whose
# SRAM wrappers hold a clock gate in front of each macro. The tree stage has
# taken each macro's clock pin off the gate and hung it on a tap buffer of
# the register tree. Here each gate goes between its tap and its macro: the
# tap drives the wire to the gate, and the gate, placed beside the macro's
# clock pin, drives that pin alone. The gate's enable is untouched.

source flow/common.tcl
open_stage 8_clock_tree_ungated.odb
load_timing
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# The gate of a macro stands in the same wrapper: u_macro becomes
# u_gate.u_icg. A macro without one, or a gate that drives anything, stops
# the stage.
set report_file $report_dir/macro_gates.rpt
set report [open $report_file w]
puts $report [format "%-28s %-26s %-34s %-30s %9s" Macro Gate "Tap net" "Net left by the gate" "Pin (um)"]

set gates {}
set emptied {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_name [$inst getName]
    set gate_name [string map {u_macro u_gate.u_icg} $macro_name]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "macro_gates: $macro_name has no clock gate $gate_name"
    }
    set pin [$inst findITerm $sram_clock_pin]
    set tap_net [$pin getNet]
    if {$tap_net eq "NULL" || [llength [net_loads $tap_net]] != 1} {
        error "macro_gates: the clock pin of $macro_name is not on a tap of its own"
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL" || [llength [net_loads $gated_net]] != 0} {
        error "macro_gates: the gate of $macro_name does not stand free"
    }

    # The gate leaves the tree net that the tree builder gave it, and the
    # macro's pin leaves the tap for the gate.
    set gate_clock [$gate findITerm CLK]
    set left_net [$gate_clock getNet]
    $gate_clock disconnect
    $pin disconnect
    $gate_clock connect $tap_net
    $pin connect $gated_net
    $gated_net setSigType CLOCK
    if {$left_net ne "NULL"} {
        lappend emptied [$left_net getName]
    }

    # Beside the pin, outside the macro's halo, on the side that the pin faces
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    set halo [expr {round($macro_halo * $dbu)}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $halo - $width}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    lappend gates $gate $inst

    puts $report [format "%-28s %-26s %-34s %-30s %4.1f %4.1f" $macro_name $gate_name [$tap_net getName] \
        [expr {$left_net eq "NULL" ? "-" : [$left_net getName]}] \
        [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}
puts "SRAM clock gates hung between tap and macro: [expr {[llength $gates] / 2}]"

# A tree buffer that fed a gate alone is left driving nothing, and goes with
# its net, and so on up the tree. Nets are held by name, because two gates
# can leave the same net, which is gone once the first has been taken.
set removed 0
while {[llength $emptied] > 0} {
    set net [$block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach term [$net getITerms] {
        set driver [$term getInst]
        if {[$term isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            set input "NULL"
            foreach other [$driver getITerms] {
                if {[$other isInputSignal]} {
                    set input [$other getNet]
                }
            }
            odb::dbInst_destroy $driver
            incr removed
            if {$input ne "NULL"} {
                lappend emptied [$input getName]
            }
        }
    }
    odb::dbNet_destroy $net
}
puts $report "Tree buffers left without a load and removed: $removed"

# The gates are legalized once and then fixed, so that the later repairs
# cannot move them away from their pins.
detailed_placement -max_displacement $detail_displacement
check_placement -verbose
foreach {gate inst} $gates {
    set pin [$inst findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]
    if {$distance > $macro_gate_reach} {
        error "macro_gates: [$gate getName] stands [format %.1f $distance] um from its pin"
    }
    $gate setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Each gate's distance from its pin once legal, the slew and arrival at the
# macro's clock pin, and the gate's enable against its clock at the slow
# corner.
set ::clock_tree_built 1
read_sdc $func_sdc_file
set_max_transition $clock_slew_target -clock_path [all_clocks]
estimate_parasitics -placement

puts $report ""
puts $report [format "%-28s %12s %14s %14s %14s" Macro "Gate to pin" "Slew at pin" "Clock at pin" "Enable slack"]
puts $report [format "%-28s %12s %14s %14s %14s" "" um ps ps ps]
foreach {gate inst} $gates {
    set pin [$inst findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]

    set sta_pin [get_pins [string map {\\ ""} [$inst getName]]/$sram_clock_pin]
    set slew [get_property $sta_pin slew_max]
    set arrival [get_property $sta_pin arrival_max_rise]
    set enable [get_pins [string map {\\ ""} [$gate getName]]/ENA]
    set slack [get_property $enable slack_max]
    puts $report [format "%-28s %12.1f %14.1f %14.1f %14.1f" [$inst getName] $distance $slew $arrival $slack]
}
puts $report ""
flush $report
foreach {gate inst} $gates {
    report_checks -path_delay max -to [get_pins [string map {\\ ""} [$gate getName]]/ENA] -format full_clock_expanded \
        -digits 1 >> $report_file
}
close $report

save_stage 8_clock_tree.odb
