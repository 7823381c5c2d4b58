# ==============================================================================
# spares.tcl    Spare cell clusters on a regular grid
# ==============================================================================

# Read in place of the taps' own database, where make builds a base of spare
# cells. Each grid point gets one cluster, placed on free sites of three
# rows and fixed there, so that the logic is placed, clocked and routed
# round it. Every spare input is tied low by the cluster's own tie cell, and
# every output is left open. Where the settings ask for it, the tie-high
# cell drives a net of its own, so that a later fix that needs a constant 1
# wires a net that the base already has.

source flow/common.tcl
open_stage 3_taps_bare.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Cluster content
# ------------------------------------------------------------------------------

# Three rows from south to north, each a list of kind and master, west to
# east. The tie-low cell sits in the middle row, nearest to every pin that
# it holds.
set cluster_rows {}
foreach row $spare_cluster_rows {
    set cells {}
    foreach {kind cell} $row {
        set master [$db findMaster ${cell}_$spare_flavour]
        if {$master eq "NULL"} {
            error "spares: no master ${cell}_$spare_flavour"
        }
        lappend cells $kind $master
    }
    lappend cluster_rows $cells
}

set cluster_width 0
set cluster_cells 0
foreach cells $cluster_rows {
    set width 0
    foreach {kind master} $cells {
        incr width [$master getWidth]
        incr cluster_cells
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster_rows] * round($row_height * $dbu)}]

# ------------------------------------------------------------------------------
# Rows, halos and occupied sites
# ------------------------------------------------------------------------------

# Row pieces by their lower edge, as the floorplan cut them round the halos
set pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $pieces]]

# Macros with their halos, and every cell already placed (the taps)
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isPlaced]} {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The port registers sit in the rows along the pin edges.
set band [expr {round($spare_port_band * $dbu)}]
set port_rows [list \
    [list [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]] \
    [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]] \
    [list [expr {[$core xMax] - $band}] [$core yMin] [$core xMax] [$core yMax]]]

proc overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# A row has room from x0 to x1 when one piece holds the span and no placed
# cell enters it. Its orientation is returned, or "".
proc row_room {bottom x0 x1} {
    if {![dict exists $::pieces $bottom]} {
        return ""
    }
    set orient ""
    foreach piece [dict get $::pieces $bottom] {
        lassign $piece start end piece_orient
        if {$start <= $x0 && $x1 <= $end} {
            set orient $piece_orient
        }
    }
    if {$orient ne "" && [dict exists $::occupied $bottom]} {
        foreach span [dict get $::occupied $bottom] {
            lassign $span start end
            if {$x0 < $end && $start < $x1} {
                return ""
            }
        }
    }
    return $orient
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns     [expr {int(ceil($core_width / ($spare_pitch * $dbu)))}]
set grid_rows   [expr {int(ceil($core_height / ($spare_pitch * $dbu)))}]
set pitch_x     [expr {$core_width / double($columns)}]
set pitch_y     [expr {$core_height / double($grid_rows)}]
set site_step   [[[lindex [$block getRows] 0] getSite] getWidth]
set search      [expr {round($spare_search * $dbu)}]

puts [format "Spare grid: %d x %d points, pitch %.2f x %.2f um, clusters of %d cells, %.3f x %.3f um" \
    $columns $grid_rows [microns $pitch_x] [microns $pitch_y] $cluster_cells \
    [microns $cluster_width] [microns $cluster_height]]

# The lowest row at or below the point's first row, nearest to centring the
# cluster on it, then the rows and sites round it, nearest first
proc cluster_place {centre_x centre_y} {
    set rows [llength $::cluster_rows]
    set first_y [expr {$centre_y - $::cluster_height / 2}]
    set start 0
    foreach bottom $::row_bottoms {
        if {$bottom <= $first_y} {
            set start [lsearch -exact $::row_bottoms $bottom]
        }
    }
    set first_x [expr {[$::core xMin] + ($centre_x - $::cluster_width / 2 - [$::core xMin]) \
                           / $::site_step * $::site_step}]
    set candidates {}
    set reach [expr {$::search / $::site_step}]
    foreach row_offset {0 1 -1 2 -2 3 -3} {
        set index [expr {$start + $row_offset}]
        if {$index < 0 || $index + $rows > [llength $::row_bottoms]} {
            continue
        }
        for {set step 0} {$step <= $reach} {incr step} {
            foreach sign [expr {$step ? {1 -1} : {1}}] {
                lappend candidates [list $index [expr {$first_x + $sign * $step * $::site_step}] \
                    [expr {abs($row_offset) * $::cluster_width + $step * $::site_step}]]
            }
        }
    }
    foreach candidate [lsort -integer -index 2 $candidates] {
        lassign $candidate index x0
        set x1 [expr {$x0 + $::cluster_width}]
        set y0 [lindex $::row_bottoms $index]
        set y1 [expr {$y0 + $::cluster_height}]
        if {[overlaps [list $x0 $y0 $x1 $y1] [concat $::keepouts $::port_rows]]} {
            continue
        }
        set orients {}
        for {set row 0} {$row < $rows} {incr row} {
            set orient [row_room [lindex $::row_bottoms [expr {$index + $row}]] $x0 $x1]
            if {$orient eq ""} {
                break
            }
            lappend orients $orient
        }
        if {[llength $orients] == $rows} {
            return [list $x0 $index $orients]
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set report [open $report_dir/spares.rpt w]
puts $report [format "%-14s %9s %9s %9s %9s  %s" Cluster "Point x" "Point y" "At x" "At y" Result]

set clusters 0
set dropped {}
set spare_area 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set name spare_r${row}_c${column}
        set centre_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set centre_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set point [list $centre_x $centre_y [expr {$centre_x + 1}] [expr {$centre_y + 1}]]
        if {[overlaps $point $keepouts]} {
            lappend dropped $name
            puts $report [format "%-14s %9.3f %9.3f %9s %9s  in a macro halo" $name \
                [microns $centre_x] [microns $centre_y] - -]
            continue
        }
        if {[overlaps $point $port_rows]} {
            lappend dropped $name
            puts $report [format "%-14s %9.3f %9.3f %9s %9s  in the port register rows" $name \
                [microns $centre_x] [microns $centre_y] - -]
            continue
        }
        set place [cluster_place $centre_x $centre_y]
        if {[llength $place] == 0} {
            error "spares: no free sites for $name within $spare_search um of its point"
        }
        lassign $place x0 index orients

        # Tie nets of the cluster
        set low [odb::dbNet_create $block ${name}_low]
        $low setSigType SIGNAL
        set high ""
        if {[info exists spare_high_nets] && $spare_high_nets} {
            set high [odb::dbNet_create $block ${name}_high]
            $high setSigType SIGNAL
        }

        set y0 [lindex $row_bottoms $index]
        foreach cells $cluster_rows orient $orients {
            set bottom [lindex $row_bottoms $index]
            set x $x0
            foreach {kind master} $cells {
                set inst [odb::dbInst_create $block $master ${name}_$kind]
                $inst setOrient $orient
                $inst setLocation $x $bottom
                $inst setPlacementStatus FIRM
                dict lappend occupied $bottom [list $x [expr {$x + [$master getWidth]}]]
                foreach term [$inst getITerms] {
                    set mterm [$term getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "INPUT"} {
                        $term connect $low
                    } elseif {[string match TIELO* [$master getName]]} {
                        $term connect $low
                    } elseif {$high ne "" && [string match TIEHI* [$master getName]]} {
                        $term connect $high
                    }
                }

                # A spare flop stays free of do-not-touch, which the tree
                # builder cannot pass.
                if {![string match flop* $kind]} {
                    $inst setDoNotTouch 1
                }
                set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
                incr x [$master getWidth]
            }
            incr index
        }
        $low setDoNotTouch 1
        if {$high ne ""} {
            $high setDoNotTouch 1
        }
        incr clusters
        puts $report [format "%-14s %9.3f %9.3f %9.3f %9.3f  placed" $name \
            [microns $centre_x] [microns $centre_y] [microns $x0] [microns $y0]]
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set spare_area [expr {$spare_area / ($dbu * $dbu)}]
set core_area  [expr {double($core_width) * $core_height / ($dbu * $dbu)}]
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set summary [format "Spares: %d clusters of %d cells, %d spares, %.1f um2 (%.2f%% of the core), %d points dropped, utilization %.2f%%" \
    $clusters $cluster_cells [expr {$clusters * $cluster_cells}] $spare_area [expr {100.0 * $spare_area / $core_area}] \
    [llength $dropped] [expr {100.0 * $cell_area / $core_area}]]
puts $report $summary
close $report
puts $summary

if {$clusters < $spare_cluster_minimum} {
    error "spares: $clusters clusters, fewer than $spare_cluster_minimum"
}

save_stage 3_taps.odb
