=====================
The 1.1 GHz grade
=====================

The 1.1 GHz grade is the function of release 1.1, the frozen RTL with
``eco/stall_counters_rtl.patch`` applied, implemented anew from synthesis to
GDS with core_clk at 909 ps. Everything else keeps the limits of the 1.0 GHz
block, and the ports, pins, pin order and outline of release 1.0. This record
gives where release 1.1 stood at 909 ps, the plan drawn from that, each run
that decided something, and the sign-off of the grade. Figures that contain
an SRAM rest on its typical-only Liberty and are estimates.

1 Release 1.1 at 909 ps
=======================

The routed release 1.1 layout was timed at SS with the grade's constraints
and the sign-off's own extraction of that layout (``make grade-baseline``,
commit a04b840, one timer session). The failing endpoints fall into the
classes below. For the worst path of each class the cell delay is split by
threshold voltage, the net delay is pin to pin (the load of a wire shows in
its driver's cell delay), and the skew is the launch clock latency less the
capture latency.

.. code-block:: text

   Setup endpoints under 0 ps of release 1.1 at 909 ps: 207, 207 failing, TNS -2555.7 ps

   Class                              Count     WNS      TNS     SLVT    LVT    RVT   SRAM    net   skew
   port paths                            53   -35.5   -446.4       44      0    150      0      6      -
   SRAM read                              0       -        -
   header-to-payload address              0       -        -
   SRAM address and setup                 8   -21.4    -84.9      441    208      0      0     21    112
   clock gating                           0       -        -
   plane evaluator carry-save tree       80   -46.1  -1012.7      644    136      0      0      3     47
   crossbar wires                        41   -36.4   -692.9      530    180     51      0      3     49
   ring node counters                    10   -25.6   -160.6      607    139     35      0      5     22
   intake and lane decode                15   -20.2   -158.3      160    343    225      0      7     47

The worst port path runs from req_valid to the intake through an input
buffer, two hold buffers and three gates (150 ps of RVT), against the 229 ps
that the request interface leaves inside the block. The evaluator's worst
path is its final add from ``sum_1`` to ``plane_sum``, a ripple of full
adders that repair had already made 82% SLVT, launched 47 ps after its
capture. The crossbar's worst path is a select stage of 761 ps of cells with
49 ps of skew. The header bank's address misses because that SRAM is clocked
112 ps before the lane decode register that drives it. The SRAM read, the
header-to-payload address and the clock gates have no failing endpoint.

The planned budgets of both clocks, derived from this table, are in the
specification, section 14.2.

2 Plan
======

The release 1.1 netlist was built for 1000 ps and its critical stages were
already mostly SLVT, so a swap of threshold voltages on that layout cannot
find 46 ps. The grade is built anew by the flow of release 1.0, in
``build/grade``, with the figures that the clock bears on stated in
``flow/grade_1100.tcl`` and the period in
``constraints/sueca_dsr_1100_func.sdc``.

* Synthesis maps the patched copy against 909 ps to RVT, LVT and SLVT. It
  rebuilds the evaluator's final add and the crossbar select for the shorter
  clock and spends SLVT where the estimate needs it. The synthesis estimate
  meets 909 ps with 43,572 cells, 1,504 of them SLVT (3.5%), against 41,952
  cells and 950 SLVT (2.3%) at 1000 ps.
* The floorplan keeps the outline, the macro places and the crossbar region
  of release 1.0. The evaluators and the crossbar already lie between the
  banks they read and the collector they feed, and no path of section 1 calls
  for a macro move. The north and east pins are read from the placed release
  1.0 layout, because place_pins would choose them anew from the grade's
  placement.
* The clock tree keeps its 30 ps skew target, LVT buffers and the 50 ps slew
  aim at SS, which hold every tree pin under the 60 ps limit. Port registers
  stay within 5% of the period of the mean arrival.
* Repair keeps its setup margin of 10 ps and hold margin of 5 ps on the
  global routes. The ECO stage on the routed database repairs hold up to
  5 ps, the margin that a block keeps for flat timing at the top.

3 Runs
======

Each run below is the whole flow of the grade, about 4 minutes on 8 threads.
Flow figures are the layout's own extraction at the end of the flow, and
sign-off figures are the whole sign-off's.

=====  ==========================================  =============  =============  ==================================================
Run    Change                                      Setup (ps)     Hold (ps)      Outcome
=====  ==========================================  =============  =============  ==================================================
1      release 1.0 figures, grade constraints      +3.1 flow,     +6.7 flow,     the scan order stopped on chain 1 first; frozen
                                                   +2.4 signed    +7.2 signed    pins and pin order failed (351 and 282 changes)
2      north and east pins of release 1.0          +19.5 flow     +0.7 flow      scan shift hold at FF too thin to sign off
3      ECO stage repairs hold up to 5 ps           +16.5 flow,    +8.5 flow,     76 hold cells and 152 nets routed again in the
                                                   +14.3 signed   +8.2 signed    ECO; all but the testbench items pass
=====  ==========================================  =============  =============  ==================================================

Run 1 stopped in the scan order stage: at 909 ps placement repair split a
chain link (``u_beat_pipe.plane_dx[21]`` to the next SI) with a pair of
inverters, and the stage followed only buffers. It now follows inverter pairs
in the same polarity and removes them when it stitches the link again
(release 1.0 rebuilds byte for byte). Its sign-off passed timing by 2.4 ps,
on req_valid to ``u_intake.req_ready``, but its north and east pins differed
from those of release 1.0, because place_pins places them by the netlist.

Run 2 took those pins from the placed release 1.0 layout. The request inputs
then land where the intake of release 1.0 was placed for them, and setup rose
to +19.5 ps, but hold in scan shift at FF fell to +0.7 ps.

Run 3 let the ECO stage repair hold to 5 ps on the routed database, which
added 76 hold cells for 3 ps of setup. Setup fell at global route to -6.5 ps
on one endpoint and came back to +16.5 ps once routed and extracted, as on
release 1.0. This is the layout that ships.

4 The grade's layout
====================

The grade's endpoints under 80 ps at SS (``make grade-classes`` with a bound
of 80 ps, the sign-off's extraction) are below. Only port paths remain under
30 ps.

.. code-block:: text

   Setup endpoints under 80 ps of the grade: 496, 0 failing, TNS 0.0 ps

   Class                              Count     WNS      TNS     SLVT    LVT    RVT   SRAM    net   skew
   port paths                           186    15.8      0.0        0      0    105      0      1      -
   SRAM address and setup                 8    37.2      0.0      367    231     23      0     18     82
   plane evaluator carry-save tree      237    32.8      0.0       57    230    421      0      5     47
   crossbar wires                        39    36.9      0.0      452    233      0      0      4     38
   ring node counters                     3    43.6      0.0      649     65      0      0      8     42
   intake and lane decode                23    51.7      0.0      215    404     61      0      7     43

The evaluator's final add no longer limits it: its worst path is now the
first stage, from the plane gradients into ``sum_1``, with 32.8 ps to spare.
The sign-off's worst setup path is a request input, at +14.3 ps.

The main figures of the grade against release 1.1 follow, from the sign-off
runs of commit a04b840 (grade) and of the release 1.1 record.

================================  ===============  ===============
Figure                            Release 1.1      Grade
================================  ===============  ===============
core_clk period                   1000 ps          909 ps
Setup, SS func                    +45.2 ps         +14.3 ps
Hold, FF                          +11.0 ps         +8.2 ps
Placed cells                      51,171           51,551
Synthesized cells                 41,944           43,564
SLVT share                        5.3%             6.0%
Utilization, routed               48.5%            48.4%
Clock latency, mean               270 ps           291 ps
Clock skew                        43.6 ps          31.8 ps
Port register skew                22.1 ps          16.8 ps
Clock slew at TT, worst           44.9 ps          32.2 ps
Clock slew at SS, worst tree pin  56.3 ps          54.5 ps
Scan chains                       1,126 to 1,158   1,134 to 1,135
================================  ===============  ===============

5 Sign-off
==========

``signoff run signoff/sueca_dsr_1100.toml --record`` on commit a04b840 took
15 minutes. Every check of the layout passes: slack, clocks, electrical,
crossings, equivalence of both netlists with the patched RTL, frozen (ports,
pins, pin order and outline of release 1.0, 4 of 4), DRC, LVS, routing and
the grid. Its verdict is OPEN, on the testbench alone:

.. code-block:: text

   OPEN  bench        14 of 16 items passed
           fail run/test=stalls: BENCH FAIL ... testbench: the ring delay is not measured at every phase
           fail clock/ring_clk: period_ns is 5.0; the runs applied 4.572 ns
   OPEN  power        3 of 4 items passed
           fail period/ring_clk: the workload test=workload runs ring_clk at 4.572 ns, and the mode func
           signs it off at 5 ns
   SIGNOFF OPEN sueca_dsr_1100 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim,
   power, ir; not applicable: antenna, rebuilt, levels, faults, record

The testbench, frozen with the release 1.1 function, sets ring_clk to 5.03
core periods and reads no period of its own for it. At 909 ps it therefore
runs ring_clk at 4.572 ns, faster than the 5.0 ns signed off, and the half
period of 2.286135 ns does not fit its 1 ps time step, so the ring delay
calibration of ``+test=stalls`` never finds every phase and the run fails on
the RTL as on both netlists. Coverage and mutants cannot start while one run
fails, and the power check takes no workload whose ring clock is faster than
signed off, so the drop cannot be judged either. These items stand in
``signoff/pending`` with that reason (design review G1). The RTL and both
netlists pass every other run, the netlists are proved equal to the patched
RTL, and that RTL passes ``+test=stalls`` at 1.0 ns in the sign-off of
release 1.1.

Release 1.2.1 gave the testbench a ring period of its own, 5.04 ns, and a
0.1 ps time step (``runs/bench_1_2_1.rst``). With it every item above
passes on the same layout: the bench at 909 ps with the calibration of
``+test=stalls`` over all 101 phases, coverage of 628 of 628 lines and 200
of 200 branches, 30 of 30 and 20 of 20 mutants, the gate simulations of both
netlists, the power and the drop. ``signoff/pending`` is empty.

The own checks on the grade's layout all pass (``make grade-checks``):

.. code-block:: text

   slvt-share             PASS   SLVT share 6.0%, limit 35%
   utilization            PASS   start 47.2% (target 46% +- 2), final 47.9%
   scan-chains            PASS   8 chains of 1134 to 1135 flops (0.1%), ports east
   supply-grid            PASS   38 M7 straps alternating at 6.4 um, each net at 12.8 um, 494 sources on straps of their net
   clock-tree-slew        PASS   worst 54.5 ps (slow func, u_return.u_rb2.u_macro/clk), limit 60.0 ps, 0 pins over and 0 untimed in 6 runs
   scan-shift-final       PASS   every chain shifts, 974 ms of simulation
   reset-x-final          PASS   final checked 397 core cycles and 78 ring cycles, 0 errors
   exception-endpoints    PASS   exception endpoints: all 243 endpoints explained
   older-slot             PASS   cover PASS, 1 s

6 Power
=======

Release 1.2's sign-off took no power of the grade (section 5), and its
figures were estimates read from a workload whose ring clock ran at 4.572
ns. With the bench of release 1.2.1 the sign-off takes the grade's power and
drop, on a workload with ring_clk at 5.04 ns, the same as release 1.1's. The
figures below are those of ``make signoff`` with that bench (commit
2ddd399). ``make grade-power`` reads the instance powers of both runs, adds
the SRAMs' stated power (3.3 and 2.2 mW for the grade) and checks that each
sum equals the sign-off's own total.

.. code-block:: text

   Figure                                 1.1         grade
   Core and ring clock (ns)       1.000/5.040   0.909/5.040
   Total power (mW)                     64.92         70.90
     as the sign-off gave it            64.92         70.90
   SRAM estimate (mW)                   43.68         47.97
   Clock tree and gates (mW)             3.86          4.17
   Leakage at TT (mW)                   1.072         1.081
     of it RVT (uW)                       5.5           5.1
     of it LVT (uW)                       7.2           9.2
     of it SLVT (uW)                     27.8          35.4
     of it SRAM (uW)                   1031.2        1031.2
   RVT cells                            41848         39428
   LVT cells                             6594          9022
   SLVT cells                            2729          3101
   Workload (ns)                       6494.5        5945.3
   Workload energy (nJ)                 421.6         421.5
   Waves returned                        3464          3464
   Energy per wave (pJ)                 121.7         121.7

   SLVT cells and their leakage at TT by what made them
   Kind                             1.1 cells   grade cells        1.1 uW      grade uW
   synthesized logic                     1816          1715          14.9          13.8
   setup and slew repair                  739           892           6.2           7.9
   registers and clock gates              155           362           6.4          12.6
   port buffers                            17           132           0.2           1.0
   hold repair                              2             0           0.1           0.0

   Static drop (sign-off)          VDD            VSS
   release 1.1                     0.59957 %      0.59029 %
   grade                           0.59971 %      0.49857 %, limit 3 %

Both workloads carry the same 3,464 waves, with the core traffic in the same
cycles. The grade's run has 6,540 cycles against 6,494: the reset from
power-up (40.32 ns) and the ring accesses at the start and the end take a
fixed time, which is more cycles at 909 ps. Those 46 cycles, 41.8 ns with
the SRAMs' stated power, the clock and the leakage, about 2 nJ, are in the
grade's energy per wave; without them it would be about 0.6 pJ lower.

The grade draws 9.2% more power for 10% more waves per second. It has 372
more SLVT cells than release 1.1: 207 more flops and clock gates, 115 more
port buffers and 153 more repair cells, while synthesis itself used 101
fewer. They cost 7.6 uW of leakage at TT, 0.7% of the block's leakage,
which the SRAMs dominate.

The estimates of release 1.2 against the sign-off:

.. code-block:: text

   Figure               estimate (1.2)   sign-off (1.2.1)   estimate off by
   Total power          70.99 mW         70.90 mW           +0.12%
   Energy per wave      121.1 pJ         121.7 pJ           -0.5%
   Drop, VDD            0.656 %          0.600 %            +9%
   Drop, VSS            0.646 %          0.499 %            +30%

The power estimate summed the same instance powers of a run whose ring
domain ran 9% fast, so it came within 0.12%. Its energy per wave took a
workload of 6,494 cycles, with the ring accesses scaled by the core period,
so it was lower by the idle time above. The drop estimate scaled release
1.1's drop by the power, but the grade's cells and current lie elsewhere:
its worst VDD point moved from (92.3, 96.4) to (92.5, 81.3) um and its
worst VSS point from a clock buffer at (164.5, 129.6) um to a cell at
(70.5, 101.5) um. Why the VSS drop fell was not analysed. ``make
grade-ir-estimate`` is removed, since the sign-off gives the drop. ``make
grade-power`` stays, because the sign-off gives no split by threshold
voltage or kind of cell and no energy per wave.

7 Open
======

* The grade's workload is 46 core cycles longer than release 1.1's
  (section 6).
* The request inputs keep 14.3 ps at SS, the least margin of any class.
