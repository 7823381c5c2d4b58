# ==============================================================================
# picture_metal.tcl    Cells round the metal-only change
# ==============================================================================

source flow/settings.tcl
source flow/metal_settings.tcl
source $layout_dir/metal_plan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $layout_dir/touched_nets.txt]
set nets [split [string trim [read $channel]] \n]
close $channel

# The window holds the spares used and every pin of the rerouted nets but
# those of the tie-low net, which stay in the cluster, with a margin.
set margin [expr {4 * $dbu}]
set boxes {}
foreach name [dict values $metal_spares] {
    lappend boxes [[$block findInst $name] getBBox]
}
foreach name $nets {
    foreach term [[$block findNet $name] getITerms] {
        lappend boxes [[$term getInst] getBBox]
    }
}
set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area  [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
    [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {expr {double($value) / $dbu}}]
puts "picture: window [lmap value $area {format %.1f $value}] um, [llength $nets] nets, [dict size $metal_spares] spares"

set channel [open $layout_dir/picture_window.txt w]
puts $channel $area
close $channel

set view [join [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Nets/*" visible false} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Shape Types/*" visible true} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    "save_image -area {$area} -width 1000 $layout_dir/layout_metal_cells.png"] "\n"]
gui::show $view false
