# ==============================================================================
# metal_cones.tcl    Cones and spares of the metal-only change
# ==============================================================================

source flow/common.tcl
source flow/metal_settings.tcl

read_slow_libraries
read_db $metal_start_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Flops whose names, without bus escapes, begin with one of the patterns
proc registers_matching {patterns} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [plain_name [$inst getName]]
        foreach pattern $patterns {
            if {[string match "[string map {[ \\[ ] \\]} $pattern]*" $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc bit_of {inst} {
    if {![regexp {\[([0-9]+)\]} [plain_name [$inst getName]] -> bit]} {
        error "metal: no bit index in [$inst getName]"
    }
    return $bit
}

set registers [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} \
    [registers_matching $metal_registers]]
if {[llength $registers] != $metal_register_bits} {
    error "metal: [llength $registers] registers match $metal_registers, not $metal_register_bits"
}
set compared {}
foreach inst [registers_matching $metal_compared] {
    lappend compared [plain_name [$inst getName]]
}
set compared [lsort -unique $compared]
if {[llength $compared] != 2 * $metal_register_bits} {
    error "metal: [llength $compared] registers match $metal_compared"
}
set qualifiers [registers_matching $metal_qualifier]
if {[llength $qualifiers] != 1} {
    error "metal: [llength $qualifiers] registers match $metal_qualifier"
}
set qualifier [lindex $qualifiers 0]

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc combinational_driver {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        return NULL
    }
    return $driver
}

# Registers and ports that a net depends on
set support_of [dict create]
proc support {net} {
    set name [$net getName]
    if {[dict exists $::support_of $name]} {
        return [dict get $::support_of $name]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set leaves [list "port $name"]
    } elseif {[[[$driver getInst] getMaster] isSequential]} {
        set leaves [list [plain_name [[$driver getInst] getName]]]
    } else {
        set leaves {}
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend leaves {*}[support [$term getNet]]
            }
        }
        set leaves [lsort -unique $leaves]
    }
    dict set ::support_of $name $leaves
    return $leaves
}

# Nets of the combinational fan-in of a net, the net included
proc cone_nets {net} {
    set seen [dict create [$net getName] $net]
    set work [list $net]
    while {[llength $work] > 0} {
        set work [lassign $work current]
        set driver [combinational_driver $current]
        if {$driver eq "NULL"} {
            continue
        }
        foreach term [[$driver getInst] getITerms] {
            set input [$term getNet]
            if {![$term isInputSignal] || $input eq "NULL" || [dict exists $seen [$input getName]]} {
                continue
            }
            dict set seen [$input getName] $input
            lappend work $input
        }
    }
    return $seen
}

# A net that reads every compared register carries the comparison
proc reads_comparison {net} {
    set leaves [support $net]
    foreach name $::compared {
        if {[lsearch -exact -sorted $leaves $name] < 0} {
            return 0
        }
    }
    return 1
}

set cones [dict create]
set data_nets [dict create]
foreach inst $registers {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        error "metal: [$inst getName] has no data net"
    }
    dict set data_nets [bit_of $inst] [$data getNet]
    dict set cones [bit_of $inst] [cone_nets [$data getNet]]
}

# Nets of the comparison in every cone, and of those the first: the one
# whose fan-in holds no other
set common {}
dict for {name net} [dict get $cones 0] {
    if {![reads_comparison $net]} {
        continue
    }
    set everywhere 1
    dict for {bit cone} $cones {
        if {![dict exists $cone $name]} {
            set everywhere 0
        }
    }
    if {$everywhere} {
        lappend common $net
    }
}
set first {}
foreach net $common {
    set upstream [cone_nets $net]
    set alone 1
    foreach other $common {
        if {$other ne $net && [dict exists $upstream [$other getName]]} {
            set alone 0
        }
    }
    if {$alone} {
        lappend first $net
    }
}
if {[llength $first] != 1} {
    error "metal: [llength $first] first comparison nets common to all cones: [lmap net $first {$net getName}]"
}
set cut [lindex $first 0]
set cut_name [$cut getName]

# Every cone must reach the comparison through the cut net alone, or the
# bit would need a qualified term of its own.
dict for {bit cone} $cones {
    if {![dict exists $cone $cut_name]} {
        error "metal: bit $bit does not pass through $cut_name and needs its own qualified term"
    }
    dict for {name net} $cone {
        if {$name ne $cut_name && [reads_comparison $net] && ![dict exists [cone_nets $net] $cut_name]} {
            error "metal: bit $bit reads the comparison through $name, beside $cut_name"
        }
    }
}

# ------------------------------------------------------------------------------
# Override of the comparison
# ------------------------------------------------------------------------------

# The write and the reset of the register join the comparison in the cut
# net's gate. That input, at 1, must set the cut net whatever the others
# hold, so the qualified net is cut AND (override OR qualifier).
proc pin_function {term} {
    set master [[$term getInst] getMaster]
    set pins [get_lib_pins [$master getName]/[[$term getMTerm] getName]]
    if {[llength $pins] == 0} {
        error "metal: no Liberty pin [$master getName]/[[$term getMTerm] getName]"
    }
    set function [get_property [lindex $pins 0] function]
    if {$function eq ""} {
        error "metal: no function on [$master getName]/[[$term getMTerm] getName]"
    }
    return $function
}

proc evaluate {function values} {
    set expression [string map {* && + || ! !} $function]
    dict for {pin value} $values {
        regsub -all "\\m${pin}\\M" $expression $value expression
    }
    if {[regexp {[A-Za-z]} $expression]} {
        error "metal: unresolved pins in $function"
    }
    expr $expression
}

set cut_driver [net_driver $cut]
set cut_gate   [$cut_driver getInst]
set cut_function [pin_function $cut_driver]
set override_pins {}
set other_pins {}
set override_nets [dict create]
foreach term [$cut_gate getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    set pin [[$term getMTerm] getName]
    set leaves [support [$term getNet]]
    set touches 0
    foreach name $compared {
        if {[lsearch -exact -sorted $leaves $name] >= 0} {
            set touches 1
        }
    }
    if {$touches} {
        lappend other_pins $pin
    } else {
        lappend override_pins $pin
        dict set override_nets [[$term getNet] getName] [$term getNet]
    }
}
if {[dict size $override_nets] != 1} {
    error "metal: $cut_name has [dict size $override_nets] inputs that do not read the comparison"
}
set override [lindex [dict values $override_nets] 0]
for {set code 0} {$code < (1 << [llength $other_pins])} {incr code} {
    set values [dict create]
    foreach pin $override_pins {
        dict set values $pin 1
    }
    foreach pin $other_pins index [lsearch -all $other_pins *] {
        dict set values $pin [expr {($code >> $index) & 1}]
    }
    if {![evaluate $cut_function $values]} {
        error "metal: [$override getName] at 1 does not set $cut_name ($cut_function)"
    }
}

# The inverted override is the input of the override's inverter, if it has one.
set override_inverted ""
set override_driver [combinational_driver $override]
if {$override_driver ne "NULL"} {
    set inputs {}
    foreach term [[$override_driver getInst] getITerms] {
        if {[$term isInputSignal]} {
            lappend inputs $term
        }
    }
    if {[llength $inputs] == 1} {
        set pin [[[lindex $inputs 0] getMTerm] getName]
        set function [pin_function $override_driver]
        if {[evaluate $function [dict create $pin 0]] && ![evaluate $function [dict create $pin 1]]} {
            set override_inverted [[[lindex $inputs 0] getNet] getName]
        }
    }
}

# The qualifier's inverted output, which is 1 while COUNT_EN is 0
set qualifier_term [$qualifier findITerm QN]
if {$qualifier_term eq "NULL" || [$qualifier_term getNet] eq "NULL"} {
    error "metal: [$qualifier getName] has no QN net"
}
set qualifier_inverted [[$qualifier_term getNet] getName]

# ------------------------------------------------------------------------------
# Spare cluster
# ------------------------------------------------------------------------------

# Spares by cluster and kind
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^(${metal_spare_prefix}r\[0-9\]+_c\[0-9\]+)_(.+)\$" [$inst getName] -> cluster kind]} {
        dict set clusters $cluster $kind $inst
    }
}

# A spare is free while every input is on its cluster's tie-low net and its
# output is open.
proc spare_free {cluster inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
            return 0
        }
        if {[$term isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set needed [list inverted gate]
if {$override_inverted eq ""} {
    lappend needed override
}

set points [lmap inst $registers {centre $inst}]
lappend points [centre $cut_gate]
set target_x 0
set target_y 0
foreach point $points {
    incr target_x [lindex $point 0]
    incr target_y [lindex $point 1]
}
set target [list [expr {$target_x / [llength $points]}] [expr {$target_y / [llength $points]}]]

set ranked {}
dict for {cluster cells} $clusters {
    set point [centre [dict get $cells [dict get $metal_cluster_cells gate]]]
    lappend ranked [list [distance $point $target] $cluster]
}
set chosen ""
foreach entry [lsort -integer -index 0 $ranked] {
    set cluster [lindex $entry 1]
    set usable 1
    foreach role $needed {
        set kind [dict get $metal_cluster_cells $role]
        if {![dict exists $clusters $cluster $kind] || ![spare_free $cluster [dict get $clusters $cluster $kind]]} {
            set usable 0
        }
    }
    if {$usable} {
        set chosen $cluster
        break
    }
}
if {$chosen eq ""} {
    error "metal: no cluster has a free [join $needed {, }]"
}

# ------------------------------------------------------------------------------
# Report and plan
# ------------------------------------------------------------------------------

set report [open $report_dir/cones.rpt w]
puts $report "Registers        $metal_registers ([llength $registers] flops)"
puts $report "Comparison reads [llength $compared] registers: [join $compared { }]"
puts $report "Qualifier        [plain_name [$qualifier getName]], inverted output net $qualifier_inverted"
puts $report ""
puts $report "Cut net          $cut_name, driven by [$cut_gate getName] ([[$cut_gate getMaster] getName])"
puts $report "Cut function     $cut_function"
puts $report "Override         [$override getName] on pins [join $override_pins { }], sets the cut net at 1"
puts $report "Override, low    [expr {$override_inverted eq {} ? {none: a spare inverter} : $override_inverted}]"
puts $report "Comparison nets common to all cones: [join [lmap net $common {$net getName}] { }]"
puts $report ""
puts $report [format "%-4s %-42s %-10s %6s %6s %6s  %s" Bit Register "Data net" Cells Nets Leaves "Cells from the cut net to D"]
dict for {bit cone} $cones {
    set cells [dict create]
    set after {}
    dict for {name net} $cone {
        set driver [combinational_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set gate [$driver getInst]
        dict set cells [$gate getName] 1
        if {$name ne $cut_name && [dict exists [cone_nets $net] $cut_name]} {
            lappend after "[$gate getName] ([string map {_ASAP7_75t {}} [[$gate getMaster] getName]])"
        }
    }
    set data [dict get $data_nets $bit]
    puts $report [format "%-4s %-42s %-10s %6d %6d %6d  %s" $bit [plain_name [[lindex $registers $bit] getName]] \
        [$data getName] [dict size $cells] [dict size $cone] [llength [support $data]] [join [lsort $after] {, }]]
}
puts $report ""
puts $report "Every cone passes through $cut_name, and reads the comparison through it alone."
puts $report ""
puts $report "Cluster          $chosen, [format %.1f [microns [distance [centre [dict get $clusters $chosen [dict get $metal_cluster_cells gate]]] $target]]] um from the mean of the registers and the cut gate"
puts $report [format "%-24s %-22s %10s %10s" Spare Master "Nearest um" "Farthest um"]
set used {}
foreach role $needed {
    set inst [dict get $clusters $chosen [dict get $metal_cluster_cells $role]]
    lappend used $role [$inst getName]
    set spans [lmap register $registers {microns [distance [centre $inst] [centre $register]]}]
    puts $report [format "%-24s %-22s %10.1f %10.1f" [$inst getName] [[$inst getMaster] getName] \
        [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
}
set total 0
dict for {cluster cells} $clusters {
    incr total [dict size $cells]
}
puts $report "Spares           $total in [dict size $clusters] clusters, [llength $needed] used, [expr {$total - [llength $needed]}] left"
close $report

set plan [open $layout_dir/metal_plan.tcl w]
puts $plan "# Written by flow/metal_cones.tcl from [file tail $metal_start_db] of the spare-cell base"
puts $plan [list set metal_cut $cut_name]
puts $plan [list set metal_override_inverted $override_inverted]
puts $plan [list set metal_override [$override getName]]
puts $plan [list set metal_qualifier_inverted $qualifier_inverted]
puts $plan [list set metal_cluster $chosen]
puts $plan [list set metal_spares $used]
close $plan
puts "metal: cut net $cut_name, cluster $chosen, spares [dict values $used]"
