==============================
Release 1.3: low-power build
==============================

The low-power build is the function of release 1.1 with a clock gate in
front of each SRAM macro (``eco/macro_clock_gates_rtl.patch`` on the frozen
RTL with ``eco/stall_counters_rtl.patch``), implemented anew at 1.0 GHz from
synthesis to GDS with the flow, floorplan and constraints of release 1.0 and
the ports, pins, pin order and outline of release 1.0. This record gives the
two layouts that were built, the timing of the gates, the hold cells, the
power measured by the sign-off and the function. Figures that contain an
SRAM rest on its typical-only Liberty and are estimates. The split of
release 1.1's power and the levers are in the plan, section 15.

1 Runs
======

Both layouts were built by ``make lp-layout`` and judged by
``signoff run signoff/sueca_dsr_lp.toml`` and ``make lp-checks``. The
function alone was judged first on the RTL
(``--only lock,design,bench,coverage,mutants``).

=========  ===========================================  =========================================
Commit     Run                                          Result
=========  ===========================================  =========================================
163e50b    function on the patched RTL                  12 runs pass, 100% lines and branches,
                                                        mutants 30 of 30 and 19 of 20
4769930    layout with release 1.0's SRAM taps          SIGNOFF FAIL on the record alone
                                                        (no row yet), 51.66 mW, own checks pass
a12227a    layout with the taps one stage higher,       SIGNOFF PASS, 51.53 mW, own checks pass
           ``--record``
=========  ===========================================  =========================================

The whole flow takes about 3 minutes (floorplan to GDS and reports) and the
sign-off about 14 minutes at eight jobs.

2 SRAM taps
===========

The first layout tapped each macro as release 1.0 does: from the register
tree three buffer stages above the registers where such a net passes within
40 um, else two. The gate adds 35 to 37 ps at SS to the macro's clock (18 to
20 ps at FF), so banks 0 and 3 and the third return buffer macro, which
release 1.0 tapped from the lower level, were clocked at 318, 292 and 337 ps
at SS against a mean of 298 ps at the registers that launch into them. Their
inputs then needed more hold delay, and the layout took 2,137 hold cells
against 1,683 in release 1.0. The hold at FF of bank 0's write data fell to
7.7 ps.

The second layout takes the taps one stage higher for this build
(``sram_tap_level`` 4 in ``flow/grade_lp.tcl``), which gives back about the
gate's delay. The gates are also fixed once legalized, and the stage stops if
a gate stands more than 10 um from its pin.

========================================  ================  ================
Figure (flow's own extraction)            First layout      Second layout
========================================  ================  ================
Setup at SS, mode func                    +44.6 ps          +49.4 ps
Hold at FF                                +7.7 ps           +8.2 ps
Hold cells                                2,137             1,724
Macro clock at SS, earliest to latest     251 to 337 ps     212 to 305 ps
Worst gate enable setup at SS             +116.9 ps (rb0)   +139.2 ps (rb1)
Sign-off setup and hold                   +46.8, +6.1 ps    +52.0, +8.0 ps
Sign-off power                            51.66 mW          51.53 mW
========================================  ================  ================

3 Gates
=======

Each gate stands 2.4 to 5.2 um from its macro's clock pin, outside the
macro's halo. The slew at the eight macro clock pins is 32.5 to 32.8 ps at SS
and 16.1 to 16.3 ps at FF, and ``check-clock-tree-slew`` passes with 58.4 ps
at worst (a tree leaf buffer) against 60 ps, with no pin untimed in any
corner or mode. The enables are timed against their gates on the routed
layout at SS (``make lp-gate-enables``, flow's extraction):

.. code-block:: text

   macro                    gate_clock macro_clock enable_setup   ce_setup enable_hold    ce_hold clock_slew    gate_um
   u_bank_0                      178.5      214.5      223.2      296.4      324.1      193.3       32.5        2.4
   u_bank_1                      176.7      212.0      220.0      292.1      312.1      184.1       32.6        5.0
   u_bank_2                      219.8      255.6      251.6      323.4      279.1      152.4       32.5        2.4
   u_bank_3                      221.4      257.7      259.6      332.9      277.6      150.6       32.6        5.0
   u_bank_header                 220.7      256.7      181.8      250.4      349.1      224.9       32.6        5.2
   u_return.u_rb0                221.8      257.0      147.8      202.0      375.4      260.1       32.7        2.4
   u_return.u_rb1                220.3      256.3      139.2      195.4      383.8      266.3       32.6        2.4
   u_return.u_rb2                267.9      305.4      174.1      232.8      343.6      221.6       32.8        2.4

The gate costs each enable 54 to 73 ps against the macro's own chip enable
check on the same net: its delay, and a setup of 85 to 92 ps for a rising
enable at SS against the macro's. The header bank keeps +181.8 ps and the
return buffer +139.2 ps. Bank 1's enable passes a decode of the stage 1 bank
field and keeps +220.0 ps. No timing exception was added.

4 Hold cells
============

The hold cells of release 1.0 and of the build are counted by the class of the endpoints that they serve
(``make report-hold-classes`` and ``make lp-hold-classes`` on the routed
layouts). The 0 ps outside hold delay at the port inputs is unchanged.

=============================  ============  ============
Class                          Release 1.0   Release 1.3
=============================  ============  ============
Port inputs, req               311           166
Port inputs, wr                187           375
Port inputs, ring              97            56
Port inputs, scan and reset    19            19
SRAM inputs                    348           350
Register to register           721           756
Several classes                0             2
Total                          1,683         1,724
=============================  ============  ============

Release 1.1 keeps those of release 1.0 and adds four, 1,687 in all. The
port inputs take 616 against 614. Their split between req and wr follows
the new placement and tree, since the clock arrival at each port register
decides the hold that its input needs.

5 Power
=======

The sign-off takes the power of the whole workload run, 6,494.5 ns with no
window, and gives 51.53 mW, against 64.92 mW for release 1.1 on the same
testbench (-13.39 mW, -20.6%), under the goal of 58.0 mW. Each part below
comes from one run of each release (``make lp-power``, the instance powers of
the sign-off runs of release 1.1 at commit db33fd9 and of the build at commit
a12227a).

=====================================  ===========  ===========  ===========
Part (mW), leakage in its own rows     Release 1.1  Release 1.3  Change
=====================================  ===========  ===========  ===========
SRAM stated power                      21.000       21.000       0.000
SRAM clock energy, header bank         2.690        1.987        -0.703
SRAM clock energy, payload banks       10.760       6.118        -4.642
SRAM clock energy, return buffer       8.070        0.336        -7.734
SRAM pins                              0.129        0.137        +0.008
SRAM leakage                           1.031        1.031        0.000
Clock tree                             3.567        3.409        -0.158
SRAM clock gates                       0.000        0.057        +0.057
Register clock gates                   0.288        0.295        +0.008
Registers                              8.016        8.052        +0.036
Hold cells                             0.201        0.162        -0.039
Port buffers                           0.310        0.355        +0.044
Repair cells                           3.516        3.292        -0.224
Synthesized logic                      5.305        5.260        -0.045
Standard-cell leakage                  0.041        0.040        -0.001
Total                                  64.924       51.530       -13.394
=====================================  ===========  ===========  ===========

The clock energy that the gates remove is 13.079 mW, the figure that the
enable duties predicted (plan, section 15.2). Each macro's clock pin now
switches 1.11 to 1.16 times a cycle for the payload banks, 1.48 for the
header bank and 0.083 for the return buffer, against 2 in release 1.1, and
the duties are those of release 1.1. The clock tree power, by the sign-off's
own grouping, is 3.77 mW against 3.86 mW.

The SRAM part is an estimate. The kit's Liberty charges 1.345 pJ on every
edge of a macro's clock pin whether or not the macro is enabled, so the
saving is the clock of disabled cycles. A compiled SRAM that gates its own
clock by its chip enable would have charged release 1.1 little more than its
input clock buffer in those cycles, about 8.4 mW of clock energy rather than
21.5 mW, and the gates would save only that buffer's energy and the wire to
the pin. The gates' own power is counted by their clock pin; the energy that
the Liberty gives a gate's output stage while its output stays low, about
0.015 mW for the eight at these duties, is not counted.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.3
=====================================  ==================  ==================
Workload energy                        421.6 nJ            334.7 nJ
Energy per wave (3,464 waves)          121.7 pJ            96.6 pJ
Leakage at TT                          1.072 mW            1.071 mW
  of it RVT, LVT, SLVT                 5.5, 7.2, 27.8 uW   5.2, 7.3, 27.4 uW
  of it SRAM                           1,031.2 uW          1,031.2 uW
Static drop, VDD and VSS               0.600%, 0.590%      0.659%, 0.496%
=====================================  ==================  ==================

The drop takes the SRAMs at their stated 21 mW, which does not change, and
the standard cells at the workload's power. Its VDD figure rose while the
power fell: the worst point is now a clock leaf buffer at (92.5, 91.5) um of
the new placement. The cause was not analysed further; both rails stay under
a quarter of the 3% limit.

6 Function
==========

The locked testbench passes every run at 1.0 GHz on the patched RTL, and the
sign-off's gate-level runs pass on the synthesized and the final netlist
from three random starts and from all ones. Lines and branches stay at 100%.
The sign-off proves the final netlist equal to the synthesized one, and its
comparison of the final netlist with the RTL settles 5 of 29,421 compare
points (counters of the lane decode) by 20,000 random cycles rather than by
proof. ``make lp-equivalence`` proves the placed netlist equal to the
patched RTL in full.

Mutants: 30 of 30 are caught over all modules and 19 of 20 in control logic.
Mutant 7 (scan_en stuck at 0 at the SE pin of bank 2's gate) was set aside by
the sign-off's rule for changes seen only when a clock gate's test pin
rises, and redrawn. The survivor is mutant 98, '~new_slot' stuck at 0 in the
logic of u_lane_decode.older_slot, the survivor of release 1.0. The
sign-off's proof of it stays undecided on this build, where on release 1.1 it
proved it in 1.0 s. The project's own proof (``make check-older-slot``, run
record "Mutant 98 of the older-slot choice") covers it, because the lane
decode and the intake are those of release 1.0 in both patched copies. A gate
enabled by its macro's chip enable has no term of its own, so no mutant of
the new wrappers but those at the gate's pins can leave the ports unchanged.
Those at ENA or SE clock the macro every cycle, which only the sign-off's
rule for a RAM's idle pins sets aside.

7 Not done or not checked
=========================

* Control mutants are 19 of 20, one fewer than release 1.1's 20 of 20. The
  testbench is locked, so no test was added.
* The tree builder balances the gates as leaf sinks before the gate stage
  moves them, and the leaves that fed them keep their other loads. The one
  buffer left without a load was removed.
* The VDD drop's new worst point was not analysed.
* Five compare points of the final netlist against the RTL rest on random
  cycles (section 6).
