=================
Release 1.3
=================

1 Run
=====

A fresh clone of commit e769f8f, with an empty home folder and no build
folder, was taken through ``make release`` on this machine (15 cores, the
layout and the sign-off on eight threads). It built release 1.0, the ECO of
release 1.1, the 1.1 GHz grade and the low-power build of release 1.3 from
committed files, judged all four, ran the release bars on each of them and
wrote and checked every hand-off. The run took 120 min 47 s of wall time.
Its summary (``build/release/summary.txt``) is below.

.. code-block:: text

   Step                 Result  Seconds  Last line
   signoff              PASS       3890  signoff-checks: 0 failed, logs in build/lp/own
   release-bars         PASS       3037  SIGNOFF PASS sueca_dsr_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   handoff              PASS         39  sueca_dsr_shift_tt.sdc  3038  e397aaa4579b554fbc2a5a37a0d404c15e4f7f3568f8f2ebbf5e93765eba9e6d  whole
   check-handoff        PASS         40  check-handoff: every check passed
   handoff-selftest     PASS         18  check-handoff-selftest: every fault found
   eco-handoff          PASS         34  sueca_dsr_shift_tt.sdc  3038  f3d2be50ab64a16605c2e7894057b067ab5900fe6c072ea800509b250eeaf925  whole
   eco-check-handoff    PASS         28  check-handoff: every check passed
   grade-handoff        PASS         34  sueca_dsr_shift_tt.sdc  3038  8c2d420746da3dc4126a40eec90529cbe049329031d3ee3bb0b6bfb650fa56f2  whole
   grade-check-handoff  PASS         33  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   grade-selftest       PASS         17  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   lp-handoff           PASS         35  sueca_dsr_shift_tt.sdc  3038  5e86ed66d3af0f97b9f07bd8934f7110e27fe57889a8b7a893c819afbaa232dd  whole
   lp-check-handoff     PASS         28  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   lp-selftest          PASS         14  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   commit e769f8f247a009b9af9d93a800097ca5ea0f22d8, 7247 s in all, 0 failed

Every step passed. The last line of each self-test step is the fault that
its pin comparison must refuse.

The four layouts came out byte for byte as recorded. The GDS files have the
SHA-256 of their manifests (release 1.0 2cf3178a..., release 1.1
eb638da6..., the grade 50eb4efb..., release 1.3 d5713667...), and all 15
views of each match their manifest line for line:

.. code-block:: text

   handoff_manifest: PASS 15 views match runs/handoff_manifest.txt (layout commit a12227a494ab); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_1.txt (layout commit a12227a494ab); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_2.txt (layout commit a12227a494ab); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_3.txt (layout commit a12227a494ab); compared without a write date: none

2 Verdicts
==========

``make signoff`` judged the four configurations in turn, each with the
whole sign-off in modes func and shift at SS, TT and FF, matched against its
record in ``runs/signoff.csv``, and with the own checks. The release bars
(``signoff run CONFIG --release``) then judged each configuration again with
nothing allowed open. Both steps gave the same verdicts:

.. code-block:: text

   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure of the four matched its record; that of release 1.3
was taken at commit a12227a. ``signoff/pending`` is empty. The figures of
the bench, from the release bars' runs:

.. code-block:: text

   Configuration   lines       branches    mutants, all  control   power      drop VDD, VSS
   sueca_dsr       610 of 610  193 of 193  30 of 30      19 of 20  65.07 mW   0.605%, 0.595%
   sueca_dsr_eco   628 of 628  200 of 200  30 of 30      20 of 20  64.92 mW   0.600%, 0.590%
   sueca_dsr_1100  628 of 628  200 of 200  30 of 30      20 of 20  70.90 mW   0.600%, 0.499%
   sueca_dsr_lp    628 of 628  200 of 200  30 of 30      19 of 20  51.53 mW   0.659%, 0.496%

In release 1.3's mutant runs one mutant at the SE pin of a macro gate was
set aside by the sign-off's rule and redrawn, and control mutant 98 (the
older-slot choice of the lane decode) survived, as in release 1.0; the
project's own proof covers it (run record "Release 1.3: low-power build",
section 6). Release 1.3 kept its figures: setup +52.0 ps and hold +8.0 ps,
51.53 mW over the whole workload, and the frozen ports, pins, pin order and
outline of release 1.0.

The own checks of the four layouts all passed:

.. code-block:: text

   release 1.0
   slvt-share             PASS   SLVT share 5.3%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 47.9%
   scan-chains            PASS   8 chains of 1126 to 1127 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 52.7 ps (slow func, clkbuf_sram_u_return_u_rb1_u_macro/A), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 753 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 162 endpoints explained
   older-slot             PASS   cover PASS, 1 s

   release 1.1
   slvt-share             PASS   SLVT share 5.3%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 48.1%
   scan-chains            PASS   8 chains of 1126 to 1158 flops (2.8%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 56.3 ps (slow func, u_ring.u_stall.stall\[1\]$_SDFF_PP0_/CLK), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 527 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 162 endpoints explained
   older-slot             PASS   cover PASS, 1 s

   the 1.1 GHz grade
   slvt-share             PASS   SLVT share 6.0%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 47.9%
   scan-chains            PASS   8 chains of 1134 to 1135 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 54.5 ps (slow func, u_return.u_rb2.u_macro/clk), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 588 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 243 endpoints explained
   older-slot             PASS   cover PASS, 1 s

   release 1.3
   slvt-share             PASS   SLVT share 4.9%, limit 35%
   utilization            PASS   start 47.0% (target 46% +- 2), final 47.6%
   scan-chains            PASS   8 chains of 1134 to 1135 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 58.4 ps (slow func, clkbuf_leaf_5__10487_/A), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 662 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 162 endpoints explained
   older-slot             PASS   cover PASS, 0 s

3 What the run does not show
============================

The run took the sign-off command's own checks and the project's own checks
as they stand. What each leaves out is listed in the release notes, in the
sections that list what is known and open: the SRAMs' typical-only views,
on which release 1.3's saving rests, DRC on a fifth of the die's windows,
compare points settled by random cycles, and release 1.3's control mutant
that the sign-off leaves undecided. No top level was built, so the views
were read back only by the block's own checks.

CI on a clean clone of commit 7076569, whose build inputs are those of
e769f8f, with an empty home folder passed its 17 steps in 745 s.
