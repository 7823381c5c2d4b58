=================
Release 1.4
=================

1 Runs
======

Release 1.4 is commit f62c761. A fresh clone of it, with an empty home
folder and no build folder, was taken through ``make release`` on this
machine (15 cores, the layout and the sign-off on eight threads) twice.

The first run stopped short. ``make signoff`` built and judged all five
releases and gave SIGNOFF PASS for each, with every own check passing, in
4,884 s. The release bars then gave SIGNOFF PASS for release 1.0 and 1.1,
and the sign-off of the grade stopped with the machine's disk full:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OSError: [Errno 28] No space left on device

Every hand-off step after it failed at once for the same reason, and the
run ended after 107 min 35 s with 15 steps failed. The disk held the clones
and build folders of earlier release runs. They were removed, which left
61 GB free, and the second run started from a new clone of the same
commit.

The second run took 165 min 31 s of wall time with no step failing. Its
summary (``build/release/summary.txt``) is below.

.. code-block:: text

   Step                 Result  Seconds  Last line
   signoff              PASS       5266  signoff-checks: 0 failed, logs in build/spare/own
   release-bars         PASS       4244  SIGNOFF PASS sueca_dsr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   handoff              PASS         35  sueca_dsr_shift_tt.sdc  3038  e397aaa4579b554fbc2a5a37a0d404c15e4f7f3568f8f2ebbf5e93765eba9e6d  whole
   check-handoff        PASS         30  check-handoff: every check passed
   handoff-selftest     PASS         15  check-handoff-selftest: every fault found
   eco-handoff          PASS         38  sueca_dsr_shift_tt.sdc  3038  f3d2be50ab64a16605c2e7894057b067ab5900fe6c072ea800509b250eeaf925  whole
   eco-check-handoff    PASS         31  check-handoff: every check passed
   grade-handoff        PASS         42  sueca_dsr_shift_tt.sdc  3038  8c2d420746da3dc4126a40eec90529cbe049329031d3ee3bb0b6bfb650fa56f2  whole
   grade-check-handoff  PASS         36  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   grade-selftest       PASS         20  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   lp-handoff           PASS         40  sueca_dsr_shift_tt.sdc  3038  5e86ed66d3af0f97b9f07bd8934f7110e27fe57889a8b7a893c819afbaa232dd  whole
   lp-check-handoff     PASS         34  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   lp-selftest          PASS         16  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   spare-handoff        PASS         37  sueca_dsr_shift_tt.sdc  3038  90efa561951cd134d59f3e59fb58907f4aa0fca2cf9795ce843a5b98f0689bef  whole
   spare-check-handoff  PASS         30  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   spare-selftest       PASS         17  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   commit f62c76118c4c99c213749b346e207a1f469c6c11, 9931 s in all, 0 failed

Every step passed. The five layouts came out byte for byte as recorded. The
GDS files have the SHA-256 of their manifests (release 1.0 2cf3178a...,
release 1.1 eb638da6..., the grade 50eb4efb..., release 1.3 d5713667...,
release 1.4 578b9f23...), and all 15 views of each match their manifest
line for line:

.. code-block:: text

   handoff_manifest: PASS 15 views match runs/handoff_manifest.txt (layout commit 957693e1aa8e); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_1.txt (layout commit 957693e1aa8e); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_2.txt (layout commit 957693e1aa8e); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_3.txt (layout commit 957693e1aa8e); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_4.txt (layout commit 8ecb56f3fefb); compared without a write date: none

2 Verdicts
==========

``make signoff`` judged the five configurations in turn, each with the
whole sign-off in modes func and shift at SS, TT and FF, matched against its
record in ``runs/signoff.csv``, and with the own checks. The release bars
(``signoff run CONFIG --release``) then judged each configuration again with
nothing allowed open. Both steps gave the same verdicts:

.. code-block:: text

   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure of the five matched its record; that of release 1.4
was taken at commit 14204d6. ``signoff/pending`` is empty. The figures of
the bench, from the release bars' runs:

.. code-block:: text

   Configuration    lines  branches  mutants, all  control  power      drop VDD
   sueca_dsr        100%   100%      100%          95%      65.07 mW   0.605%
   sueca_dsr_eco    100%   100%      100%          100%     64.92 mW   0.600%
   sueca_dsr_1100   100%   100%      100%          100%     70.90 mW   0.600%
   sueca_dsr_lp     100%   100%      100%          95%      51.53 mW   0.659%
   sueca_dsr_spare  100%   100%      100%          95%      51.72 mW   0.650%

The control survivor of releases 1.0, 1.3 and 1.4 is mutant 98 (the
older-slot choice of the lane decode), which the project's own proof covers
(run record "Proof of the older slot").

3 CI
====

CI (``.ci/run``, which runs ``make ci``) on a clean clone of commit
f62c761 with an empty home folder passed its 20 steps in 828 s, the three
steps of the spare-cell base (placement with the placed check's self-test,
equivalence and early sign-off) in 118 s of it.
