#!/usr/bin/env bash
# ==============================================================================
# check_placed_selftest.sh    Faulty cases of the placed design check
# ==============================================================================

set -u

run=${LAYOUT_RUN:?the layout command, as make gives it}
case_dir=${CHECK_CASE_DIR:-build/layout/selftest}
wrong=0
refused=0

mkdir -p "$case_dir"
$run tests/cases/placed_faults.tcl > "$case_dir/faults.log" 2>&1 || {
    tail -n 30 "$case_dir/faults.log"
    echo "check-placed-selftest: the faulty databases could not be made"
    exit 1
}

# A case passes only when the check exits non-zero, the named check fails
# with the expected message, and every other check passes.
expect_failure() {
    local name=$1 setting=$2 check=$3 pattern=$4
    local log=$case_dir/$name.log

    env "$setting" CHECK_REPORT="$case_dir/$name.rpt" $run flow/check_placed.tcl > "$log" 2>&1
    local status=$?
    local others
    others=$(grep "^check_placed: FAIL " "$log" | grep -v "^check_placed: FAIL $check: ")

    if [ "$status" -eq 0 ]; then
        echo "check-placed-selftest: $name was accepted"
    elif ! grep -Eq "^check_placed: FAIL $check: $pattern" "$log"; then
        tail -n 20 "$log"
        echo "check-placed-selftest: $name did not fail $check as expected"
    elif [ -n "$others" ]; then
        echo "$others"
        echo "check-placed-selftest: $name also failed other checks"
    else
        echo "check-placed-selftest: $name is refused by $check"
        refused=$((refused + 1))
        return
    fi
    wrong=$((wrong + 1))
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

expect_failure missing_port CHECK_FUNC_SDC=tests/cases/placed_missing_port.sdc \
    names/func "tests/cases/placed_missing_port.sdc: 'get_ports wr_mask\*' matches nothing"
expect_failure no_ring_clock CHECK_FUNC_SDC=tests/cases/placed_no_ring_clock.sdc \
    constrained/func "There are [0-9]+ unconstrained endpoints"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

expect_failure macro_off_rows CHECK_DB=$case_dir/macro_off_rows.odb \
    macros "u_bank_1.u_macro at [0-9.]+ [0-9.]+ um is off the sites of the rows"
expect_failure macro_halo CHECK_DB=$case_dir/macro_halo.odb \
    macros "u_bank_0.u_macro and u_bank_1.u_macro lie within the [0-9.]+ um halo"
expect_failure macro_outside CHECK_DB=$case_dir/macro_outside.odb \
    macros "u_bank_header.u_macro reaches outside the core"
expect_failure macro_loose CHECK_DB=$case_dir/macro_loose.odb \
    macros "u_bank_2.u_macro is PLACED, not fixed"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

expect_failure grid_cut CHECK_DB=$case_dir/grid_cut.odb \
    grid "VDD grid is broken"
expect_failure supply_open CHECK_DB=$case_dir/supply_open.odb \
    supply "1 of [0-9]+ supply terminals are on no supply net"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Only a spare flop's clock pin may be unclocked on a tie net, in either mode.
expect_failure flop_unclocked CHECK_DB=$case_dir/flop_unclocked.odb \
    "constrained/[a-z]*" "There (is|are) [0-9]+ unclocked register/latch pins?\. Not a spare clock pin on a tie net: 1,"

# The faulty databases take about 30 MB each.
if [ "$wrong" -eq 0 ]; then
    rm -f "$case_dir"/*.odb
fi
echo "check-placed-selftest: $refused refused for their own reason, $wrong wrong"
[ "$wrong" -eq 0 ]
