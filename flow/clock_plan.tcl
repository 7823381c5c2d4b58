# ==============================================================================
# clock_plan.tcl    Planned core_clk branches ahead of the tree
# ==============================================================================

# Sourced by clock_tree.tcl ahead of the tree builder, with the design, its
# constraints and the procs of that script at hand.

set root_net [[$block findBTerm $clock_pin_north] getNet]
set core_box [$block getCoreArea]
set core_mid_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set core_mid_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]

# ------------------------------------------------------------------------------
# Sinks by branch
# ------------------------------------------------------------------------------

set root_loads [dict create]
foreach term [$root_net getITerms] {
    if {[$term isInputSignal]} {
        dict set root_loads [string map {\\ ""} [[$term getInst] getName]] $term
    }
}

# A port register bank takes its registers on the root net and the clock
# gates that clock its registers alone.
set branches [dict create]
foreach {branch pattern} $clock_port_banks {
    dict set branches $branch {}
    set gates [dict create]
    foreach name [port_registers $pattern] {
        if {[dict exists $root_loads $name]} {
            dict lappend branches $branch [dict get $root_loads $name]
            dict unset root_loads $name
            continue
        }
        set driver [driver_inst [[[$block findInst $name] findITerm CLK] getNet]]
        if {$driver ne "NULL"} {
            dict incr gates [string map {\\ ""} [$driver getName]]
        }
    }
    dict for {gate count} $gates {
        set loads 0
        foreach term [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
            incr loads [$term isInputSignal]
        }
        if {$count == $loads && [dict exists $root_loads $gate]} {
            dict lappend branches $branch [dict get $root_loads $gate]
            dict unset root_loads $gate
        }
    }
}

# The rest of the root net goes to its quadrant, but the clock mux, which
# stays at the root.
if {$clock_quadrants} {
    foreach quadrant {south_west south_east north_west north_east} {
        dict set branches $quadrant {}
    }
    dict for {name term} $root_loads {
        if {[string match $clock_mux_pattern $name]} {
            continue
        }
        lassign [[$term getInst] getLocation] x y
        set row [expr {$y < $core_mid_y ? "south" : "north"}]
        set column [expr {$x < $core_mid_x ? "west" : "east"}]
        dict lappend branches ${row}_$column $term
    }
}

# ------------------------------------------------------------------------------
# Branch buffers
# ------------------------------------------------------------------------------

# Each branch buffer stands at the centre of its sinks and is kept, so that
# the tree builder balances the trees below the branches against each other.
set branch_buffers {}
dict for {branch terms} $branches {
    if {[llength $terms] == 0} {
        error "clock branch $branch has no sinks"
    }
    set sum_x 0
    set sum_y 0
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_branch_buffer] clkbranch_$branch]
    set net [odb::dbNet_create $block clknet_branch_$branch]
    $net setSigType CLOCK
    [input_term $buffer] connect $root_net
    [output_term $buffer] connect $net
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    set x [expr {$sum_x / [llength $terms]}]
    set y [expr {$sum_y / [llength $terms]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend branch_buffers [$buffer getName]
    puts [format "Clock branch %-12s %5d sinks at (%.1f, %.1f)" $branch [llength $terms] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

detailed_placement -max_displacement $detail_displacement
set_dont_touch [get_cells $branch_buffers]
