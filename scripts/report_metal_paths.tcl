# ==============================================================================
# report_metal_paths.tcl    Timing of the metal-only change's paths
# ==============================================================================

# One corner a session: PATHS_CORNER (slow or fast), PATHS_DB, PATHS_SPEF
# and PATHS_REPORT from make. The change's gates are found by PATHS_GATES,
# which is empty on the base.
source flow/common.tcl

foreach name {PATHS_CORNER PATHS_DB PATHS_SPEF PATHS_REPORT} {
    if {![info exists ::env($name)]} {
        error "metal paths: $name is not set"
    }
}
foreach file [list $::env(PATHS_DB) $::env(PATHS_SPEF)] {
    if {![file isfile $file]} {
        error "metal paths: $file does not exist"
    }
}
set corner $::env(PATHS_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]

foreach lib $libs {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc_file

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-44s %10s  %s" "Paths ($corner, $delay)" "Slack ps" "Startpoint to endpoint"]

proc worst {label args} {
    set paths [find_timing_paths -path_delay $::delay {*}$args]
    if {[llength $paths] == 0} {
        error "metal paths: no path for $label"
    }
    set path [lindex $paths 0]
    puts $::report [format "%-44s %10.1f  %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set registers [get_pins {u_ring.high_water*/D}]
worst "into the high_water flops" -to $registers

# COUNT_EN reaches the register only through the change.
if {$::env(PATHS_GATES) ne ""} {
    worst "from ctrl[0] into the high_water flops" -from [get_cells {u_ring.ctrl[0]*}] -to $registers
    foreach gate $::env(PATHS_GATES) {
        worst "through $gate" -through [get_pins $gate/Y]
    }
}
worst "whole design" -group_path_count 1
close $report
puts "metal paths: [file tail $::env(PATHS_REPORT)] written"
