===============================
Sign-off from a clean checkout
===============================

1 Run
=====

A fresh clone of commit 509208c, with an empty home folder and no build
folder, was taken through ``make signoff``: synthesis, the layout to GDS with
the ECO stage, the whole sign-off and the own checks. The run took 18 min
51 s of wall time on eight threads for the layout and the sign-off. The
layout came out byte for byte as the one recorded in runs/signoff.csv.

2 Results
=========

The sign-off and the own checks gave the lines below.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Check                  Result Figure
   sign-off               PASS   SIGNOFF PASS sueca_dsr: 29 passed
   slvt-share             PASS   SLVT share 6.1%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 48.1%
   scan-chains            PASS   8 chains of 1126 to 1127 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 50.7 ps (slow func), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 1002 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors

The main figures equal the recorded ones: setup +37.6 ps at SS, hold +9.3 ps
at FF, a static drop of 0.67%, 65.1 mW on the workload.

3 Not checked
=============

The N/A checks have nothing to judge here: no frozen start, no antenna rules
in the kit, no committed views to rebuild, no hardened block and no project
fault list. Hand-off views were not part of this run (``make handoff``).
