=================
Release 1.2.1
=================

1 Run
=====

A fresh clone of commit a39cefd, with an empty home folder and no build
folder, was taken through ``make release`` on this machine (15 cores, the
layout and the sign-off on eight threads; a CI run of the same commit shared
the machine for its first ten minutes). It built release 1.0, the ECO of
release 1.1 and the 1.1 GHz grade from committed files, judged all three,
ran the release bars on each of them and wrote and checked every hand-off.
The run took 94 min 36 s of wall time. Its summary
(``build/release/summary.txt``) is below.

.. code-block:: text

   Step                 Result  Seconds  Last line
   signoff              PASS       3118  signoff-checks: 0 failed, logs in build/grade/own
   release-bars         PASS       2336  SIGNOFF PASS sueca_dsr_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   handoff              PASS         33  sueca_dsr_shift_tt.sdc  3038  e397aaa4579b554fbc2a5a37a0d404c15e4f7f3568f8f2ebbf5e93765eba9e6d  whole
   check-handoff        PASS         30  check-handoff: every check passed
   handoff-selftest     PASS         14  check-handoff-selftest: every fault found
   eco-handoff          PASS         34  sueca_dsr_shift_tt.sdc  3038  f3d2be50ab64a16605c2e7894057b067ab5900fe6c072ea800509b250eeaf925  whole
   eco-check-handoff    PASS         29  check-handoff: every check passed
   grade-handoff        PASS         36  sueca_dsr_shift_tt.sdc  3038  8c2d420746da3dc4126a40eec90529cbe049329031d3ee3bb0b6bfb650fa56f2  whole
   grade-check-handoff  PASS         31  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   grade-selftest       PASS         15  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   commit a39cefd9a7d8602d828b62cfe03d9c3f06550238, 5676 s in all, 0 failed

Every step passed. The last line of the grade-selftest step is the fault
that its pin comparison must refuse.

The three layouts came out byte for byte as before. The GDS files have the
SHA-256 of their manifests (release 1.0 2cf3178a..., release 1.1
eb638da6..., the grade 50eb4efb...), and all 15 views of each match their
manifest line for line:

.. code-block:: text

   handoff_manifest: PASS 15 views match runs/handoff_manifest.txt (layout commit 3100bd1ecb3f); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_1.txt (layout commit 3100bd1ecb3f); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_2.txt (layout commit 0ffcf2a0c15a); compared without a write date: none

2 Verdicts
==========

``make signoff`` judged the three configurations in turn, each with the
whole sign-off in modes func and shift at SS, TT and FF, matched against its
record in ``runs/signoff.csv``, and with the own checks. The release bars
(``signoff run CONFIG --release``) then judged each configuration again with
nothing allowed open. Both steps gave the same verdicts:

.. code-block:: text

   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure of the three matched its record, taken at commit
2ddd399 for the figures that the bench moves (``runs/bench_1_2_1.rst``).
``signoff/pending`` is empty. The figures of the bench, from the release
bars' runs:

.. code-block:: text

   Configuration   lines       branches    mutants, all  control   power      drop VDD, VSS
   sueca_dsr       610 of 610  193 of 193  30 of 30      19 of 20  65.07 mW   0.605%, 0.595%
   sueca_dsr_eco   628 of 628  200 of 200  30 of 30      20 of 20  64.92 mW   0.600%, 0.590%
   sueca_dsr_1100  628 of 628  200 of 200  30 of 30      20 of 20  70.90 mW   0.600%, 0.499%

The grade's layout kept its figures: setup +14.3 ps and hold +8.2 ps at
909 ps, and the frozen ports, pins, pin order and outline of release 1.0.

The own checks of the three layouts all passed:

.. code-block:: text

   release 1.0
   slvt-share             PASS   SLVT share 5.3%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 47.9%
   scan-chains            PASS   8 chains of 1126 to 1127 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 52.7 ps (slow func, clkbuf_sram_u_return_u_rb1_u_macro/A), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 776 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 162 endpoints explained
   older-slot             PASS   cover PASS, 1 s

   release 1.1
   slvt-share             PASS   SLVT share 5.3%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 48.1%
   scan-chains            PASS   8 chains of 1126 to 1158 flops (2.8%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 56.3 ps (slow func, u_ring.u_stall.stall\[1\]$_SDFF_PP0_/CLK), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 497 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 162 endpoints explained
   older-slot             PASS   cover PASS, 1 s

   the 1.1 GHz grade
   slvt-share             PASS   SLVT share 6.0%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 47.9%
   scan-chains            PASS   8 chains of 1134 to 1135 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 54.5 ps (slow func, u_return.u_rb2.u_macro/clk), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 855 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 243 endpoints explained
   older-slot             PASS   cover PASS, 1 s

3 What the run does not show
============================

The run took the sign-off command's own checks and the project's own checks
as they stand. What each leaves out is listed in the release notes, in the
sections that list what is known and open: the SRAMs' typical-only views,
DRC on a fifth of the die's windows, compare points settled by random
cycles, and the bench of release 1.0, which checks CONFLICT_BEATS and
RB_HIGH_WATER within the read window and not at their edge. No top level was
built, so the views were read back only by the block's own checks.

CI on a clean clone of commit a39cefd with an empty home folder passed its
12 steps in 570 s.
