=================
Release 1.2
=================

1 Run
=====

A fresh clone of commit 62f1b7f, with an empty home folder and no build
folder, was taken through ``make release`` on this machine (15 cores, the
layout and the sign-off on eight threads; a CI run shared the machine for its
first ten minutes). It built release 1.0, the ECO of release 1.1 and the
1.1 GHz grade from committed files, judged all three, ran the release bars on
the grade and wrote and checked every hand-off. The run took 81 min 34 s of
wall time. Its summary (``build/release/summary.txt``) is below.

.. code-block:: text

   Step                 Result  Seconds  Last line
   signoff              FAIL       3701  signoff-checks: 0 failed, logs in build/grade/own
   release-bars         FAIL        893  SIGNOFF FAIL sueca_dsr_1100 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir; not applicable: antenna, rebuilt, levels, faults
   handoff              PASS         44  sueca_dsr_shift_tt.sdc  3038  e397aaa4579b554fbc2a5a37a0d404c15e4f7f3568f8f2ebbf5e93765eba9e6d  whole
   check-handoff        PASS         40  check-handoff: every check passed
   handoff-selftest     PASS         17  check-handoff-selftest: every fault found
   eco-handoff          PASS         42  sueca_dsr_shift_tt.sdc  3038  f3d2be50ab64a16605c2e7894057b067ab5900fe6c072ea800509b250eeaf925  whole
   eco-check-handoff    PASS         38  check-handoff: every check passed
   grade-handoff        PASS         52  sueca_dsr_shift_tt.sdc  3038  8c2d420746da3dc4126a40eec90529cbe049329031d3ee3bb0b6bfb650fa56f2  whole
   grade-check-handoff  PASS         44  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   grade-selftest       PASS         23  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   commit 62f1b7fa6d5f6040e8f42e4ad968f20741c25ce2, 4894 s in all, 2 failed

Two steps failed, both on the grade alone. The signoff step asks for SIGNOFF
PASS from each of the three configurations and got OPEN from the grade. The
release bars allow nothing open, so the same items count as failed there.
Release 1.0 and 1.1 passed everything. The last line of the grade-selftest
step is the fault that its pin comparison must refuse.

The release 1.0 and 1.1 layouts came out byte for byte as before: their GDS
files have the SHA-256 of their manifests, and all 15 views of each match
the manifests line for line. The grade's GDS
(50eb4efbcad71ba292b6f93a1d71a9d6273b1de9e6be93550e9e5ae0eb349331) equals
the one that its record was taken on, and so do its views:

.. code-block:: text

   handoff_manifest: PASS 15 views match runs/handoff_manifest.txt (layout commit 3100bd1ecb3f); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_1.txt (layout commit 3100bd1ecb3f); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_2.txt (layout commit 24727cdf823c); compared without a write date: none

2 Verdicts
==========

``make signoff`` judged the three configurations in turn, each with the
whole sign-off in modes func and shift at SS, TT and FF, matched against its
record in ``runs/signoff.csv``, and with the own checks:

.. code-block:: text

   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN sueca_dsr_1100 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/sueca_dsr_1100.toml --release`` on the same build:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 202 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  rtl          7 of 7 items passed, 348 s
   FAIL  bench        14 of 16 items passed, 132 s
   ERROR coverage     1 of 2 items passed, 127 s
   ERROR mutants      0 of 1 items passed, 178 s
   FAIL  power        3 of 4 items passed, 544 s
   ERROR ir           0 of 1 items passed, 544 s
   FAIL  gatesim      22 of 24 items passed, 634 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL sueca_dsr_1100 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir; not applicable: antenna, rebuilt, levels, faults

Every item that failed is one of the eight rows of ``signoff/pending``: the
frozen testbench runs ring_clk at 5.03 core periods, 4.572 ns at 909 ps,
and ``+test=stalls`` fails its own ring calibration there (design review G1,
run record "The 1.1 GHz grade", section 5). Every check of the grade's
layout passed, with the same figures as its record: setup +14.3 ps and hold
+8.2 ps at 909 ps, the frozen ports, pins, pin order and outline of release
1.0, and the rest.

The own checks of the three layouts all passed. Those of the grade:

.. code-block:: text

   sign-off               OPEN   SIGNOFF OPEN sueca_dsr_1100 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir; not applicable: antenna, rebuilt, levels, faults
   slvt-share             PASS   SLVT share 6.0%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 47.9%
   scan-chains            PASS   8 chains of 1134 to 1135 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 54.5 ps (slow func, u_return.u_rb2.u_macro/clk), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 744 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 243 endpoints explained
   older-slot             PASS   cover PASS, 1 s

``make grade-power`` and ``make grade-ir-estimate``, run afterwards on the
same build, read the same figures as the run record: 70.99 mW against 64.93
mW for release 1.1, 121.1 pJ against 121.7 pJ per wave, and a drop of
0.656% (VDD) and 0.646% (VSS) scaled from release 1.1.

3 Not covered
=============

The grade's testbench items, its power and its drop were not signed off, for
the reason above. The run took the sign-off command's own checks and the
project's own checks as they stand; what each leaves out is listed in the
release notes, section 5.5 (release 1.2, known and open).
