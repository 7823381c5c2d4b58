# ==============================================================================
# common.tcl    Shared steps of the layout stages
# ==============================================================================

source flow/settings.tcl

file mkdir $layout_dir $report_dir

proc read_slow_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc open_stage {db_file} {
    read_slow_libraries
    read_db $::layout_dir/$db_file
}

proc load_timing {} {
    read_sdc $::func_sdc_file
    source $::rc_script
}

proc save_stage {db_file} {
    write_db $::layout_dir/$db_file
}

# Scan twin of a plain flop master in the same threshold flavour, or "" for
# any other cell
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        return ${::scan_cell}_$flavour
    }
    return ""
}

# Slow and fast corners, each in the functional and the shift mode. Both
# corners share the SRAM views, which are typical only.
set scene_names {slow_func fast_func slow_shift fast_shift}

proc open_scenes {db_file} {
    foreach lib [lsort -unique [concat $::slow_libs $::fast_libs]] {
        read_liberty $lib
    }
    read_db $::layout_dir/$db_file
    set_mode func
    set_mode shift
    foreach mode {func shift} {
        define_scene slow_$mode -mode $mode -liberty $::slow_libs
        define_scene fast_$mode -mode $mode -liberty $::fast_libs
    }
}

proc load_scene_timing {} {
    read_sdc -mode func $::func_sdc_file
    read_sdc -mode shift $::shift_sdc_file
    source $::rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
}

# The clock slew aim, which the constraints leave out, binds repairs.
proc limit_clock_slew {} {
    foreach mode [get_modes] {
        set_mode [get_name $mode]
        set_max_transition $::clock_slew_target -clock_path [all_clocks]
    }
}

# Worst slack over every path group, of the given scenes or of all
proc worst_slack {delay {scenes {}}} {
    set options [expr {[llength $scenes] > 0 ? [list -scenes $scenes] : {}}]
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay {*}$options] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Worst and total negative slack and the failing endpoints of each scene,
# since the design-wide totals mix them
proc report_scenes {file_name} {
    set summary [open $file_name w]
    puts $summary [format "%-12s %-6s %10s %12s %10s" scene check wns_ps tns_ps failing]
    foreach scene $::scene_names {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                -slack_max 0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [get_property $end slack]}]
            }
            puts $summary [format "%-12s %-6s %10.1f %12.1f %10d" $scene $check \
                [worst_slack $delay $scene] $total [llength $ends]]
        }
    }
    close $summary
}

# The router's report of the violations it left, which must be empty
proc require_clean_route {report_file} {
    set channel [open $report_file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "detailed routing left violations, see $report_file"
    }
}
