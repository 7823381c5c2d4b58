# ==============================================================================
# picture_eco_changes.tcl    Release 1.1 layout with the ECO's changes marked
# ==============================================================================

source flow/settings.tcl

set eco_def       $::env(ECO_PICTURE_DEF)
set change_lists  $::env(ECO_PICTURE_LISTS)
set picture_file  $::env(ECO_PICTURE_FILE)

# Wider than the flow's other pictures, so that a marker of 1.5 um still
# covers seven pixels.
set eco_picture_width  1200

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Style
# ------------------------------------------------------------------------------

# Sizes in um: a filled square on each cell, and for the rarest classes a
# frame around it. Later rows are drawn over earlier ones.
#   class        colour    square  frame  legend
set cell_styles {
    logic        #ff8c1a   1.5     0      "new logic"
    scan_flop    #3ddc4a   1.8     0      "scan flops"
    repair       #ffffff   1.8     0      "repair buffers"
    other        #b58cff   1.8     0      "unclassified cells"
    clock_gate   #ff2a2a   2.0     4.8    "clock gates"
    tap          #ff4dff   2.0     4.8    "taps"
}
#   list         colour    width   legend
set net_styles {
    changed      #ffe600   0.3     "changed nets"
    new          #00c8ff   0.3     "new nets"
}
set dimmed_colour      #2e2e2e
set macro_colour       #8c8c8c
set label_colour       #c8c8c8
set frame_width        0.5
set detail_frame_width 0.25
set macro_frame_width  0.4

# ------------------------------------------------------------------------------
# Marker layers
# ------------------------------------------------------------------------------

# The markers are special wires on routing layers made for the picture only,
# since the viewer draws those at full strength in the layer's own colour and
# blockages at half. The layers stack above the kit's, in the order made,
# and nothing is written back.
set marks [odb::dbNet_create $block eco_picture_marks]
$marks setSpecial
$marks setSigType SIGNAL
set marks_wire [odb::dbSWire_create $marks ROUTED]

proc marker_layer {name} {
    set layer [odb::dbTechLayer_create $::tech "eco_$name" ROUTING]
    if {$layer eq "NULL"} {
        error "cannot make the marker layer eco_$name"
    }
    return $layer
}

proc um_to_dbu {value} {
    expr {round($value * $::dbu)}
}

proc mark_box {layer x0 y0 x1 y1} {
    odb::dbSBox_create $::marks_wire $layer $x0 $y0 $x1 $y1 STRIPE
}

proc mark_square {layer x y size} {
    set half [um_to_dbu [expr {$size / 2.0}]]
    mark_box $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

proc mark_frame {layer x0 y0 x1 y1 width} {
    set thickness [um_to_dbu $width]
    mark_box $layer $x0 $y0 $x1 [expr {$y0 + $thickness}]
    mark_box $layer $x0 [expr {$y1 - $thickness}] $x1 $y1
    mark_box $layer $x0 $y0 [expr {$x0 + $thickness}] $y1
    mark_box $layer [expr {$x1 - $thickness}] $y0 $x1 $y1
}

# Rows of a list written by scripts/eco_changes.py, split at tabs so that
# the escaped brackets of bus names stay as the DEF writes them
proc read_rows {name} {
    set file_name [file join $::change_lists $name]
    if {![file readable $file_name]} {
        error "no change list $file_name"
    }
    set channel [open $file_name]
    set rows {}
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend rows [split $line \t]
        }
    }
    close $channel
    return $rows
}

set macro_layer [marker_layer macro]

# ------------------------------------------------------------------------------
# Changed and new nets
# ------------------------------------------------------------------------------

# In the picture of the die every segment of a net's routing is drawn at
# least this wide, which keeps a one-track wire visible at that scale. The
# detail picture draws the segments as routed.
set net_counts [dict create]
set path_itr   [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach {kind colour width legend} $net_styles {
    set layer [marker_layer ${kind}_net]
    set detail_layer [marker_layer ${kind}_net_wire]
    set least [um_to_dbu $width]
    set rows [read_rows nets_$kind.txt]
    foreach row $rows {
        set name [lindex $row 0]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of nets_$kind.txt is not in $eco_def"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "net $name of nets_$kind.txt has no routing in $eco_def"
        }
        $path_itr begin $wire
        while {[$path_itr getNextPath $wire_path]} {
            while {[$path_itr getNextShape $wire_shape]} {
                set shape [odb::dbWirePathShape_shape_get $wire_shape]
                if {![$shape isSegment]} {
                    continue
                }
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                mark_box $detail_layer $x0 $y0 $x1 $y1
                set grow_x [expr {max(0, $least - ($x1 - $x0)) / 2}]
                set grow_y [expr {max(0, $least - ($y1 - $y0)) / 2}]
                mark_box $layer [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] \
                    [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]
            }
        }
    }
    dict set net_counts $kind [llength $rows]
    puts "picture: [llength $rows] $legend"
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

# The picture of the die puts a square on each cell, since a cell is about
# one pixel high there. The detail picture draws each cell at its outline.
set cell_counts [dict create]
set centres_x {}
set centres_y {}
foreach {kind colour square frame legend} $cell_styles {
    set layer [marker_layer $kind]
    set rows [read_rows cells_$kind.txt]
    foreach row $rows {
        set name [lindex $row 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "cell $name of cells_$kind.txt is not in $eco_def"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend centres_x $x
        lappend centres_y $y
        mark_square $layer $x $y $square
        if {$frame > 0} {
            set half [um_to_dbu [expr {$frame / 2.0}]]
            mark_frame $layer [expr {$x - $half}] [expr {$y - $half}] \
                [expr {$x + $half}] [expr {$y + $half}] $frame_width
        }
    }
    dict set cell_counts $kind [llength $rows]
    puts "picture: [llength $rows] $legend"
}

foreach {kind colour square frame legend} $cell_styles {
    set layer [marker_layer ${kind}_cell]
    foreach row [read_rows cells_$kind.txt] {
        set box [[$block findInst [lindex $row 0]] getBBox]
        mark_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        if {$frame > 0} {
            set gap [um_to_dbu 1.0]
            mark_frame $layer [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}] $detail_frame_width
        }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Routing over the macros hides their own outline, so each is framed and
# named on top.
set macro_labels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    mark_frame $macro_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_frame_width
    set label [regsub {\.u_macro$} [$inst getName] ""]
    lappend macro_labels [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $label
}

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

# The legend stands in a strip below the die, three entries to a row, with
# each count from the lists.
set die        [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set column     [expr {($die_right - $die_left) / 3.0}]
set row_pitch  8.0
set swatch     3.0

set entries {}
foreach {kind colour square frame legend} $cell_styles {
    set count [dict get $cell_counts $kind]
    if {$kind eq "repair"} {
        set holds [llength [lsearch -all -index 0 -regexp [read_rows cells_repair.txt] {^hold\d+$}]]
        lappend entries $kind $colour $frame "repair: [expr {$count - $holds}] buffers, $holds hold cells"
    } elseif {$count > 0 || $kind ne "other"} {
        lappend entries $kind $colour $frame "$legend $count"
    }
}
foreach {kind colour width legend} $net_styles {
    set count [dict get $net_counts $kind]
    if {$kind eq "changed"} {
        set rewired [llength [lsearch -all -index 1 -exact [read_rows nets_changed.txt] connections]]
        lappend entries ${kind}_net $colour 0 "$legend $count ($rewired rewired)"
    } else {
        lappend entries ${kind}_net $colour 0 "$legend $count"
    }
}
lappend entries macro $macro_colour 0 "macros, with release 1.0 in dark grey"

set labels {}
set index 0
foreach {kind colour frame legend} $entries {
    set x [expr {$die_left + 2.0 + ($index % 3) * $column}]
    set y [expr {-8.0 - ($index / 3) * $row_pitch}]
    set layer [$tech findLayer eco_$kind]
    mark_square $layer [um_to_dbu [expr {$x + $swatch / 2}]] [um_to_dbu $y] $swatch
    if {$frame > 0} {
        set half [expr {$swatch / 2 + 1.0}]
        mark_frame $layer [um_to_dbu [expr {$x + $swatch / 2 - $half}]] [um_to_dbu [expr {$y - $half}]] \
            [um_to_dbu [expr {$x + $swatch / 2 + $half}]] [um_to_dbu [expr {$y + $half}]] $frame_width
    }
    lappend labels [expr {$x + $swatch + 2.0}] $y $label_colour $legend
    incr index
}

# Title and a 20 um scale bar on the last row
set bottom [expr {-8.0 - (($index + 2) / 3) * $row_pitch}]
set added [tcl::mathop::+ {*}[dict values $cell_counts]]
set routed [tcl::mathop::+ {*}[dict values $net_counts]]
lappend labels [expr {$die_left + 2.0}] $bottom $label_colour \
    "Release 1.1 stall counter ECO: $added cells added, $routed nets routed again, rarer classes on top"
set bar_right [expr {$die_right - 12.0}]
mark_box $macro_layer [um_to_dbu [expr {$bar_right - 20.0}]] [um_to_dbu [expr {$bottom - 0.5}]] \
    [um_to_dbu $bar_right] [um_to_dbu [expr {$bottom + 0.5}]]
lappend labels [expr {$bar_right + 2.0}] $bottom $label_colour "20 um"

set area [list [expr {$die_left - 4.0}] [expr {$bottom - 5.0}] [expr {$die_right + 4.0}] [expr {$die_top + 4.0}]]

# ------------------------------------------------------------------------------
# Detail
# ------------------------------------------------------------------------------

# The detail is a window of fixed size about the median new cell, which
# lies in the dense group and not between it and the few far cells.
set detail_width   50.0
set detail_height  38.0
proc median {values} {
    set sorted [lsort -integer $values]
    expr {[lindex $sorted [expr {[llength $sorted] / 2}]] / double($::dbu)}
}
proc window {centre size low high} {
    set start [expr {min(max($centre - $size / 2, $low), $high - $size)}]
    list $start [expr {$start + $size}]
}
lassign [window [median $centres_x] $detail_width $die_left $die_right] detail_left detail_right
lassign [window [median $centres_y] $detail_height [expr {[$die yMin] / double($dbu)}] $die_top] \
    detail_bottom detail_top
set detail_area [list $detail_left $detail_bottom $detail_right $detail_top]
set detail_file "[file rootname $picture_file]_detail.png"
set detail_title [list [expr {$detail_left + 1.0}] [expr {$detail_bottom + 1.5}] $label_colour \
    "Detail of the ECO, cells at their outline, colours as in the picture of the die"]

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

# Display controls take effect only inside the viewer, so the view is drawn
# by a script that the viewer runs and then closes.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Background" color "#000000"

    foreach layer [$::tech getLayers] {
        if {[$layer getType] in {ROUTING CUT} && ![string match eco_* [$layer getName]]} {
            gui::set_display_controls "Layers/[$layer getName]" color $::dimmed_colour
        }
    }
    gui::set_display_controls "Layers/eco_macro" color $::macro_colour
    foreach {kind colour width legend} $::net_styles {
        gui::set_display_controls "Layers/eco_${kind}_net" color $colour
        gui::set_display_controls "Layers/eco_${kind}_net_wire" color $colour
        gui::set_display_controls "Layers/eco_${kind}_net_wire" visible false
    }
    foreach {kind colour square frame legend} $::cell_styles {
        gui::set_display_controls "Layers/eco_$kind" color $colour
    }

    foreach {x y label} $::macro_labels {
        add_label -position [list $x $y] -anchor center -color $::macro_colour -size 8 $label
    }
    foreach {x y colour text} $::labels {
        add_label -position [list $x $y] -anchor "left center" -color $colour $text
    }
    foreach {kind colour square frame legend} $::cell_styles {
        gui::set_display_controls "Layers/eco_${kind}_cell" visible false
    }
    save_image -area $::area -width $::eco_picture_width $::picture_file

    gui::clear_labels
    foreach {kind colour width legend} $::net_styles {
        gui::set_display_controls "Layers/eco_${kind}_net" visible false
        gui::set_display_controls "Layers/eco_${kind}_net_wire" visible true
    }
    foreach {kind colour square frame legend} $::cell_styles {
        gui::set_display_controls "Layers/eco_$kind" visible false
        gui::set_display_controls "Layers/eco_${kind}_cell" visible true
        gui::set_display_controls "Layers/eco_${kind}_cell" color $colour
    }
    lassign $::detail_title x y colour text
    add_label -position [list $x $y] -anchor "left center" -color $colour $text
    save_image -area $::detail_area -width $::eco_picture_width $::detail_file
}
file delete $picture_file $detail_file
gui::show $view false

foreach file_name [list $picture_file $detail_file] {
    if {![file exists $file_name] || [file size $file_name] == 0} {
        error "the viewer wrote no picture $file_name"
    }
    puts "picture: $file_name"
}
