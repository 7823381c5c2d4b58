# ==============================================================================
# scan_order.tcl    Scan chains ordered by clock leaf
# ==============================================================================

source flow/common.tcl
open_stage 8_clock_tree.odb
set ::clock_tree_built 1
load_timing
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [llength [$master getMTerms]] == 4 && [regexp {^(BUF|HB)} [$master getName]]}
}

# Timing repair can split a chain link with a pair of inverters.
proc is_inverter {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [llength [$master getMTerms]] == 4 && [regexp {^INV} [$master getName]]}
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# Nets that the net reaches through buffers and inverters, each with the
# count of inversions on the way modulo 2. The inverters passed are kept, so
# that only those may be removed once the chains are stitched anew.
set link_inverters [dict create]
proc reached_nets {net} {
    set pending [list [list $net 0]]
    set reached {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        lappend reached [list $net $inverted]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || [output_net $inst] eq "NULL"} {
                continue
            }
            if {[is_buffer $inst]} {
                lappend pending [list [output_net $inst] $inverted]
            } elseif {[is_inverter $inst]} {
                lappend pending [list [output_net $inst] [expr {1 - $inverted}]]
                dict set ::link_inverters [$inst getName] 1
            }
        }
    }
    return $reached
}

# The flop whose SI the net reaches, through buffers and pairs of inverters
proc next_in_chain {net} {
    foreach entry [reached_nets $net] {
        lassign $entry net inverted
        if {$inverted} {
            continue
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [is_scan_flop $inst] && [[$term getMTerm] getName] eq "SI"} {
                return $inst
            }
        }
    }
    return NULL
}

# Whether the net reaches the port in the same polarity
proc reaches_port {net port} {
    foreach entry [reached_nets $net] {
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {!$inverted && [$bterm getName] eq $port} {
                return 1
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set chains {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set net [[$block findBTerm "${scan_in_port}\[$i\]"] getNet]
    set members {}
    while {[set flop [next_in_chain $net]] ne "NULL"} {
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }

    # A chain that the walk loses behind some other cell would be reordered
    # in part only, so the walk must end at the chain's own output.
    set output "${scan_out_port}\[$i\]"
    if {![reaches_port $net $output]} {
        error "scan order: chain $i ends after [llength $members] flops, short of $output"
    }
    lappend chains $members
}

# ------------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------------

# Flops on one leaf of the tree share its latency, so a shift between them
# needs no hold repair, while many shifts between leaves did. In each window
# of neighbours along the chain, the flops are gathered by leaf, and the
# leaves follow each other from the latest clock to the earliest, so that a
# shift between leaves is launched no earlier than it is captured. The
# windows keep the path of the chain through its band, and both ends stay
# where they are.
proc clock_arrival {flop} {
    set vertex [lindex [[get_pins [$flop getName]/CLK] vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return $latest
}

set leaf_latency [dict create]
set ordered_chains {}
foreach members $chains {
    set first [lindex $members 0]
    set last  [lindex $members end]
    set order [list $first]
    set middle [lrange $members 1 end-1]
    for {set start 0} {$start < [llength $middle]} {incr start $scan_order_window} {
        set groups [dict create]
        foreach flop [lrange $middle $start [expr {$start + $scan_order_window - 1}]] {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {![dict exists $leaf_latency $leaf]} {
                dict set leaf_latency $leaf [clock_arrival $flop]
            }
            dict lappend groups $leaf $flop
        }
        set leaves [lsort -command {apply {{a b} {
            upvar #0 leaf_latency latency
            expr {[dict get $latency $b] < [dict get $latency $a] ? -1 : [dict get $latency $b] > [dict get $latency $a]}
        }}} [dict keys $groups]]
        foreach leaf $leaves {
            lappend order {*}[dict get $groups $leaf]
        }
    }
    lappend order $last
    lappend ordered_chains $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set moved 0
foreach members $chains order $ordered_chains {
    for {set k 1} {$k < [llength $order] - 1} {incr k} {
        set flop [lindex $order $k]
        set source [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
        set term [$flop findITerm SI]
        if {[$term getNet] ne $source} {
            $term disconnect
            $term connect $source
            incr moved
        }
    }
    set last [lindex $order end]
    set term [$last findITerm SI]
    set source [[[lindex $order end-1] findITerm QN] getNet]
    if {[$term getNet] ne $source} {
        $term disconnect
        $term connect $source
        incr moved
    }
}

# Buffers and inverters that drove only scan inputs are left with no load.
# Spare cells have no load either, and stay.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {![is_buffer $inst] && !([is_inverter $inst] && [dict exists $link_inverters [$inst getName]])} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
}

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set report [open $layout_dir/scan_chains_ordered.txt w]
puts $report "# chain  length  input  output  then one flop per line: name x y (um)"
set leaf_shifts 0
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set order [lindex $ordered_chains $i]
    puts $report "chain $i [llength $order] ${scan_in_port}\[$i\] ${scan_out_port}\[$i\]"
    set previous ""
    foreach flop $order {
        puts $report [format "  %s %.3f %.3f" [$flop getName] {*}[centre $flop]]
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr leaf_shifts
        }
        set previous $leaf
    }
}
close $report

puts "Scan order: $moved scan inputs moved, $removed buffers removed, $leaf_shifts shifts between leaves"

save_stage 9_scan_order.odb
