# ==============================================================================
# picture.tcl    Picture of the placed layout
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/placed.def

# Display controls take effect only inside the viewer, so the view is drawn
# by a script that the viewer runs and then closes.
set view [join [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Nets/*" visible true} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Shape Types/*" visible true} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Shape Types/Routing/*" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {gui::set_display_controls "Misc/Detailed view" visible true} \
    "save_image -width $picture_width $layout_dir/layout_placed.png"] "\n"]
gui::show $view false
