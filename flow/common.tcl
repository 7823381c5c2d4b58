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
