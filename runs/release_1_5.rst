=================
Release 1.5
=================

1 Runs
======

Release 1.5 is commit 3ad3a31. A fresh clone of it, with an empty home
folder and no build folder, was taken through ``make release`` on this
machine (15 cores, the layout and the sign-off on eight threads). The clones
and build folders of earlier release runs and CI checks were removed first,
which left 68 GB free; the run left a clone of 40 GB.

The run took 218 min 8 s of wall time with no step failing. Its summary
(``build/release/summary.txt``) is below.

.. code-block:: text

   Step                 Result  Seconds  Last line
   signoff              PASS       6914  signoff-checks: 0 failed, logs in build/metal/own
   release-bars         PASS       5639  SIGNOFF PASS sueca_dsr_metal: 31 passed; not applicable: antenna, rebuilt, levels
   handoff              PASS         39  sueca_dsr_shift_tt.sdc  3038  e397aaa4579b554fbc2a5a37a0d404c15e4f7f3568f8f2ebbf5e93765eba9e6d  whole
   check-handoff        PASS         38  check-handoff: every check passed
   handoff-selftest     PASS         20  check-handoff-selftest: every fault found
   eco-handoff          PASS         43  sueca_dsr_shift_tt.sdc  3038  f3d2be50ab64a16605c2e7894057b067ab5900fe6c072ea800509b250eeaf925  whole
   eco-check-handoff    PASS         38  check-handoff: every check passed
   grade-handoff        PASS         42  sueca_dsr_shift_tt.sdc  3038  8c2d420746da3dc4126a40eec90529cbe049329031d3ee3bb0b6bfb650fa56f2  whole
   grade-check-handoff  PASS         38  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   grade-selftest       PASS         16  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   lp-handoff           PASS         34  sueca_dsr_shift_tt.sdc  3038  5e86ed66d3af0f97b9f07bd8934f7110e27fe57889a8b7a893c819afbaa232dd  whole
   lp-check-handoff     PASS         31  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   lp-selftest          PASS         15  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   spare-handoff        PASS         38  sueca_dsr_shift_tt.sdc  3038  90efa561951cd134d59f3e59fb58907f4aa0fca2cf9795ce843a5b98f0689bef  whole
   spare-check-handoff  PASS         33  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   spare-selftest       PASS         19  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   metal-handoff        PASS         41  sueca_dsr_shift_tt.sdc  3038  90efa561951cd134d59f3e59fb58907f4aa0fca2cf9795ce843a5b98f0689bef  whole
   metal-check-handoff  PASS         34  check_same_pins: PASS 1071 LEF pins and the pin order equal those of the reference
   metal-selftest       PASS         16  check_same_pins: FAIL pin res_credit differs in direction, use, layer or shape
   commit 3ad3a314f48132f5958a1047946e9010e7b7145b, 13088 s in all, 0 failed

Every step passed. The six layouts came out byte for byte as recorded. The
GDS files have the SHA-256 of their manifests (release 1.0 2cf3178a...,
release 1.1 eb638da6..., the grade 50eb4efb..., release 1.3 d5713667...,
release 1.4 578b9f23..., release 1.5 0d74ca16...), and all 15 views of each
match their manifest line for line:

.. code-block:: text

   handoff_manifest: PASS 15 views match runs/handoff_manifest.txt (layout commit 957693e1aa8e); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_1.txt (layout commit 957693e1aa8e); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_2.txt (layout commit 957693e1aa8e); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_3.txt (layout commit 957693e1aa8e); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_4.txt (layout commit 8ecb56f3fefb); compared without a write date: none
   handoff_manifest: PASS 15 views match runs/handoff_manifest_1_5.txt (layout commit d412e459d625); compared without a write date: none

2 Verdicts
==========

``make signoff`` judged the six configurations in turn, each with the whole
sign-off in modes func and shift at SS, TT and FF, matched against its
record in ``runs/signoff.csv``, and with the own checks. The release bars
(``signoff run CONFIG --release``) then judged each configuration again with
nothing allowed open. Both steps gave the same verdicts:

.. code-block:: text

   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_metal: 31 passed; not applicable: antenna, rebuilt, levels

Every recorded figure of the six matched its record; that of release 1.5
was taken at commit c5e2aeb. Release 1.5 is the only configuration with
planted faults, and its faults check passed in both steps: the release 1.4
line and the early COUNT_EN each fail ``+test=stalls``. Its frozen check
found the ports, pins, pin order, outline, base layers and clock tree of
release 1.4 unchanged, with no cell added, removed, resized or moved and 6
nets rerouted. ``signoff/pending`` is empty. The figures of the bench, from
the release bars' runs:

.. code-block:: text

   Configuration    lines  branches  mutants, all  control  power      drop VDD
   sueca_dsr        100%   100%      100%          95%      65.07 mW   0.605%
   sueca_dsr_eco    100%   100%      100%          100%     64.92 mW   0.600%
   sueca_dsr_1100   100%   100%      100%          100%     70.90 mW   0.600%
   sueca_dsr_lp     100%   100%      100%          95%      51.53 mW   0.659%
   sueca_dsr_spare  100%   100%      100%          95%      51.72 mW   0.650%
   sueca_dsr_metal  100%   100%      100%          95%      51.72 mW   0.650%

The control survivor of releases 1.0, 1.3, 1.4 and 1.5 is mutant 98 (the
older-slot choice of the lane decode), which the project's own proof covers
(run record "Proof of the older slot").

3 CI
====

CI (``.ci/run``, which runs ``make ci``) on a clean clone of commit 425cba2,
whose build inputs are those of the release commit, with an empty home
folder, passed its 21 steps in 979 s. The step added for release 1.5 (the
lock, design and bench checks of its sign-off on the patched copy) took
58 s of it.

4 Before and after
==================

The table below sets the release run of release 1.5 beside that of release
1.4.

===========================  ====================  ====================
Figure                       Release 1.4 run       Release 1.5 run
===========================  ====================  ====================
Commit                       f62c761               3ad3a31
Configurations               5                     6
Wall time                    165 min 31 s          218 min 8 s
make signoff                 5,266 s               6,914 s
Release bars                 4,244 s               5,639 s
Steps failed                 0                     0
CI steps, time               20, 828 s             21, 979 s
===========================  ====================  ====================
