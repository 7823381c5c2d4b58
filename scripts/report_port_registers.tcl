# ==============================================================================
# report_port_registers.tcl    Distance from each port to its register
# ==============================================================================

# Each data port is followed through buffers, inverters and delay cells to
# the flip-flops that it reaches or that drive it, and the Manhattan distance
# from the pin to the nearest of them is taken. The report gives, for each
# edge, the ports with a register, the median and the largest distance.

read_db $::env(PORTS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc passes {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc is_flop {master} {
    regexp {^(DFF|SDF)} [$master getName]
}

# Flops reached from a net within a few buffer stages, forward or back
proc flops_of {net forward} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach current $nets {
            foreach term [$current getITerms] {
                set inst [$term getInst]
                set master [$inst getMaster]
                set input [$term isInputSignal]
                if {$forward != $input} {
                    continue
                }
                if {[is_flop $master]} {
                    lappend found $inst
                } elseif {[passes $master]} {
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal] != $input && [$other getNet] ne "NULL" \
                                && [[$other getNet] getSigType] eq "SIGNAL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set rows [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_|test_mode)} $name]} {
        continue
    }
    lassign [centre [$bterm getBBox]] px py
    set distances {north [expr {[$die yMax] - $py}] south [expr {$py - [$die yMin]}] \
                   east [expr {[$die xMax] - $px}] west [expr {$px - [$die xMin]}]}
    set edge [lindex [lsort -real -stride 2 -index 1 [subst $distances]] 0]
    set flops [flops_of $net [expr {[$bterm getIoType] eq "INPUT"}]]
    if {[llength $flops] == 0} {
        dict lappend rows $edge none
        continue
    }
    set best 1e30
    foreach flop $flops {
        lassign [centre [$flop getBBox]] fx fy
        set best [expr {min($best, (abs($fx - $px) + abs($fy - $py)) / $dbu)}]
    }
    dict lappend rows $edge $best
}

set report [open $::env(PORTS_REPORT) w]
puts $report [format "%-6s %6s %6s %10s %10s" Edge Ports "No reg" "Median um" "Largest um"]
foreach edge {north east south} {
    set values [lsearch -all -inline -not -exact [dict get $rows $edge] none]
    set none [expr {[llength [dict get $rows $edge]] - [llength $values]}]
    set sorted [lsort -real $values]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    puts $report [format "%-6s %6d %6d %10.1f %10.1f" $edge [llength [dict get $rows $edge]] $none $median [lindex $sorted end]]
}
close $report
puts [exec cat $::env(PORTS_REPORT)]
