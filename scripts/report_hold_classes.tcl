# ==============================================================================
# report_hold_classes.tcl    Hold slack and hold cells by path class
# ==============================================================================

source flow/common.tcl

# Inputs from make
if {[info exists ::env(LAYOUT_DB_DIR)]} { set layout_dir $::env(LAYOUT_DB_DIR) }
set db_file     [expr {[info exists ::env(HOLD_CLASSES_DB)] ? $::env(HOLD_CLASSES_DB) : "9_scan_order.odb"}]
set spef_files  [expr {[info exists ::env(HOLD_CLASSES_SPEF)] ? $::env(HOLD_CLASSES_SPEF) : ""}]
set report_file [expr {[info exists ::env(HOLD_CLASSES_REPORT)] ? $::env(HOLD_CLASSES_REPORT) \
    : "$layout_dir/reports/hold_classes.rpt"}]

foreach file [concat $layout_dir/$db_file $spef_files] {
    if {![file isfile $file]} {
        error "hold classes: $file does not exist"
    }
}
if {[llength $spef_files] > 2} {
    error "hold classes: give one SPEF for every scene, or one slow and one fast"
}

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

open_scenes $db_file

# Extracted wires are read before the constraints, as in the final report, so
# that the port budgets count from them. Estimates need the layer RC of the
# constraints step, so they follow it, as in the tree repair.
if {[llength $spef_files] == 1} {
    read_spef [lindex $spef_files 0]
} elseif {[llength $spef_files] == 2} {
    foreach scene $scene_names {
        set file [lindex $spef_files [string match fast_* $scene]]
        read_spef -corner $scene $file
    }
}
set ::clock_tree_built 1
load_scene_timing
if {[llength $spef_files] == 0} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    set parasitics [join $spef_files ", "]
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The walks trace every arc, so that they pass the clock gates and, in either
# mode, both inputs of the ring clock mux.
proc fanout_instances {pins} {
    set names {}
    foreach pin [get_fanout -from $pins -endpoints_only -trace_arcs all] {
        if {![get_property $pin is_port]} {
            lappend names [get_full_name [get_property $pin instance]]
        }
    }
    return [lsort -unique $names]
}

# A stage before the tree has no clock buffers, and its hold slack means
# nothing.
foreach port {core_clk ring_clk} {
    set buffers [lmap cell [get_fanout -from [get_ports $port] -only_cells -trace_arcs all] {
        expr {[get_full_name $cell] ne "" && [get_property $cell is_buffer] ? $cell : [continue]}
    }]
    if {[llength $buffers] == 0} {
        error "hold classes: $db_file has no clock tree on $port"
    }
}

set ring_registers [dict create]
foreach name [fanout_instances [get_ports ring_clk]] {
    dict set ring_registers $name 1
}

# A register behind nested gates belongs to the nearest one, which has the
# fewest registers, so the gates are visited from the largest down.
set gate_sets {}
foreach gate [get_cells -filter is_clock_gate *] {
    set behind [fanout_instances [get_pins -of_objects $gate -filter "direction == output"]]
    lappend gate_sets [list [llength $behind] [get_full_name $gate] $behind]
}
set gate_of [dict create]
foreach entry [lsort -integer -decreasing -index 0 $gate_sets] {
    foreach name [lindex $entry 2] {
        dict set gate_of $name [lindex $entry 1]
    }
}
if {[dict size $ring_registers] == 0 || [dict size $gate_of] == 0} {
    error "hold classes: the clock walk found no ring registers or no gated registers"
}

# ------------------------------------------------------------------------------
# SRAM pin groups
# ------------------------------------------------------------------------------

set pin_groups {
    address     addr_in*
    write_data  wd_in*
    write_mask  w_mask*
    enable      {we_in* ce_in*}
}

# A macro goes by its wrapper's name (u_bank_0 for u_bank_0.u_macro).
proc macro_label {cell} {
    regsub {\.[^.]+$} [get_full_name $cell] {} label
    return $label
}

# Every pin group that a macro has must show up as hold endpoints.
set macros [get_cells -filter is_memory *]
if {[llength $macros] == 0} {
    error "hold classes: no SRAM macro in $db_file"
}
set macro_names [lmap macro $macros { get_full_name $macro }]
set expected {}
set masks_found 0
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        foreach {group patterns} $pin_groups {
            foreach pattern $patterns {
                if {[string match $pattern [get_property $pin name]]} {
                    lappend expected "sram [macro_label $macro] $group"
                    if {$group eq "write_mask"} { set masks_found 1 }
                }
            }
        }
    }
}
set expected [lsort -unique $expected]

proc sram_group {pin_name} {
    foreach {group patterns} $::pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $pin_name]} {
                return $group
            }
        }
    }
    return other
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

proc port_class {name} {
    foreach {class patterns} {
        reset {core_rst_n ring_rst_n}
        req  {req_*}
        res  {res_*}
        wr   {wr_*}
        ring {ring_*}
        scan {scan_in* scan_en test_mode}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return "port $class"
            }
        }
    }
    return "port other"
}

proc register_side {name} {
    if {[dict exists $::ring_registers $name]} {
        return ring
    }
    return [expr {[dict exists $::gate_of $name] ? "gated" : "ungated"}]
}

# An SRAM input takes the class of its macro whatever launches it, because
# its 50 ps of hold is what sets the slack.
proc path_class {start end} {
    if {[get_property $end is_port]} {
        return "output ports"
    }
    set end_cell [get_property $end instance]
    if {[get_property $end_cell is_memory]} {
        return "sram [macro_label $end_cell] [sram_group [get_property $end name]]"
    }
    if {[get_property $start is_port]} {
        return [port_class [get_full_name $start]]
    }
    set start_cell [get_property $start instance]
    if {[get_property $start_cell is_memory]} {
        return "sram read data"
    }
    if {[get_property $end_cell is_clock_gate]} {
        return "clock gate enables"
    }
    if {![get_property $start_cell is_sequential] || ![get_property $end_cell is_sequential]} {
        return "other"
    }
    set pin [expr {[get_property $end name] eq "SI" ? "SI" : "D"}]
    set from [register_side [get_full_name $start_cell]]
    set to [register_side [get_full_name $end_cell]]
    if {$from eq "ring" && $to eq "ring"} {
        return "ring domain, $pin"
    }
    if {$from eq "ring" || $to eq "ring"} {
        return "across clock mux, $pin"
    }
    return "core $from->$to, $pin"
}

set class_order [concat {"port req" "port res" "port wr" "port ring" "port scan" "port reset" "port other"} \
    $expected {"sram read data"}]
foreach pair {ungated->ungated ungated->gated gated->ungated gated->gated} {
    lappend class_order "core $pair, D" "core $pair, SI"
}
lappend class_order "ring domain, D" "ring domain, SI" "across clock mux, D" "across clock mux, SI" \
    "clock gate enables" "output ports" "other"

# Class families that must have endpoints, by mode. A port class can lose
# every endpoint to worse register paths, so its ports need only be timed.
set required_common [concat {"core *" "ring domain, *" "output ports"} $expected]
set required(func)  $required_common
set required(shift) [concat $required_common {"across clock mux, *"}]
set timed_inputs {
    "port req"  req_*
    "port res"  res_*
    "port wr"   wr_*
    "port ring" ring_in_*
    "port scan" scan_in*
}

# ------------------------------------------------------------------------------
# Register clock arrivals
# ------------------------------------------------------------------------------

# Early and late arrival of the rising clock at each flip-flop and macro, by
# scene, in ps
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] is_clock_gate]} {
        continue
    }
    set name [get_full_name [get_property $pin instance]]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} {
                dict set arrivals $name $scene $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
}
if {[dict size $arrivals] == 0} {
    error "hold classes: no register has a propagated clock arrival"
}

# ------------------------------------------------------------------------------
# Worst hold path to each endpoint
# ------------------------------------------------------------------------------

# Each row holds slack, launch and capture clock arrival in ps. A register
# launches at its early clock arrival, and a port at its reference
# register's, which is where the port's own arrival starts.
set worst_of [dict create]
foreach scene $scene_names {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
        -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "hold classes: $scene has no hold paths"
    }
    set rows($scene) [dict create]
    foreach end $ends {
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set class [path_class $start_pin $end_pin]
        set slack [get_property $end slack]
        if {[get_property $start_pin is_port]} {
            set launch [get_property [lindex [get_property $end points] 0] arrival]
        } else {
            set launch [dict get $arrivals [get_full_name [get_property $start_pin instance]] $scene min]
        }
        set capture [sta::time_sta_ui [$end target_clk_delay]]
        dict lappend rows($scene) $class [list $slack $launch $capture]

        set name [get_full_name $end_pin]
        if {![dict exists $worst_of $name] || $slack < [lindex [dict get $worst_of $name] 0]} {
            dict set worst_of $name [list $slack $class]
        }
    }

    set mode [lindex [split $scene _] 1]
    foreach family $required($mode) {
        if {[llength [dict keys $rows($scene) $family]] == 0} {
            error "hold classes: no hold endpoint of class '$family' in $scene"
        }
    }
    foreach {class pattern} $timed_inputs {
        set ports [get_ports -quiet -filter "direction == input" $pattern]
        if {[llength $ports] == 0} {
            error "hold classes: input pattern '$pattern' matches nothing"
        }
        if {[llength [find_timing_paths -path_delay min -scenes $scene -from $ports]] == 0} {
            error "hold classes: the $pattern inputs have no hold path in $scene"
        }
        if {![dict exists $rows($scene) $class]} {
            dict set rows($scene) $class {}
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Mean clock arrival of the flip-flops of one domain, the macros left out
proc mean_arrival {scene side in_ring} {
    set values {}
    dict for {name times} $::arrivals {
        if {[dict exists $::ring_registers $name] == $in_ring && $name ni $::macro_names
                && [dict exists $times $scene]} {
            lappend values [dict get $times $scene $side]
        }
    }
    mean $values
}

# The report is written only once every part of it has run.
set lines [list "Hold by class in $db_file, parasitics from $parasitics" \
    "Slack in ps, near = 0 to 10 ps. Launch is the early clock arrival at the launching register,\
or the port's arrival, and capture the late one at the capturing pin. Skew is capture less launch over\
the failing endpoints."]
if {!$masks_found} {
    lappend lines "The SRAM macros have no write mask pins, so that group is absent."
}
set summary {}

set listed $class_order
foreach scene $scene_names {
    foreach class [lsort [dict keys $rows($scene)]] {
        if {$class ni $listed} {
            lappend listed $class
        }
    }
}
set row_format "%-44s %6s %6s %8s %10s %5s %8s %8s %8s %8s %8s"
foreach scene $scene_names {
    set means [lmap {label in_ring} {core_clk 0 ring 1} {
        format "%s flops %.1f early, %.1f late" $label [mean_arrival $scene min $in_ring] \
            [mean_arrival $scene max $in_ring]
    }]
    lappend lines "" [string repeat - 78] $scene [string repeat - 78] \
        "Mean clock arrival of the [join $means {, and of the }]." \
        [format $row_format class ends fail wns tns near launch capture cap_min cap_max skew]

    set total_fail 0
    set total_tns 0.0
    foreach class $listed {
        if {![dict exists $rows($scene) $class]} {
            continue
        }
        set slacks {}
        set launches {}
        set captures {}
        set skews {}
        set near 0
        set tns 0.0
        foreach row [dict get $rows($scene) $class] {
            lassign $row slack launch capture
            lappend slacks $slack
            lappend launches $launch
            lappend captures $capture
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                lappend skews [expr {$capture - $launch}]
            } elseif {$slack < 10} {
                incr near
            }
        }
        set fail [llength $skews]
        incr total_fail $fail
        if {[llength $slacks] == 0} {
            lappend lines [format $row_format $class 0 0 - - 0 - - - - -]
            continue
        }
        set total_tns [expr {$total_tns + $tns}]
        lappend lines [format $row_format $class [llength $slacks] $fail \
            [format %.1f [tcl::mathfunc::min {*}$slacks]] [format %.1f $tns] $near \
            [format %.1f [mean $launches]] [format %.1f [mean $captures]] \
            [format %.1f [tcl::mathfunc::min {*}$captures]] [format %.1f [tcl::mathfunc::max {*}$captures]] \
            [expr {$fail > 0 ? [format %.1f [mean $skews]] : "-"}]]
    }
    lappend summary [format "hold classes %s %s: %d failing endpoints, tns %.1f ps" $db_file $scene \
        $total_fail $total_tns]
}

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

# The walk passes buffers and other hold cells to the first pins that are
# neither. A pin that is no endpoint itself stands for the endpoints behind it.
proc served_pins {cell} {
    set pending [get_pins -of_objects $cell -filter "direction == output"]
    set seen [dict create]
    set sinks {}
    while {[llength $pending] > 0} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [get_property $load instance]
            set name [get_full_name $instance]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[string match hold* $name] || [get_property $instance is_buffer]} {
                lappend pending {*}[get_pins -of_objects $instance -filter "direction == output"]
            } else {
                lappend sinks $load
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend sinks $port
        }
    }
    return $sinks
}

set hold_cells [get_cells -quiet hold*]
lappend lines "" [string repeat - 78] "Hold cells" [string repeat - 78]
if {[llength $hold_cells] == 0} {
    lappend lines "$db_file holds no hold cells."
} else {
    # Leakage in W of every hold cell, from one power report per scene
    foreach scene {slow_func fast_func} {
        with_output_to_variable text { report_power -instances $hold_cells -scene $scene -digits 4 }
        set leakage($scene) [dict create]
        foreach line [split $text \n] {
            if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+(hold\S*)$} $line -> watts name]} {
                dict set leakage($scene) $name $watts
            }
        }
        if {[dict size $leakage($scene)] != [llength $hold_cells]} {
            error "hold classes: the power report of $scene lacks some hold cells"
        }
    }

    set served [dict create]
    set through_logic 0
    foreach cell $hold_cells {
        set classes {}
        foreach sink [served_pins $cell] {
            set name [get_full_name $sink]
            if {[dict exists $worst_of $name]} {
                lappend classes [lindex [dict get $worst_of $name] 1]
                continue
            }
            incr through_logic
            foreach end [get_fanout -from $sink -endpoints_only] {
                set end_name [get_full_name $end]
                if {[dict exists $worst_of $end_name]} {
                    lappend classes [lindex [dict get $worst_of $end_name] 1]
                }
            }
        }
        set classes [lsort -unique $classes]
        set key [expr {[llength $classes] == 0 ? "no timed sink" : [join $classes " + "]}]
        set name [get_full_name $cell]
        set leakage_slow [dict get $leakage(slow_func) $name]
        set leakage_fast [dict get $leakage(fast_func) $name]
        dict update served $key entry {
            lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0 0.0}}] count area slow fast
            set entry [list [incr count] [expr {$area + [get_property $cell area]}] \
                [expr {$slow + $leakage_slow}] [expr {$fast + $leakage_fast}]]
        }
    }

    lappend lines "Each cell counts under the class of the endpoints it serves, taken at the scene where\
each endpoint's hold slack is worst. A chain that serves several classes counts under all of them\
joined by +. Leakage is at the slow and the fast functional scene."
    lappend lines [format "%-44s %6s %10s %12s %12s" class cells area_um2 leak_ss_nW leak_ff_nW]
    set totals {0 0.0 0.0 0.0}
    set singles [lmap class $class_order { expr {[dict exists $served $class] ? $class : [continue]} }]
    set others [lsort [lmap key [dict keys $served] { expr {$key in $singles ? [continue] : $key} }]]
    foreach key [concat $singles $others] {
        lassign [dict get $served $key] count area slow fast
        lappend lines [format "%-44s %6d %10.2f %12.2f %12.2f" $key $count $area \
            [expr {$slow * 1e9}] [expr {$fast * 1e9}]]
        set totals [lmap total $totals value [list $count $area $slow $fast] { expr {$total + $value} }]
    }
    lassign $totals count area slow fast
    lappend lines [format "%-44s %6d %10.2f %12.2f %12.2f" total $count $area [expr {$slow * 1e9}] \
        [expr {$fast * 1e9}]]
    lappend lines "Sinks behind logic rather than at an endpoint: $through_logic"
    lappend summary [format "hold classes %s: %d hold cells, %.2f um2" $db_file $count $area]
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $summary \n]
puts "hold classes: report in $report_file"
