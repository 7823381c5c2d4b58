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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_sink_slew -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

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

proc driver_inst {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# Candidate nets lie sram_tap_level buffer stages above the registers on the
# ungated tree.
set parents [dict create]
foreach inst [$block getInsts] {
    if {![ungated_leaf $inst]} {
        continue
    }
    set net [[input_term $inst] getNet]
    for {set level 1} {$level < $sram_tap_level} {incr level} {
        set net [[input_term [driver_inst $net]] getNet]
    }
    dict set parents [$net getName] 1
}

# Each SRAM gets a buffer on the candidate net that passes nearest to its pin.
# Tapped one stage above the leaves, the SRAM is clocked a buffer delay ahead
# of its registers, which pays part of the 50 ps of hold at its inputs. The
# buffer stands halfway along the way, so neither wire slows the edge much.
foreach sram $srams {
    set term [$sram findITerm $sram_clock_pin]
    lassign [$term getAvgXY] found pin_x pin_y
    set best_distance 1e30
    foreach net_name [dict keys $parents] {
        foreach net_term [[$block findNet $net_name] getITerms] {
            lassign [[$net_term getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set tap_net_name $net_name
                set tap_x [expr {($x + $pin_x) / 2}]
                set tap_y [expr {($y + $pin_y) / 2}]
            }
        }
    }

    set name [string map {. _} [$sram getName]]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] clkbuf_sram_$name]
    set tap_net [odb::dbNet_create $block clknet_sram_$name]
    $tap_net setSigType CLOCK
    [input_term $tap] connect [$block findNet $tap_net_name]
    [output_term $tap] connect $tap_net
    $term connect $tap_net
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    puts [format "SRAM %-28s tapped from %-28s %.1f um away" [$sram getName] \
        $tap_net_name [expr {double($best_distance) / $dbu}]]
}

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
