===================================
Sign-off against the complete lock
===================================

1 Runs
======

The locked limits now hold the frozen outline as a goal on die_area_um2
between 41,286 and 41,287 um2. They were copied into ``signoff/`` unchanged.
The layout was rebuilt from the floorplan with ``make layout backend`` and
judged by the whole sign-off in modes func and shift at SS, TT and FF with
``signoff run signoff/sueca_dsr.toml -j 8 --out build/signoff/full --record``,
twice: on the layout of commit c35e540 (SRAM taps two stages up, scan order
by clock latency) and on that of commit d9d72cb (two taps to an upper net,
tap buffer at the net), which ships. Each run took 15 minutes and renewed
``runs/signoff.csv``, which now holds the second.

2 Results
=========

Both verdicts were SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable (record because the run
wrote the file). An excerpt of the report of the second run follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 338 s
   PASS  power        4 of 4 items passed, 442 s
   PASS  clocks       13 of 13 items passed, 694 s
   PASS  drc          3 of 3 items passed, 808 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sueca_dsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS   0.045238 ns (at least 0), g_eval[2].u_eval.sum_1[3]$_DFF_P_/QN
                         to g_eval[2].u_eval.plane_sum[32]$_DFF_P_/D
   slack hold/func/FF    0.010965 ns (at least 0), u_collector.fin_slot$_DFF_P_/QN
                         to u_collector.assembly_stencil[255]$_DFFE_PP_/SI
   slack setup/shift/SS  3.8419 ns (at least 0), scan_en to u_beat_pipe.word_2[10]$_DFF_P_/SE
   slack hold/shift/FF   0.010965 ns (at least 0)
   goals die_area_um2/min  41287 (at least 41286)
   goals die_area_um2/max  41287 (at most 41287)
   clocks port_skew/func/SS/core_clk  0.021858 ns (at most 0.05), 0 of 976 port registers over
   clocks slew/func/TT   31.564 ps (at most 60), 0 of 9009 pins over
   ir drop/VDD 0.60571 %, drop/VSS 0.59529 % (at most 3)
   power total 65.08 mW on the run test=workload, mode func, corner TT

The main figures moved against the record of commit bddab94 as below.

=============================  ============  ============  ============
Figure                         bddab94       c35e540       d9d72cb
=============================  ============  ============  ============
Setup WNS at SS (ps)           +37.6         +45.9         +45.2
Hold WNS at FF (ps)            +9.3          +9.3          +11.0
Hold WNS at SS (ps)            +24.0         +25.9         +21.4
Port skew (ps)                 23.3          23.3          22.5
Clock skew (ps)                42.7          44.7          44.3
Clock slew at TT (ps)          32.0          31.3          31.6
Standard cells, placed         51,492        51,115        50,771
Cell area (um2)                7,721.7       7,700.4       7,678.2
Wire length (um)               604,982       614,978       612,874
Static drop VDD / VSS          0.56 / 0.67%  0.61 / 0.63%  0.61 / 0.60%
Workload power (mW)            65.12         65.17         65.08
Die area (um2)                 41,286.9      41,286.9      41,286.9
=============================  ============  ============  ============

The exceptions cover 162 endpoints against 158. The scan order now puts the
ring domain's flops of chain 4 among core flops by clock latency, and the
chains cross between ring flops and other flops 34 times against 24 (read
from ``scan_chains_ordered.txt`` of both new layouts), so more scan inputs fall
under the core_clk and ring_clk exceptions. The endpoints were not traced one
by one.

3 Not checked
=============

Antenna rules are not checked, because the kit has none. The SRAM timing and
power rest on their typical-only Liberty and are estimates.
