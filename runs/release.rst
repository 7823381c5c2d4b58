=================
Release 1.0
=================

1 Run
=====

A fresh clone of commit 7887cb6, with an empty home folder and no build
folder, was taken through ``make release`` on this machine (15 cores, the
layout and the sign-off on eight threads). The run took 30 min 17 s of wall
time. Its summary (``build/release/summary.txt``) is below.

.. code-block:: text

   Step               Result  Seconds  Last line
   signoff            PASS        929  signoff-checks: 0 failed, logs in build/signoff/own
   release-bars       PASS        805  SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   handoff            PASS         37  sueca_dsr_shift_tt.sdc  3038  e397aaa4579b554fbc2a5a37a0d404c15e4f7f3568f8f2ebbf5e93765eba9e6d  whole
   check-handoff      PASS         31  check-handoff: every check passed
   handoff-selftest   PASS         15  check-handoff-selftest: every fault found
   commit 7887cb6d37ee3b3b6e611040dee0d348a2fe4fad, 1817 s in all, 0 failed

The final DEF and GDS came out byte for byte as those of the layout first
built at commit d9d72cb, and the hand-off manifest that the run wrote is the
committed one, line for line.

2 Verdicts
==========

``make signoff`` (synthesis, layout to GDS, the whole sign-off in modes func
and shift at SS, TT and FF, the clock group report and the own checks):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Check                  Result Figure
   sign-off               PASS   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt-share             PASS   SLVT share 5.3%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 47.9%
   scan-chains            PASS   8 chains of 1126 to 1127 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 52.7 ps (slow func, clkbuf_sram_u_return_u_rb1_u_macro/A), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 811 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors

``signoff run signoff/sueca_dsr.toml --release`` on the same build:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The list of open items, ``signoff/pending``, is empty, so nothing was open.
Both runs gave the recorded figures: setup +45.2 ps at SS, hold +11.0 ps at FF
and +21.4 ps at SS, port register skew 22.5 ps, clock slew 31.6 ps at TT,
static drop 0.606% on VDD and 0.595% on VSS, 65.08 mW on the workload
(43.68 mW of it in the SRAMs, an estimate).

3 Hand-off
==========

``make check-handoff`` on the views that ``make handoff`` wrote:

.. code-block:: text

   check_handoff: PASS 17 files present, 1069 signal pins and 2 supply pins agree in 8 views
   check_handoff_sdc: PASS 6 constraint files read, source and name nothing outside build/handoff
   check_handoff_models: PASS func model ...func_ss.lib.tsv: 2 clocks, 359 inputs and 706 outputs have arcs or checks; 2 ports do not switch
   check_handoff_models: PASS func model ...func_ff.lib.tsv: 2 clocks, 359 inputs and 706 outputs have arcs or checks; 2 ports do not switch
   check_handoff_models: PASS shift model ...shift_ss.lib.tsv: 1 clocks, 360 inputs and 706 outputs have arcs or checks; 2 ports do not switch
   check_handoff_models: PASS shift model ...shift_ff.lib.tsv: 1 clocks, 360 inputs and 706 outputs have arcs or checks; 2 ports do not switch
   check_handoff_sdc: PASS func SS: 2127 port slacks; inputs change by -0.000 to +0.000 ps, outputs by -17.722 to -9.388 ps (allowed 0 to -40.029)
   check_handoff_sdc: PASS func TT: 2127 port slacks; inputs change by -0.000 to +0.000 ps, outputs by -12.955 to -6.692 ps (allowed 0 to -28.716)
   check_handoff_sdc: PASS func FF: 2127 port slacks; inputs change by -0.000 to +0.000 ps, outputs by -10.269 to -5.189 ps (allowed 0 to -23.547)
   check_handoff_sdc: PASS shift SS: 2132 port slacks; inputs change by +0.000 to +0.000 ps, outputs by -17.722 to -9.388 ps (allowed 0 to -39.741)
   check_handoff_sdc: PASS shift TT: 2132 port slacks; inputs change by -0.000 to +0.000 ps, outputs by -16.565 to -6.692 ps (allowed 0 to -28.452)
   check_handoff_sdc: PASS shift FF: 2132 port slacks; inputs change by -0.000 to +0.000 ps, outputs by -13.359 to -5.189 ps (allowed 0 to -22.455)
   handoff_manifest: PASS 15 views match runs/handoff_manifest.txt (layout commit cb0a150d838e); compared without a write date: none

``make check-handoff-selftest`` saw each check fail on a bad copy:

.. code-block:: text

   check_handoff: FAIL LEF lacks 1 of 1069 pins: res_credit
   check_handoff: FAIL build/handoff_work/selftest/absent_pins.txt is missing
   check_handoff_sdc: FAIL sueca_dsr_func_ss.sdc:149: 'source' reads outside the constraints: source /opt/signoff/sdc.tcl
   check_handoff_models: FAIL shift: input scan_en has no check and no arc
   check_handoff_sdc: FAIL func SS: input req_valid setup: 89.279 ps becomes 69.279 ps
   handoff_manifest: FAIL sueca_dsr.lef: manifest 171376 0f8ea526... whole, built 171376 ef8ea526... whole
   check-handoff-selftest: every fault found

The manifest's layout commit, cb0a150, is the last commit that changed a file
that the layout is built from: it added the release steps to the Makefile
and left the layout as it was at d9d72cb.

4 Not checked
=============

The N/A checks have nothing to judge: no frozen start, no committed views to
rebuild, no antenna rules in the kit, no hardened block and no project fault
list. The sign-off's notes that bound what it judged are listed in the
release notes, in the section on release 1.0 that lists what is known and
open: the SRAMs' typical-only views, DRC on a fifth of the die's windows, and
10 compare points of the RTL comparison settled by random cycles. No top level was built, so the views were read back only by
the block's own checks.
