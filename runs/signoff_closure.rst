===================================
Sign-off against the complete lock
===================================

1 Run
=====

The locked limits now hold the frozen outline as a goal on die_area_um2
between 41,286 and 41,287 um2. They were copied into ``signoff/`` unchanged.
The layout of commit c35e540 (SRAM taps two stages up, scan order by clock
latency) was rebuilt from the floorplan with ``make layout backend`` and
judged by the whole sign-off in modes func and shift at SS, TT and FF:
``signoff run signoff/sueca_dsr.toml -j 8 --out build/signoff/full --record``.
The run took 15 minutes and renewed ``runs/signoff.csv``.

2 Results
=========

The verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable (record because the run
wrote the file). An excerpt of the report follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 335 s
   PASS  clocks       13 of 13 items passed, 740 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  power        4 of 4 items passed, 513 s
   PASS  drc          3 of 3 items passed, 890 s
   SIGNOFF PASS sueca_dsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS   0.045935 ns (at least 0), scan_in[4] to u_ring.in_data[18]$_DFF_P_/SI
   slack hold/func/FF    0.00933 ns (at least 0), u_crossbar.g_select[1].g_lane[2].half_reg$_DFF_P_/QN
                         to u_crossbar.g_select[1].g_lane[2].word_reg[23]$_DFF_P_/SI
   slack setup/shift/SS  3.8372 ns (at least 0), scan_en to u_beat_pipe.word_2[10]$_DFF_P_/SE
   slack hold/shift/FF   0.00933 ns (at least 0)
   goals die_area_um2/min  41287 (at least 41286)
   goals die_area_um2/max  41287 (at most 41287)
   clocks port_skew/func/SS/core_clk  0.023349 ns (at most 0.05), 0 of 976 port registers over
   clocks slew/func/TT   31.318 ps (at most 60), 0 of 9009 pins over
   ir drop/VDD 0.61143 %, drop/VSS 0.62557 % (at most 3)
   power total 65.17 mW on the run test=workload, mode func, corner TT

The main figures moved against the record of commit bddab94 as below.

=============================  ============  ============
Figure                         bddab94       c35e540
=============================  ============  ============
Setup WNS at SS (ps)           +37.6         +45.9
Hold WNS at FF (ps)            +9.3          +9.3
Hold WNS at SS (ps)            +24.0         +25.9
Port skew at SS (ps)           23.3          23.3
Clock skew (ps)                42.7          44.7
Clock slew at TT (ps)          32.0          31.3
Standard cells, placed         51,492        51,115
Cell area (um2)                7,721.7       7,700.4
Wire length (um)               604,982       614,978
Static drop VDD / VSS          0.56 / 0.67%  0.61 / 0.63%
Workload power (mW)            65.12         65.17
Die area (um2)                 41,286.9      41,286.9
=============================  ============  ============

The exceptions cover 162 endpoints against 158. The scan order now puts the
ring domain's flops of chain 4 among core flops by clock latency, and the
chains cross between ring flops and other flops 34 times against 24 (read
from ``scan_chains_ordered.txt``), so more scan inputs fall under the
core_clk and ring_clk exceptions. The endpoints were not traced one by one.

3 Not checked
=============

Antenna rules are not checked, because the kit has none. The SRAM timing and
power rest on their typical-only Liberty and are estimates.
