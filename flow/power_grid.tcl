# ==============================================================================
# power_grid.tcl    Rails, straps, macro grid and supply pins
# ==============================================================================

source flow/common.tcl
open_stage 3_taps.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M7 straps are the block's supply pins. Nothing is drawn above M7,
# since the GPU grid owns M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
    -offset $strap_m7_offset -spacing $strap_m7_spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts at the stock pitch of 66 nm break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via_m6_m7_cut_pitch $via_m6_m7_cut_pitch]

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the full width. Dense M5 straps
# over each macro pick them up and meet the core M6 straps. The grid's halo
# stays inside the row cut, or the last rail below a macro gets no via.
set sram_masters [lsort -unique [lmap {name master pattern x y orient} $macro_places {set master}]]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Static drop sources
# ------------------------------------------------------------------------------

# Each point is where a GPU M8 strap of the net crosses one of the block's
# M7 straps of the same net.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set sources [open $layout_dir/power_sources.toml w]
puts $sources "# Static drop sources: GPU M8 straps over the block's M7 supply pins"
puts $sources "# M8 pitch $gpu_m8_pitch um, VDD at $gpu_m8_vdd_offset um, VSS at $gpu_m8_vss_offset um\n"
puts $sources "\[power\]"
foreach net_name {VDD VSS} offset [list $gpu_m8_vdd_offset $gpu_m8_vss_offset] {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            for {set y $offset} {$y * $dbu < [$die yMax]} {set y [expr {$y + $gpu_m8_pitch}]} {
                if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "no $supply_pin_layer strap of $net_name meets the GPU M8 straps"
    }
    set rows {}
    foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
        lappend rows [format {["%s", %.3f, %.3f]} $supply_pin_layer {*}$point]
    }
    puts $sources "sources.$net_name = \[\n    [join $rows ",\n    "],\n\]"
    puts "Static drop sources: $net_name [llength $points] points"
}
close $sources

save_stage 4_power_grid.odb
