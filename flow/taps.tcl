# ==============================================================================
# taps.tcl    Well taps and end caps
# ==============================================================================

source flow/common.tcl
open_stage 2_scan_swap.odb

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Reach of the taps
# ------------------------------------------------------------------------------

# Rows cut short beside the macros get taps at their ends only, so every
# row piece is measured: no site may lie farther than the limit from a tap
# in its own row.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set worst 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $taps_by_row [$box yMin]]} {
        error "row [$row getName] has no tap"
    }
    set centres {}
    foreach x [dict get $taps_by_row [$box yMin]] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            lappend centres $x
        }
    }
    if {[llength $centres] == 0} {
        error "row [$row getName] has no tap"
    }
    set centres [lsort -integer $centres]
    set reach [expr {max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end])}]
    for {set i 1} {$i < [llength $centres]} {incr i} {
        set reach [expr {max($reach, ([lindex $centres $i] - [lindex $centres [expr {$i - 1}]]) / 2)}]
    }
    set worst [expr {max($worst, $reach)}]
}

puts [format "Tap reach: at most %.2f um from any site" [expr {double($worst) / $dbu}]]
if {$worst > $tap_reach_limit * $dbu} {
    error "a site lies beyond $tap_reach_limit um of a tap"
}

save_stage 3_taps.odb
