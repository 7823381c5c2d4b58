# ==============================================================================
# clock_tree.tcl    Clock trees and SRAM clock taps
# ==============================================================================

source flow/common.tcl
open_stage 7_place_detail.odb
load_timing

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_slew_target -clock_path [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return NULL
}

proc driver_inst {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches meets a buffer. The placer skips ports under case
# analysis, so scan_en, which switches in shift mode, gets its buffer by hand.
# test_mode is constant in every mode and keeps its loads.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net $scan_enable_port \
    -buffer_name ${scan_enable_port}_port_buffer -net_name ${scan_enable_port}_buffered
detailed_placement -max_displacement $detail_displacement

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them apart
# from their registers. Their pins are taken off here and tapped from the
# register tree below.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set term [$inst findITerm $sram_clock_pin]
    if {[$term getNet] ne "NULL"} {
        lappend srams $inst
        $term disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Registers that capture from, or launch to, the given ports. Names are
# compared without the escapes that the database keeps.
proc port_registers {pattern} {
    set names {}
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs] > 0} {
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            lappend names [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
        }
    }
    if {[llength $outputs] > 0} {
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            if {![get_property $pin is_port]} {
                lappend names [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
            }
        }
    }
    return [lsort -unique $names]
}

if {$clock_tree_plan eq "planned"} {
    source flow/clock_plan.tcl
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_sink_slew -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# A leaf of the ungated core_clk tree drives only flops, and only buffers lie
# between it and the port.
proc ungated_leaf {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[output_term $inst] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![string match SDF* [[[$term getInst] getMaster] getName]]} {
            return 0
        }
    }
    while {1} {
        set net [[input_term $inst] getNet]
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $::clock_pin_north}]
        }
        set inst {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set inst [$term getInst]
            }
        }
        if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
    }
}

# Nets some buffer stages above the registers on the ungated tree, by level
proc tree_nets {levels} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![ungated_leaf $inst]} {
            continue
        }
        set net [[input_term $inst] getNet]
        for {set level 1} {$level < $levels} {incr level} {
            set driver [driver_inst $net]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[input_term $driver] getNet]
        }
        dict set nets [$net getName] 1
    }
    return [dict keys $nets]
}

# The terminal of the given nets nearest to a point, as {distance net x y}
proc nearest_tap {nets x y} {
    set best [list 1e30 "" 0 0]
    foreach net_name $nets {
        foreach term [[[ord::get_db_block] findNet $net_name] getITerms] {
            lassign [[$term getInst] getLocation] term_x term_y
            set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
            if {$distance < [lindex $best 0]} {
                set best [list $distance $net_name $term_x $term_y]
            }
        }
    }
    return $best
}

# Each SRAM gets a buffer on the tree net that passes nearest to its pin. An
# SRAM clocked a stage or two ahead of its registers pays part of the 50 ps of
# hold at its inputs and loses nothing on its read, which the next edge
# captures. An upper net is taken only within reach and by two SRAMs at most,
# because more load slows the edge at every sink of that net. The buffer
# stands at the net's nearest sink, so that the net takes only its input, and
# drives the wire to the macro itself.
set upper_nets [tree_nets $sram_tap_level]
set upper_taps [dict create]
set lower_nets [tree_nets [expr {$sram_tap_level - 1}]]
foreach sram $srams {
    set term [$sram findITerm $sram_clock_pin]
    lassign [$term getAvgXY] found pin_x pin_y
    lassign [nearest_tap $upper_nets $pin_x $pin_y] distance tap_net_name x y
    if {$distance <= $sram_tap_reach * $dbu} {
        dict incr upper_taps $tap_net_name
        if {[dict get $upper_taps $tap_net_name] >= $sram_tap_share} {
            set upper_nets [lsearch -all -inline -not -exact $upper_nets $tap_net_name]
        }
    } else {
        lassign [nearest_tap $lower_nets $pin_x $pin_y] distance tap_net_name x y
    }

    set name [string map {. _} [$sram getName]]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] clkbuf_sram_$name]
    set tap_net [odb::dbNet_create $block clknet_sram_$name]
    $tap_net setSigType CLOCK
    [input_term $tap] connect [$block findNet $tap_net_name]
    [output_term $tap] connect $tap_net
    $term connect $tap_net
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    puts [format "SRAM %-28s tapped from %-28s %.1f um away" [$sram getName] \
        $tap_net_name [expr {double($distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Port register banks
# ------------------------------------------------------------------------------

# The port register banks, with the clock gates that clock them alone, can be
# moved some buffer stages up the tree, which clocks every port register
# earlier by about the same time and keeps their skew. That pays the hold of
# the port inputs against the mean clock arrival, but the banks then launch
# early into every register that they feed, so the setting moves none.

# Registers below a clock net, through the buffers of the tree
proc registers_below {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[registers_below [[output_term $inst] getNet]]
        } else {
            lappend found [string map {\\ ""} [$inst getName]]
        }
    }
    return $found
}

# The clock gate above a register, through buffers, or NULL
proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_inst $net]] ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[input_term $driver] getNet]
    }
    return NULL
}

set port_names [dict create]
foreach {edge pattern} $clock_port_banks {
    foreach name [port_registers $pattern] {
        dict set port_names $name 1
    }
}

# A clock gate that clocks port registers alone moves with them.
set port_sinks [dict create]
dict for {name found} $port_names {
    set inst [$block findInst $name]
    set gate [gate_above $inst]
    if {$gate ne "NULL"} {
        set alone 1
        foreach load [registers_below [[$gate findITerm GCLK] getNet]] {
            if {![dict exists $port_names $load]} {
                set alone 0
            }
        }
        if {$alone} {
            set inst $gate
        }
    }
    dict set port_sinks [$inst getName] [$inst findITerm CLK]
}

set moved 0
dict for {inst term} $port_sinks {
    set net [$term getNet]
    for {set level 0} {$level < $clock_port_advance} {incr level} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[input_term $driver] getNet]
    }
    if {$net ne [$term getNet]} {
        $term disconnect
        $term connect $net
        incr moved
    }
}
puts "Port register banks: [dict size $port_names] registers, [dict size $port_sinks] clock sinks, $moved moved $clock_port_advance stages up"

detailed_placement -max_displacement $detail_displacement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $func_sdc_file
set_max_transition $clock_slew_target -clock_path [all_clocks]
estimate_parasitics -placement

report_cts -out_file $report_dir/clock_tree.rpt
set tree_file $report_dir/clock_tree_timing.rpt
report_clock_latency -digits 1 > $tree_file
report_clock_skew -digits 1 >> $tree_file
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $tree_file
report_worst_slack -max -digits 1 >> $tree_file
report_worst_slack -min -digits 1 >> $tree_file

save_stage 8_clock_tree.odb
