=====================================
Release 1.5: metal-only change
=====================================

Release 1.5 makes RB_HIGH_WATER stop while COUNT_EN is 0 by a change in the
metal and via layers of the routed spare-cell base of release 1.4
(specification, section 17). This record gives the runs that made and judged
it, the cones found, the spares and nets used, timing, power, drop and masks
against release 1.4, and the cause of release 1.4's extra clock tree buffers.
Figures that contain an SRAM rest on its typical-only Liberty and are
estimates.

1 Runs
======

The change is built by ``make metal-layout`` (two stages, 1 s and 4 s) and
judged by ``signoff run signoff/sueca_dsr_metal.toml``. The bench runs are
``signoff run ... --only`` on the patched copy.

=========  ==============================================  ==============================================
Commit     Run                                             Result
=========  ==============================================  ==============================================
(none)     bench of release 1.2.1 on the patched RTL       fails ``+test=stalls`` (3 RB_HIGH_WATER reads),
                                                           as a design that stops the register should
(none)     bench of release 1.5, ``--only bench,faults``   bench passes; the release 1.4 line fails
                                                           ``+test=stalls`` with 28 errors, the early
                                                           COUNT_EN with 18
(none)     ``--only lock,design,bench,coverage,mutants``   100% lines and branches, mutants 30 of 30,
                                                           control 19 of 20 (survivor 98)
(none)     change with the tie-high cell, sign-off         SIGNOFF FAIL: cells_added 1 (at most 0), and
                                                           no record yet; every other check passed
(none)     change without it, sign-off                     SIGNOFF FAIL on the record alone
c5e2aeb    sign-off, ``--record``                          SIGNOFF PASS, 30 checks, 51.72 mW
d412e45    ``make metal-masks``, ``metal-masks-selftest``  V1 M2 V2 M3 V3 M4; moved cell refused, M4
                                                           rectangle passed
=========  ==============================================  ==============================================

Equivalence of the changed netlist was also run outside the sign-off with
``make equivalence`` on the patched RTL. Guided by the stages of release
1.3's synthesis it ended undecided after 14 minutes (no relation between the
registers found); guided by the stages of the patched RTL's own synthesis it
was proved in about a minute, which ``make metal-equivalence-rtl`` now does.
The unchanged netlist of release 1.4 against the patched RTL ended undecided
after 12 minutes, so that job refuses the base but gives no trace. The
sign-off's own proof of the changed netlist against the resynthesized RTL
(equiv) and its comparison with the RTL (rtl) both passed.

2 Cones
=======

The first stage (``flow/metal_cones.tcl``) found the seven high_water flops,
the 14 registers that the comparison reads and the ctrl[0] flop, and traced
each data cone back to registers and ports. One net reads all 14 registers
and lies in every cone: ``_41029_``, the output of the OA33x2 ``_72841_``.
Its input ``net4109`` (pins A1 and B1) reads none of them and sets it at 1:
that is the write of RB_HIGH_WATER or the core reset, whose inverted form
``_41031_`` feeds the inverter that drives it. The report
(``build/metal/layout/reports/cones.rpt``) gives each cone:

===  ===========  =====  ====  ======  ==========================================
Bit  Data net     Cells  Nets  Leaves  Cells from the cut net to D
===  ===========  =====  ====  ======  ==========================================
0    ``_41034_``  38     65    27      ``_72845_`` (INVx1), ``_72846_`` (AO332x1)
1    ``_41036_``  38     65    27      ``_72845_``, ``_72848_``
2    ``_41038_``  38     65    27      ``_72845_``, ``_72850_``
3    ``_41040_``  38     65    27      ``_72845_``, ``_72852_``
4    ``_41041_``  38     65    27      ``_72845_``, ``_72853_``
5    ``_41043_``  38     65    27      ``_72845_``, ``_72855_``
6    ``_41045_``  37     64    27      ``_72857_`` (AO332x1)
===  ===========  =====  ====  ======  ==========================================

Every cone passes through the cut net and reads the comparison through it
alone. Bit 6 was not reduced to an OR of its inputs in this netlist: its
AO332 takes the cut net on B3 like the others and only lacks the hold term
through ``_72845_``, since a set bit 6 stays set whatever the comparison
gives (an occupancy above a register of 64 or more has bit 6 set too). So
no bit needed a qualified term of its own.

3 The fix
=========

The cut net's eight loads (seven AO332 B3 pins and the inverter
``_72845_``) moved to ``metal_compare_qualified``, driven by the spare
AOI22 of the nearest cluster, whose first pair takes ``_41031_`` and
ctrl[0]'s QN net ``_07877_`` and whose second pair takes
``metal_compare_inverted`` on both pins, from the cluster's spare inverter
on the cut net. The cluster ``spare_r3_c8`` stands 10.0 um from the mean of
the seven flops and the cut gate.

=======================  ====================  ==========================  ================
Spare                    Cell                  From the high_water flops   Cluster
=======================  ====================  ==========================  ================
``spare_r3_c8_inv_x1``   INVx1_ASAP7_75t_R     7.4 to 10.6 um              ``spare_r3_c8``
``spare_r3_c8_aoi22``    AOI22x1_ASAP7_75t_R   8.0 to 11.2 um              ``spare_r3_c8``
=======================  ====================  ==========================  ================

538 of the 540 spares are left, the tie-high cell of ``spare_r3_c8``
included. Every net whose wiring differs from release 1.4 is listed by
``make metal-rerouted`` with its reason:

===========================  =======  ==================================================
Net                          State    Why
===========================  =======  ==================================================
``_41029_``                  changed  cut net: its eight loads moved, the spare inverter
                                      joined
``_41031_``                  changed  inverted override: the AOI22's A1 joined
``_07877_``                  changed  ctrl[0] QN: the AOI22's A2 joined
``spare_r3_c8_low``          changed  tie-low net: the five spare inputs left it
``metal_compare_inverted``   new      spare inverter to the AOI22's B1 and B2
``metal_compare_qualified``  new      AOI22 to the eight loads
===========================  =======  ==================================================

The router redid no other net, and the sign-off counted 6 rerouted nets
against its bound of 14. The picture ``doc/layout_metal.png`` shows the
cells round the change with these nets drawn over them, in the order of the
table: ``_41029_`` red, ``_41031_`` blue, ``_07877_`` yellow, the tie-low
net green, ``metal_compare_inverted`` magenta and
``metal_compare_qualified`` cyan, and a white frame of 1.2 um at each of
the two spares. Detailed routing took 1.1 s and left no violation,
and the antenna check found none on the new wires, so no layer change was
needed (the kit's LEF has no antenna rules, so the sign-off does not judge
antennas). No hold miss came from the change, so no spare hold buffer was
used.

4 Timing
========

The paths of the change were timed by ``make metal-paths`` with each
layout's sign-off parasitics, one corner a session, without the sign-off's
derates; the whole-design figures of the sign-off are in the last rows.

=============================================  ============  ============
Figure                                         Release 1.4   Release 1.5
=============================================  ============  ============
Setup at SS into the high_water flops          +221.6 ps     +110.1 ps
Setup at SS from ctrl[0] into them             no path       +567.6 ps
Hold at FF into the high_water flops           +50.4 ps      +50.4 ps
Hold at FF from ctrl[0] into them              no path       +84.8 ps
Sign-off setup at SS, mode func                +38.2 ps      +39.6 ps
Sign-off hold, worst corner                    +9.0 ps (FF)  +9.0 ps (FF)
=============================================  ============  ============

The worst path into the register still starts at the ring node's access
address and now passes the cut gate, the spare inverter and the AOI22 before
the AO332, 111.5 ps longer at SS. The sign-off's worst path of the design is
unchanged (a scan input into the ring domain under its 1 ns bound), and its
slack moved by 1.4 ps with the new parasitics round it; the worst hold path
is unchanged.

5 Power, energy and drop
========================

``make metal-power`` and ``make metal-drop`` read both sign-off runs.

=================================  ============  ============
Figure                             Release 1.4   Release 1.5
=================================  ============  ============
Power on the workload              51.72 mW      51.72 mW
  of it clock tree and gates       3.91 mW       3.91 mW
Leakage at TT                      1.081 mW      1.081 mW
Power of the spare cells           0.08 uW       0.09 uW
Energy per wave                    97.0 pJ       97.0 pJ
Static drop, VDD                   0.650%        0.650%
Static drop, VSS                   0.581%        0.581%
=================================  ============  ============

The workload leaves COUNT_EN at 1, so the two spares switch with the
comparison, and the whole workload gains 0.03 uW. The drop hot spots are
those of release 1.4.

6 Masks
=======

``make metal-masks`` compares the GDS of release 1.5 with that of release
1.4 layer by layer (``scripts/gds_layers_changed.py``: a tiled XOR of the
merged shapes, the texts, and the top cell's instances) and fails on any
base layer or any cell moved, added or swapped. It took 2 minutes.

=========  ======  ===========  =================================
Layer      Class   XOR (um2)    Extent (um)
=========  ======  ===========  =================================
20/0 M2    metal   0.160        204.6 to 211.0, 82.7 to 89.2
21/0 V1    via     0.009        204.6 to 211.0, 82.8 to 88.7
25/0 V2    via     0.021        204.6 to 210.7, 82.7 to 89.2
30/0 M3    metal   0.313        204.5 to 210.7, 82.7 to 89.2
35/0 V3    via     0.009        204.5 to 210.7, 82.7 to 88.9
40/0 M4    metal   0.258        204.5 to 210.7, 82.7 to 88.9
=========  ======  ===========  =================================

No cell or macro instance changed, and 111 via instances did. The masks of
the change are V1, M2, V2, M3, V3 and M4. ``make metal-masks-selftest``
copies the base twice: with one INVx1 moved by one site the script failed
and named it, with 13 base layers, and with a 1 x 0.072 um rectangle added
on M4 it passed with ``masks: M4`` alone.

7 The tie-high cell
===================

The first try built the qualified net with the AOI22's second pair on the
inverted cut net and on the cluster's tie-high cell, as the specification,
section 16.3, gives for an input that must stay high. The sign-off then
failed one goal:

::

    FAIL  goals        12 of 13 items passed, 0 s
            fail cells_added: 1 (at most 0)

while its frozen check found the base layers unchanged. The netlists that it
compares show why: the base lists each of its 36 tie-high spares with an
empty pin list, like the 615,257 fill and tap cells, and counts none of them
as a cell, and once wired the tie-high cell appears with a pin. Taking the
inverted cut net on both pins of the second pair gives the same function
with no constant, uses one net and one cell fewer and keeps the tie-high
cell spare; the sign-off then passed. A later fix that must hold an input
high will meet the same count unless an input already on a net can serve.

==================  =====================  =====================
Figure              With the tie-high      Without
==================  =====================  =====================
Spares used         3                      2
Nets rerouted       7                      6
cells_added         1                      0
Sign-off            FAIL (goals, record)   FAIL (record), then
                                           PASS at c5e2aeb
==================  =====================  =====================

8 Clock tree buffers of release 1.4
===================================

Release 1.4's tree builder made 960 buffers against release 1.3's 808. Its
sinks, settings, stage scripts and constraints were the same in both builds
(9,083 sinks, 120 register clock gates, the same checksums), no spare pin is
on the clock network, later repair added no clock buffer, and the registers
were not scattered by the clusters (their nearest neighbour on the same net
is 1.03 um away at the median in both). ``make spare-tree-cause`` runs
release 1.4's tree stage again in a scratch folder on its own detailed
placement, as it stands and with the 540 spares and 36 tie nets removed:

===========================  ===============  ==================
Figure                       With the spares  Without the spares
===========================  ===============  ==================
Tree buffers                 960              858
Leaf buffers                 781              716
Nets of fanout 8             192              97
Path depth                   9 to 10          8 to 10
===========================  ===============  ==================

The run with the spares gives release 1.4's tree exactly, so the stage
repeats. With the same placement, the fixed clusters alone account for 102
of the 152 extra buffers, and the new placement for the other 50 (858
against 808). With the clusters in the core the builder splits its sink
clusters more finely (192 nets of fanout 8 against 97) and builds one level
deeper; its log does not say why. The extra tree costs 0.18 mW.

9 Not checked
=============

* No drawn mutant lands on the new term; the two planted faults and the
  bench's explicit checks test it. Of the timed CTRL writes, the clear in a
  fill and the set in the drain catch the early COUNT_EN; those in the
  cycle before a rise pass with either, because the difference lasts one
  edge.
* The release 1.1 check that a write of CONFLICT_BEATS meets an addition
  depends on the seed: with this bench ``+test=stalls`` misses it at seeds 3
  and 5 (and at seeds 5 and 7 without the release 1.5 patch). The sign-off
  runs seed 1.
* A bit reduced to an OR of its inputs would stop the first stage, which
  builds no term of its own for it; the base has no such bit.
* The sign-off's DRC covers 85 of the 425 windows of the die, and the
  changed wires lie in one region of it; the layer comparison covers the
  whole die.
