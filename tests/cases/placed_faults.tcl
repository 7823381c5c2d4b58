# ==============================================================================
# placed_faults.tcl    Faulty copies of the placed database
# ==============================================================================

source flow/common.tcl

set fault_dir $layout_dir/selftest
file mkdir $fault_dir

open_stage 7_place_detail.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

proc macro {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name in the placed database"
    }
    return $inst
}

# Macros are fixed, so each is freed to move and fixed again.
proc shift_macro {name dx dy} {
    set inst [macro $name]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}

proc save_fault {name} {
    write_db $::fault_dir/$name.odb
    puts "Fault $name written"
}

# ------------------------------------------------------------------------------
# Macro faults
# ------------------------------------------------------------------------------

# Half a site east keeps the supply bars under their vias.
set half_site [expr {[$site getWidth] / 2}]
shift_macro u_bank_1.u_macro $half_site 0
save_fault macro_off_rows
shift_macro u_bank_1.u_macro -$half_site 0

# The two western banks move toward each other by half their gap, to less
# than two sites apart, so each still covers part of its own macro grid.
set west [[macro u_bank_0.u_macro] getBBox]
set east [[macro u_bank_1.u_macro] getBBox]
set step [expr {([$east xMin] - [$west xMax]) / 2 / [$site getWidth] * [$site getWidth]}]
shift_macro u_bank_0.u_macro $step 0
shift_macro u_bank_1.u_macro -$step 0
save_fault macro_halo
shift_macro u_bank_0.u_macro -$step 0
shift_macro u_bank_1.u_macro $step 0

set box  [[macro u_bank_header.u_macro] getBBox]
set step [expr {(([[$block getCoreArea] xMax] - [$box xMax]) / [$site getWidth] + 10) * [$site getWidth]}]
shift_macro u_bank_header.u_macro $step 0
save_fault macro_outside
shift_macro u_bank_header.u_macro -$step 0

set loose [macro u_bank_2.u_macro]
set status [$loose getPlacementStatus]
$loose setPlacementStatus PLACED
save_fault macro_loose
$loose setPlacementStatus $status

# ------------------------------------------------------------------------------
# Supply faults
# ------------------------------------------------------------------------------

# Eight rows up, the M4 supply bars of the top return buffer miss the vias
# of its grid, while the macro stays legal.
set step [expr {8 * [$site getHeight]}]
shift_macro u_return.u_rb2.u_macro 0 $step
save_fault grid_cut
shift_macro u_return.u_rb2.u_macro 0 -$step

foreach inst [$block getInsts] {
    set term [$inst findITerm VDD]
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_cell && $term ne "NULL" && [$term getNet] ne "NULL"} {
        break
    }
}
$term disconnect
save_fault supply_open
puts "Supply open: [$inst getName]/VDD"
$term connect [$block findNet VDD]

# ------------------------------------------------------------------------------
# Clock faults
# ------------------------------------------------------------------------------

# An ordinary flop's clock pin moves onto a net that a tie-low cell drives,
# which is what a spare flop's clock pin is on. Only a spare may be so.
set tie_net "NULL"
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie_net [[lindex [lmap term [$inst getITerms] {
            expr {[$term isOutputSignal] ? $term : [continue]}
        }] 0] getNet]
        if {$tie_net ne "NULL"} {
            break
        }
    }
}
if {$tie_net eq "NULL"} {
    error "no net driven by a tie-low cell"
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        break
    }
}
set clock_term [$inst findITerm CLK]
set clock_net [$clock_term getNet]
$clock_term disconnect
$clock_term connect $tie_net
save_fault flop_unclocked
$clock_term disconnect
$clock_term connect $clock_net
puts "Unclocked flop: [$inst getName]/CLK on [$tie_net getName]"
