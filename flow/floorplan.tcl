# ==============================================================================
# floorplan.tcl    Die, rows, macros and pins
# ==============================================================================

source flow/common.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_slow_libraries
read_verilog $netlist_file
link_design $design_top

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_rows   [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_sites  [expr {round($core_area / ($core_rows * $row_height) / $site_width)}]

puts [format "Cells %.1f um2, macros %.1f um2, derived core %d rows x %d sites" \
    $cell_area $macro_area $core_rows $core_sites]

# The outline is frozen, so the derived size is only reported beside it.
set core_rows   $frozen_core_rows
set core_sites  $frozen_core_sites
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Frozen core %.3f x %.3f um (%d rows), utilization %.1f%%" \
    $core_width $core_height $core_rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

foreach {name master pattern x y orient} $macro_places {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances of $master match /$pattern/"
    }
    set inst [lindex $found 0]
    set snap_x [expr {round(($core_margin + $x) / $macro_snap_x) * $macro_snap_x}]
    set snap_y [expr {round(($core_margin + $y) / $macro_snap_y) * $macro_snap_y}]
    place_macro -macro_name [$inst getName] -location [list $snap_x $snap_y] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMax] > $dbu * ($core_margin + $core_width) || [$box yMax] > $dbu * ($core_margin + $core_height)} {
        error "macro $name ([$inst getName]) reaches past the core"
    }
    puts [format "Macro %-7s %-40s at %8.3f %8.3f %s" $name [$inst getName] $snap_x $snap_y $orient]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

place_pin -pin_name $clock_pin_north -layer $pin_layer_north \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Chain i enters and leaves at the i-th slot from the south, beside its band.
set scan_low  [lindex $scan_pin_span 0]
set scan_high [lindex $scan_pin_span 1]
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set y [expr {$core_margin + $scan_low + ($scan_high - $scan_low) * ($i + 0.5) / $scan_chain_count}]
    place_pin -pin_name "${scan_in_port}\[$i\]" -layer $pin_layer_east \
        -location [list $die_width $y] -force_to_die_boundary
    place_pin -pin_name "${scan_out_port}\[$i\]" -layer $pin_layer_east \
        -location [list $die_width [expr {$y + 1.0}]] -force_to_die_boundary
}

# Results leave in lane order from west to east, each lane's depth beside its
# stencil, with the return control at the west end by the return buffer.
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports $name*] {
        if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [get_full_name $port] -> index]} {
            lappend bits [list $index [get_full_name $port]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set depth_bits   [bus_bits res_depth]
set stencil_bits [bus_bits res_stencil]
set depth_width  [expr {[llength $depth_bits] / $result_lanes}]
set stencil_width [expr {[llength $stencil_bits] / $result_lanes}]
set south_order  [concat res_credit res_valid [bus_bits res_wave]]
for {set lane 0} {$lane < $result_lanes} {incr lane} {
    lappend south_order {*}[lrange $depth_bits [expr {$lane * $depth_width}] [expr {($lane + 1) * $depth_width - 1}]]
    lappend south_order {*}[lrange $stencil_bits [expr {$lane * $stencil_width}] [expr {($lane + 1) * $stencil_width - 1}]]
}
if {[llength $south_order] != [llength [get_ports $pins_south]]} {
    error "south pin order holds [llength $south_order] of [llength [get_ports $pins_south]] ports"
}
set south_pitch [expr {($die_width - 2 * $pin_corner_keepout) / [llength $south_order]}]
set x [expr {$pin_corner_keepout + $south_pitch / 2}]
foreach port $south_order {
    place_pin -pin_name $port -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

# place_pins chooses the north and east pins by the placement of the netlist.
# A speed grade takes them from the layout of release 1.0 instead, so that it
# replaces that block at the top unchanged.
proc reference_pins {def_file names} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set units [expr {[regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> per_um] ? double($per_um) : 0}]
    if {$units == 0} {
        error "$def_file has no distance units"
    }
    set shapes [dict create]
    foreach {entry name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
            {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;} $text] {
        dict set shapes $name [list $layer [expr {($x + ($x1 + $x2) / 2.0) / $units}] \
            [expr {($y + ($y1 + $y2) / 2.0) / $units}] [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
    }
    set pins {}
    foreach name $names {
        if {![dict exists $shapes $name]} {
            error "pin $name is not placed in $def_file"
        }
        lappend pins $name {*}[dict get $shapes $name]
    }
    return $pins
}

if {$pin_reference_def ne ""} {
    set reference_names [lmap port [concat [get_ports $pins_north] [get_ports $pins_east]] {get_full_name $port}]
    foreach {name layer x y width height} [reference_pins $pin_reference_def $reference_names] {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
    puts "Pins: [llength $reference_names] north and east pins as in $pin_reference_def"
} else {
    set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
    set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:*
    place_pins -hor_layers $pin_layer_east -ver_layers [lsort -unique [list $pin_layer_north $pin_layer_south]] \
        -corner_avoidance $pin_corner_keepout -exclude left:*
}

save_stage 1_floorplan.odb
