# ==============================================================================
# picture_routed.tcl    Picture of the routed layout
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/final.def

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
    "save_image -width $picture_width $layout_dir/layout_routed.png"] "\n"]
gui::show $view false
