# ==============================================================================
# scan_stitch.tcl    Scan chains by location
# ==============================================================================

source flow/common.tcl
open_stage 5_place_global.odb
load_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sync_stage {inst} {
    foreach pattern $::scan_sync_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]__so"]
        $term connect $net
    }
    return $net
}

# Location order through one band: west along its lower half, back east along
# its upper half, so both ends of a chain lie near the east edge.
proc band_order {insts} {
    set by_y [lsort -integer -index 2 [lmap inst $insts {list $inst {*}[centre $inst]}]]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $by_y $half end]]
    return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------

set ring_flops [dict create]
foreach cell [all_registers -clock [get_clocks $scan_ring_clock] -edge_triggered] {
    dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}

# Spare flops stay out of the chains, with every pin tied low.
set core_list {}
set ring_list {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[dict exists $ring_flops [$inst getName]]} {
        lappend ring_list $inst
    } else {
        lappend core_list $inst
    }
}

set total [expr {[llength $core_list] + [llength $ring_list]}]
if {$total < $scan_chain_count} {
    error "only $total scan flops for $scan_chain_count chains"
}

# ------------------------------------------------------------------------------
# Bands of equal length
# ------------------------------------------------------------------------------

# The ring domain shifts on core_clk through the clock mux, so its flops
# stay together in one segment, in the chain whose band holds their centre.
set ring_band 0
if {[llength $ring_list] > 0} {
    set ring_y [expr {[tcl::mathop::+ {*}[lmap inst $ring_list {lindex [centre $inst] 1}]] / [llength $ring_list]}]
    set below 0
    foreach inst [concat $core_list $ring_list] {
        if {[lindex [centre $inst] 1] < $ring_y} {
            incr below
        }
    }
    set ring_band [expr {min($scan_chain_count - 1, $below * $scan_chain_count / $total)}]
}

set core_by_y [lmap entry [lsort -integer -index 1 [lmap inst $core_list {list $inst [lindex [centre $inst] 1]}]] {
    lindex $entry 0
}]
set start 0
set chains {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set length [expr {$total / $scan_chain_count + ($i < $total % $scan_chain_count ? 1 : 0)}]
    set order {}
    if {$i == $ring_band} {
        set length [expr {$length - [llength $ring_list]}]
        if {$length < 0} {
            error "the ring domain has more flops than one chain holds"
        }
        set order [band_order $ring_list]
    }
    set members [lrange $core_by_y $start [expr {$start + $length - 1}]]
    incr start $length
    lappend chains [concat $order [band_order $members]]
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# No chain may start or end on a synchronizer stage, and the last flop must
# drive no port already, so scan_out gets a net of its own.
proc acceptable_end {inst tail} {
    if {[is_sync_stage $inst]} {
        return 0
    }
    if {$tail} {
        set net [[$inst findITerm QN] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            return 0
        }
    }
    return 1
}

set fixed_chains {}
foreach chain $chains {
    foreach tail {0 1} {
        set position [expr {$tail ? [llength $chain] - 1 : 0}]
        set step [expr {$tail ? -1 : 1}]
        set j $position
        while {$j >= 0 && $j < [llength $chain] && ![acceptable_end [lindex $chain $j] $tail]} {
            incr j $step
        }
        if {$j < 0 || $j >= [llength $chain]} {
            error "no flop of a chain can end it"
        }
        if {$j != $position} {
            set moved [lindex $chain $j]
            set chain [lreplace $chain $j $j [lindex $chain $position]]
            set chain [lreplace $chain $position $position $moved]
        }
    }
    lappend fixed_chains $chain
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain  length  input  output  then one flop per line: name x y (um)"
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set chain [lindex $fixed_chains $i]
    set input_term [$block findBTerm "${scan_in_port}\[$i\]"]
    set output_term [$block findBTerm "${scan_out_port}\[$i\]"]

    set previous [$input_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${scan_in_port}\[$i\]"]
        $input_term connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The port was tied low in the netlist. Its tie cell goes once it drives
    # nothing else.
    set tied [$output_term getNet]
    $output_term disconnect
    $output_term connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach term [$tied getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $tied
        }
    }

    puts $report "chain $i [llength $chain] ${scan_in_port}\[$i\] ${scan_out_port}\[$i\]"
    foreach inst $chain {
        lassign [centre $inst] x y
        puts $report [format "  %s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts [format "Chain %d: %d flops" $i [llength $chain]]
}
close $report
puts "Ring domain: [llength $ring_list] flops in chain $ring_band"

save_stage 6_scan_stitch.odb
