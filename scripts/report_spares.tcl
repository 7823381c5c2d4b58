# ==============================================================================
# report_spares.tcl    Spare cells by kind and their reach
# ==============================================================================

source flow/common.tcl

set report_file $report_dir/spare_figures.rpt
read_db $layout_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set kinds    [dict create]
set counts   [dict create]
set clusters [dict create]
set placed   0
set spares   0
set area     0.0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell] || [$master isBlock]} {
        continue
    }
    incr placed
    set name [$inst getName]
    if {[regexp {^(spare_r[0-9]+_c[0-9]+)_(.+)$} $name -> cluster kind]} {
        incr spares
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set area [expr {$area + $cell_area}]
        dict set kinds $kind $cell
        dict incr counts $kind
        dict lappend clusters $cluster [centre $inst]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            error "report_spares: $name is [$inst getPlacementStatus], not fixed"
        }
        continue
    }
    if {[regexp {^SDF} $cell]} {
        lappend registers $inst
    }
}
if {$spares == 0} {
    error "report_spares: no spare cells in $layout_dir/final.odb"
}

# Cluster centres
set centres {}
dict for {cluster points} $clusters {
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    lappend centres [list $cluster [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# The farthest register from its nearest cluster, by wire (Manhattan)
set worst 0.0
set worst_register ""
set worst_cluster ""
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest 1e30
    foreach entry $centres {
        lassign $entry cluster cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set near_cluster $cluster
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
        set worst_cluster $near_cluster
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Spare cells of $layout_dir/final.odb"
puts $report ""
puts $report [format "%-10s %-24s %7s" Kind Cell Count]
foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "%-10s %-24s %7d" $kind [dict get $kinds $kind] [dict get $counts $kind]]
}
puts $report ""
puts $report [format "Clusters              %d" [dict size $clusters]]
puts $report [format "Spare cells           %d of %d placed cells (%.2f%%)" $spares $placed [expr {100.0 * $spares / $placed}]]
puts $report [format "Spare area            %.1f um2" $area]
puts $report [format "Registers             %d" [llength $registers]]
puts $report [format "Farthest register     %.1f um (Manhattan) from %s, at %s" $worst $worst_cluster $worst_register]
close $report

set channel [open $report_file]
puts [read $channel]
close $channel
