# ==============================================================================
# picture_routed.tcl    Picture of the routed layout
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/final.def

set picture_file    $layout_dir/layout_routed.png
set picture_options [list -width $picture_width]
set highlight       {}

# Where make names cells to highlight, the picture shows the die alone at
# the width that make gives, so that a later step can mark places by um.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    set picture_file    $::env(PICTURE_FILE)
    set picture_options [list -area $area -width $::env(PICTURE_WIDTH)]
    set highlight       "select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0"
}

# The viewer draws the routing of the signal layers and the macros. Fill,
# taps and the supply nets are left out, since they hide the wires.
set view [join [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Nets/*" visible true} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Shape Types/*" visible true} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    $highlight \
    "save_image $picture_options $picture_file"] "\n"]
gui::show $view false
