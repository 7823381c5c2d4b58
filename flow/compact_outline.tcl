# ==============================================================================
# compact_outline.tcl    Outlines of the compact derivative by utilization
# ==============================================================================

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_slow_libraries
read_verilog $netlist_file
link_design $design_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Flip-flops count at the size of their scan twin, as in the floorplan.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr flops
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

set cluster_area 0.0
foreach row $spare_cluster_rows {
    foreach {kind cell} $row {
        set cluster_area [expr {$cluster_area + [area_of [$db findMaster ${cell}_$spare_flavour]]}]
    }
}

# The grid has a point every pitch or less each way. The base of release
# 1.4 kept 36 of its 70 points clear of halos and port rows, and the same
# share is assumed here, since the clusters are placed only after the macros.
set spare_share [expr {36.0 / 70.0}]

set report [open $report_dir/outlines.rpt w]
set header [format "Cells %.1f um2 (%d flip-flops at scan size), macros %.1f um2, cluster %.3f um2" \
    $cell_area $flops $macro_area $cluster_area]
puts $report $header
puts $header
set line [format "%-11s %6s %6s %9s %9s %9s %9s %10s %7s %8s %10s" \
    Utilization Rows Sites "Core w" "Core h" "Die w" "Die h" "Die um2" Aspect Clusters "Filled %"]
puts $report $line
puts $line

# ------------------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------------------

set outlines [dict create]
foreach utilization $compact_utilizations {
    set spares 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set area       [expr {($cell_area + $macro_area + $spares * $cluster_area) / $utilization}]
        set rows       [expr {round(sqrt($area / $core_aspect) / $row_height)}]
        set sites      [expr {round($area / ($rows * $row_height) / $site_width)}]
        set core_w     [expr {$sites * $site_width}]
        set core_h     [expr {$rows * $row_height}]
        set points     [expr {int(ceil($core_w / $spare_pitch)) * int(ceil($core_h / $spare_pitch))}]
        set spares     [expr {round($points * $spare_share)}]
    }
    set die_w  [expr {$core_w + 2 * $core_margin}]
    set die_h  [expr {$core_h + 2 * $core_margin}]
    set filled [expr {100.0 * ($cell_area + $macro_area + $spares * $cluster_area) / ($core_w * $core_h)}]
    set line [format "%-11s %6d %6d %9.3f %9.3f %9.3f %9.3f %10.1f %7.4f %8d %10.2f" \
        [format "%.1f%%" [expr {100 * $utilization}]] $rows $sites $core_w $core_h $die_w $die_h \
        [expr {$die_w * $die_h}] [expr {$die_w / $die_h}] $spares $filled]
    puts $report $line
    puts $line
    dict set outlines $utilization [list $rows $sites]
}
close $report

# ------------------------------------------------------------------------------
# Floorplan candidates
# ------------------------------------------------------------------------------

# Positions are lower-left corners in core coordinates, snapped up to the
# sites and the macro grid as the floorplan snaps them.
proc snapped {value step} {
    expr {ceil(($::core_margin + $value) / $step - 1e-6) * $step - $::core_margin}
}

set bank        [$db findMaster fakeram_256x128]
set buffer      [$db findMaster fakeram7_64x256]
set bank_w      [expr {double([$bank getWidth]) / $dbu}]
set bank_h      [expr {double([$bank getHeight]) / $dbu}]
set buffer_w    [expr {double([$buffer getWidth]) / $dbu}]
set buffer_h    [expr {double([$buffer getHeight]) / $dbu}]

# Bank row from east to west, as in release 1.0 but for the gap between B1
# and B2, whose backs face each other and which is closed to the halos
set row_gaps [list $compact_east_strip $compact_header_channel $compact_bank_channel \
                   [expr {2 * $macro_halo}] $compact_bank_channel]

set trial_dir build/compact/trials
file mkdir $trial_dir
set index [open $trial_dir/candidates.txt w]

foreach utilization $compact_utilizations {
    lassign [dict get $outlines $utilization] rows sites
    set core_w [expr {$sites * $site_width}]
    set core_h [expr {$rows * $row_height}]
    set die_w  [expr {$core_w + 2 * $core_margin}]
    set die_h  [expr {$core_h + 2 * $core_margin}]

    foreach {candidate buffers north_band adjustments band_density} $compact_candidates {
        set name ${candidate}_[string map {. {}} [format %.1f [expr {100 * $utilization}]]]

        # Bank row
        set bank_y [snapped [expr {$core_h - $north_band - $bank_h}] $macro_snap_y]
        set bank_y [expr {$bank_y + $bank_h > $core_h - $north_band + 1e-6 ? $bank_y - $macro_snap_y : $bank_y}]
        set x [expr {$core_w - [lindex $row_gaps 0] - $bank_w}]
        set banks [list header $x]
        foreach bank_name {bank3 bank2 bank1 bank0} gap [lrange $row_gaps 1 end] {
            set x [expr {$x - $gap - $bank_w}]
            lappend banks $bank_name $x
        }

        # Return buffer macros
        set stacked [expr {$buffers eq "west3" ? 3 : 2}]
        set places {}
        set y 0.0
        for {set macro 0} {$macro < $stacked} {incr macro} {
            set y [snapped $y $macro_snap_y]
            lappend places rb$macro 0.000 $y MY
            set top [expr {$y + $buffer_h}]
            set y [expr {$top + $macro_halo}]
        }
        set south_x {}
        if {$stacked == 2} {
            set south_x [snapped [expr {$buffer_w + 2 * $macro_halo + $compact_return_channel}] $macro_snap_x]
            lappend places rb2 $south_x [snapped 0.0 $macro_snap_y] R0
        }
        set fits [expr {$top <= $core_h + 1e-6 && $bank_y >= 0}]
        if {$stacked == 2} {
            set fits [expr {$fits && $bank_y >= $buffer_h + $macro_halo - 1e-6}]
        }
        if {!$fits} {
            puts $index [format "%-16s does not fit: return buffer column %.3f um, bank row %.3f um, core %.3f um" \
                $name $top [expr {$bank_y + $bank_h}] $core_h]
            continue
        }

        # Crossbar under the payload banks, clear of a south return buffer macro
        set bank0_x [lindex $banks end]
        set bank3_x [lindex $banks 3]
        set crossbar_x [expr {$south_x eq "" ? $bank0_x : max($bank0_x, $south_x + $buffer_w + $macro_halo)}]
        set crossbar [list $crossbar_x $compact_crossbar_floor [expr {$bank3_x + $bank_w}] \
                          [expr {$bank_y - $compact_crossbar_gap}]]

        # Scan pins scaled with the height of the die
        set scale [expr {$die_h / 166.320}]
        set scan_low  [expr {(1.08 + 20.0) * $scale - $core_margin}]
        set scan_high [expr {$scan_low + 120.0 * $scale}]

        set folder $trial_dir/$name
        file mkdir $folder
        set out [open $folder/settings.tcl w]
        puts $out "# Written by flow/compact_outline.tcl for the floorplan trial $name"
        puts $out "set layout_dir            $folder/layout"
        puts $out "set report_dir            $folder/layout/reports"
        puts $out "set target_utilization    $utilization"
        puts $out "set frozen_core_rows      $rows"
        puts $out "set frozen_core_sites     $sites"
        puts $out "set scan_pin_span         {[format %.3f $scan_low] [format %.3f $scan_high]}"
        puts $out "set pin_reference_def     $folder/pins.def"
        puts $out "set crossbar_region       {[lmap value $crossbar {format %.3f $value}]}"
        puts $out "set south_band_region     {[format %.3f [expr {$buffer_w + $macro_halo}]] 0.000 [format %.3f $core_w] [format %.3f [expr {$bank_y - $macro_halo}]]}"
        puts $out "set spare_cluster_minimum 1"
        puts $out "set band_max_density      $band_density"
        if {[llength $adjustments] > 0} {
            puts $out "set route_adjustments     {$adjustments}"
        }
        puts $out "set macro_places {"
        foreach {label x y orient} $places {
            puts $out [format "    %-7s fakeram7_64x256   %-24s %8.3f %8.3f    %s" $label "{rb_?[string index $label end](\[^0-9\]|\$)}" $x $y $orient]
        }
        foreach {label x} $banks {
            set pattern [expr {$label eq "header" ? "{header}" : "{bank_?[string index $label end](\[^0-9\]|\$)}"}]
            set orient [dict get {bank0 MY bank1 R0 bank2 MY bank3 R0 header R0} $label]
            puts $out [format "    %-7s fakeram_256x128   %-24s %8.3f %8.3f    %s" $label $pattern $x $bank_y $orient]
        }
        puts $out "}"
        close $out

        puts $index [format "%-16s die %.3f x %.3f um, bank row at %.3f, return buffers to %.3f" \
            $name $die_w $die_h $bank_y $top]
    }
}
close $index
puts [exec cat $trial_dir/candidates.txt]
