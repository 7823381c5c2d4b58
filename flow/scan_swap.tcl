# ==============================================================================
# scan_swap.tcl    Plain flops to scan flops
# ==============================================================================

source flow/common.tcl
open_stage 1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_term [$block findBTerm $scan_enable_port]
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    $scan_enable_term connect $scan_enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan flop has other pins than the plain one, so it is made anew under a
# temporary name, takes over the nets and then the name.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [string match spare_* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# ------------------------------------------------------------------------------
# Flops left without scan
# ------------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] \
            && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain] > 0} {
    error "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
}

puts "Scan swap: $swapped flops"

save_stage 2_scan_swap.odb
