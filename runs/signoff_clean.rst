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

4 Run on the complete lock
==========================

A fresh clone of commit d935c98, with an empty home folder, was taken first
through ``.ci/run`` (5 passed, 0 failed, 5 min 29 s) and then through
``make signoff``, which built the clock tree, the routing, the ECO stage and
the GDS on the placement that the CI run had left, ran the whole sign-off and
the own checks, and printed the clock group report. That took 17 min 11 s.
The final DEF and GDS came out byte for byte as those judged in the run
recorded in ``runs/signoff.csv`` (commit c35e540). The lines below are from
its log.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   clock groups slow_func: port registers 259.9 to 293.0 ps, spread 33.1 ps (north 11.2, east 10.9, south 33.1), 21.7 ps at most from the core_clk mean of 271.3 ps
   clock groups fast_func: port registers 150.7 to 171.5 ps, spread 20.9 ps (north 10.5, east 7.5, south 20.9), 13.4 ps at most from the core_clk mean of 158.2 ps
   clock groups slow_func clock power: 3.66 mW

   Check                  Result Figure
   sign-off               PASS   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt-share             PASS   SLVT share 5.8%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 48.0%
   scan-chains            PASS   8 chains of 1126 to 1127 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 52.2 ps (slow func, clkbuf_leaf_7__10480_/A), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 867 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors

The mutant check names its one survivor, the control mutant 98 in the logic
of ``u_lane_decode.older_slot``, which the README lists as open. Hand-off
views were not part of this run.

5 Run on the shipped layout
===========================

A fresh clone of commit 9e819fa, with an empty home folder, was taken
through ``.ci/run`` (5 passed, 0 failed, 4 min 41 s) and then ``make
signoff`` (15 min 36 s), as in section 4. The final DEF and GDS came out byte
for byte as those of the run recorded in ``runs/signoff.csv`` (commit
d9d72cb). The lines below are from its log.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   clock groups slow_func: port registers 260.0 to 291.2 ps, spread 31.2 ps (north 9.7, east 11.6, south 31.2), 20.2 ps at most from the core_clk mean of 271.1 ps
   clock groups fast_func: port registers 150.9 to 170.7 ps, spread 19.8 ps (north 9.7, east 7.8, south 19.8), 12.6 ps at most from the core_clk mean of 158.2 ps
   clock groups slow_func clock power: 3.66 mW

   Check                  Result Figure
   sign-off               PASS   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt-share             PASS   SLVT share 5.3%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 47.9%
   scan-chains            PASS   8 chains of 1126 to 1127 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 52.7 ps (slow func, clkbuf_sram_u_return_u_rb1_u_macro/A), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 758 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors

The mutant check names the same survivor as in section 4. Hand-off views were
not part of this run.

