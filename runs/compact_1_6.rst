=====================================
Release 1.6: compact derivative
=====================================

The compact derivative is the function of release 1.5 synthesized anew and
laid out in a smaller 1.5:1 outline with a spare-cell base (specification,
section 18). This record gives the outlines that were derived, the
floorplan trials that chose one, the runs that closed it, its figures
beside releases 1.4 and 1.5, the tie-high net of its spare clusters and
its bench. Figures that contain an SRAM rest on its typical-only Liberty
and are estimates.

1 Runs
======

=========  ==============================================  ============================================
Commit     Run                                             Result
=========  ==============================================  ============================================
(none)     trials, macros snapped in y to the M4 tracks    three return buffer macros fit in the west
           alone (0.048 um), and a first layout at 60%     column at 57.5%, but the layout's placed
                                                           check refused every macro as off the rows
(none)     trials and the layout at 60% on the 2.16 um     detailed routing stopped with 2,800
           macro grid, band capped at 26%                  violations, most on M6 over B0; every
                                                           trial had carried the chosen cap, which the
                                                           trials did not set to 0
f283e00    trials, each with its own cap (0 for none)      the table of section 2
d5beb1c    detailed routing of eight candidates            60%: 2,800 and 894 violations; 57.5% and
                                                           55%: 0 (section 3)
(none)     layout at 57.5%, sign-off                       SIGNOFF FAIL on pin_order (9 east pins
                                                           crossed the scan pins) and the record
d5beb1c    layout with the pins anchored, sign-off,        SIGNOFF PASS, 30 checks, every own check
           ``--record``                                    passes
=========  ==============================================  ============================================

The whole flow takes about 5 minutes and the sign-off about 20 minutes at
eight jobs. The 24 trials through global route took about 25 minutes at
three side by side, and the detailed routing of the eight probes about 10
more (``make compact-trials``).

2 Outlines and trials
=====================

``flow/compact_outline.tcl`` derives the outlines from the synthesized
netlist: 6,836.6 um2 of standard cells with the 9,075 flip-flops at the size
of SDFHx1, 11,690.7 um2 of macros and 2.129 um2 a spare cluster, with the
clusters that the grid of the core keeps clear of halos and port rows in
release 1.4's share (36 of 70). At 60% that is a core of 532 rows by 3,994
sites (215.676 x 143.640 um) and a die of 31,760.5 um2; at 57.5% 544 rows by
4,076 sites and 33,126.2 um2; at 55% 556 rows by 4,173 sites and 34,644.0
um2.

Each candidate was taken through global placement, the tree and global
route. The columns are the starting utilization with taps and spares, the
placed density of the south band and of the crossbar region, the global
route's overflow, the band's M2, M3 and M4 use (the guides' length in the
band times the track pitch over the band's open area), placed setup at SS
in ps with scan flops, gates, OCV and uncertainty in, and the violations
that detailed routing left where it was run. Release 1.0 was measured the
same way from its own stages. A column of three return buffer macros needs
147.24 um on the 2.16 um grid and fits only at 55%; the candidates that do
not fit are left out of the table.

=======================  ===============  ======  =====  =====  ========  ==============  =======  ======  ==========================
Candidate                Die (um)         Start   Band   Xbar   Overflow  M2/M3/M4 (%)    Setup    Routed  Verdict
=======================  ===============  ======  =====  =====  ========  ==============  =======  ======  ==========================
release 1.0              248.238x166.320  46.00   26.2   23.6   0         31.5/41.3/41.2  +45.4    -       reference
west2_north4_600         217.836x145.800  60.45   39.8   24.4   0         43.3/57.4/54.1  +10.7    894     misses M2 to M4 use
west2_north4_upper_600   217.836x145.800  60.45   39.8   24.4   70        42.4/57.7/53.6  +10.7    -       misses overflow, M2 to M4
west2_north4_sparse_600  217.836x145.800  60.45   19.6   19.1   0         30.9/40.8/39.9  +18.4    2,800   meets all, does not route
west2_north10_575        222.264x149.040  57.93   35.5   23.9   0         43.1/54.6/54.1  +17.3    -       misses M2 to M4 use
west2_north4_575         222.264x149.040  57.93   36.6   24.6   0         40.3/52.7/50.9  +35.5    0       misses M2 to M4 use
west2_north4_upper_575   222.264x149.040  57.93   36.6   24.6   8         39.4/53.1/50.5  +35.5    -       misses overflow, M2 to M4
west2_north4_sparse_575  222.264x149.040  57.93   18.1   18.0   0         22.0/33.5/32.5  +29.7    0       meets all, chosen
west3_north10_550        227.502x152.280  55.30   33.3   24.1   0         40.2/50.3/50.0  +21.7    -       misses M2 to M4 use
west3_north4_550         227.502x152.280  55.33   34.9   24.1   0         41.2/52.1/52.5  +22.5    0       misses M2 to M4 use
west3_north4_upper_550   227.502x152.280  55.33   34.9   24.1   18        41.0/53.1/51.5  +22.5    -       misses overflow, M2 to M4
west3_north4_sparse_550  227.502x152.280  55.33   18.6   18.4   0         25.9/32.6/35.9  -42.8    0       meets all
west2_north10_550        227.502x152.280  55.33   33.0   23.7   0         37.6/49.8/47.9  +26.1    -       misses M2 to M4 use
west2_north4_550         227.502x152.280  55.36   33.3   24.0   0         37.6/49.2/46.9  +26.5    0       misses M2 to M4 use
west2_north4_upper_550   227.502x152.280  55.36   33.3   24.0   1,381     36.8/49.4/46.0  +26.5    -       misses overflow, M2 to M4
west2_north4_sparse_550  227.502x152.280  55.36   16.9   16.8   0         27.9/35.3/38.5  +33.1    0       meets all
=======================  ===============  ======  =====  =====  ========  ==============  =======  ======  ==========================

The criteria are a crossbar region of at most about 45%, a south band of at
most about 50%, no overflow, M2 to M4 use no higher than release 1.0's on
each layer, and placed setup no worse than -50 ps. Every candidate without
the band cap misses the layer criterion: its band holds the logic at 33%
to 40% density against release 1.0's 26%, and its lower layers are 15% to
40% fuller. Derating M2 to M4 in global route (0.5, 0.4, 0.4) moved little
to M5 to M7 and left overflow, since most lower-layer demand is short
local wiring and pin access. Capping the band at 26% meets every
criterion at each utilization.

3 Detailed routing and the choice
=================================

The smallest candidate that meets the criteria, at 60%, does not route:

::

    [WARNING DRT-9910] 2800 violations are left after 6 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (4483 to 3525 in 16 passes). Cure: fewer
    wires over blocks (most over u_bank_0.u_macro)

With the band capped, the crossbar leaves the band for the channel between
the return buffer column and B0 and the one between B0 and B1, and the
north-west corner above RB1 fills with the intake and the lane decode.
Their nets cross B0, whose M1 to M4 are blocked: 1,617 of the violations
are on M6, and 2,300 lie within x = 40 to 80 um and y = 100 to 145 um. Of
781 signal nets with an M6 guide over the upper half of B0, 321 are the
crossbar's. Without the cap the candidate leaves 894 violations, 642 of
them on M6, over B0 and over RB2 at the south edge. So at 60% the layer
criterion fails because the band is too dense, and a cap that meets it
leaves the route over B0 too full; the three attempts at 60% (no cap,
derated lower layers, band cap) were listed with their figures above. At
57.5% and at 55% every probed candidate routes clean. The chosen outline is
the capped candidate at 57.5%, the smallest that meets every criterion and
routes clean: a die of 222.264 x 149.040 um, 33,126.2 um2, 19.8% less than
release 1.0's.

4 Closure and figures
=====================

The layout (``make compact-layout``) routed clean at its first run. The
first sign-off failed the frozen pin order: the north and east pins were
scaled on their own, while the floorplan places the scan and clock pins by
its own rule, and nine east pins crossed scan pins by up to 0.1 um, for
example::

    fail pin_order: 9 changes: ring_out_data[12] (was right edge after scan_in[3], is right edge
    after ring_out_data[17]), ...

That run gave setup +6.9 ps at SS. ``flow/compact_pins.py`` now scales
each pin between those fixed pins' old and new places, and the pin order
holds. The sign-off of that layout, recorded with ``--record``, gave these
items (times are the seconds since its start, at eight jobs):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  frozen       2 of 2 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 194 s
    PASS  electrical   13 of 13 items passed, 194 s
    PASS  slack        36 of 36 items passed, 197 s
    PASS  corners      11 of 11 items passed, 204 s
    PASS  crossings    9 of 9 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 438 s
    PASS  clocks       13 of 13 items passed, 552 s
    PASS  exceptions   3 of 3 items passed, 552 s
    PASS  bench        16 of 16 items passed, 552 s
    PASS  constrained  19 of 19 items passed, 552 s
    PASS  sdc          21 of 21 items passed, 552 s
    PASS  rtl          7 of 7 items passed, 557 s
    PASS  macros       11 of 11 items passed, 692 s
    PASS  routing      6 of 6 items passed, 712 s
    PASS  gatesim      24 of 24 items passed, 744 s
    PASS  power        4 of 4 items passed, 773 s
    PASS  drc          3 of 3 items passed, 841 s
    PASS  ir           2 of 2 items passed, 885 s
    PASS  mutants      2 of 2 items passed, 896 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 221 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sueca_dsr_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks all pass: starting utilization 58.9% (target 57.5% +- 2),
final 60.1%, SLVT 6.6%, scan chains of 1,134 to 1,135 flops with the 56
spare flops tied low and unchained, clock slew 55.1 ps worst at SS (limit
60), the scan shift and four-state simulations, the 162 exception
endpoints explained, and the floorplan and placed-design checks. The port
register skew is 23.1 ps (release 1.4: 14.9 ps), the clock skew 43.8 ps
and the mean insertion delay at SS 301.1 ps. The table below comes from
``make compact-figures``; release 1.5 has the layout of release 1.4, so
its layout rows are those of its base.

===============================  =================  =================  =================
Figure                           1.4                1.5                1.6              
===============================  =================  =================  =================
Die (um)                         248.238 x 166.320  248.238 x 166.320  222.264 x 149.040
Die area (um2)                   41,286.9           41,286.9           33,126.2         
Core (um)                        246.078 x 164.160  246.078 x 164.160  220.104 x 146.880
Core area (um2)                  40,396.2           40,396.2           32,328.9         
Starting utilization             46.47%             46.47%             57.93%           
Placed utilization               47.0%              47.0%              58.9%            
Routed utilization               47.8%              47.8%              60.1%            
South band density, placed       25.2%              25.2%              17.8%            
Crossbar region density, placed  23.4%              23.4%              17.4%            
Global route overflow            0                  0                  0                
Wire on M2 (um)                  66,447             66,449             66,879           
Wire on M3 (um)                  117,621            117,632            125,694          
Wire on M4 (um)                  130,852            130,860            131,222          
Wire on M5 (um)                  94,198             94,198             117,753          
Wire on M6 (um)                  130,960            130,960            163,246          
Wire on M7 (um)                  61,253             61,253             79,838           
Wire in all (um)                 601,330            601,351            684,632          
Setup at SS, func (ps)           +38.2              +39.6              +32.9            
Hold at FF (ps)                  +9.0               +9.0               +8.3             
Hold at SS (ps)                  +25.0              +25.0              +20.7            
Hold cells                       1900               1900               2416             
Clock tree buffers               961                961                944              
Clock power (mW)                 3.91               3.91               3.92             
Workload power (mW)              51.72              51.72              52.79            
Energy per wave (pJ)             97.0               97.0               99.0             
Static drop, VDD                 0.65%              0.65%              0.87%            
Static drop, VSS                 0.58%              0.58%              0.80%            
SLVT share                       5.6%               5.6%               6.6%             
Placed cells                     49,579             49,579             51,535           
Spare cells                      540                540                420              
===============================  =================  =================  =================

The data ports were followed through buffers, inverters and delay cells to
their nearest register (``make compact-port-registers``), on the routed
layouts of releases 1.0, 1.4 and 1.6. The table gives the median and the
largest Manhattan distance from the pin to that register, in um.

=====  ============  ============  ============
Edge   1.0           1.4           1.6
=====  ============  ============  ============
North  6.7, 72.8     6.1, 75.6     38.6, 87.9
East   7.1, 136.6    6.7, 136.1    3.6, 158.1
South  91.5, 286.9   76.6, 290.4   21.9, 197.6
=====  ============  ============  ============

The north band of release 1.6 is 5.64 um tall, and its request registers
stand a median of 38.6 um from their pins; where they stand was not
mapped. The port register skew (23.1 ps) stays within the
sign-off's limit, and the port budgets are met. The result registers lie nearer their pins
than before, since the south edge is shorter and the band holds less.

The die is 19.8% smaller than release 1.4's and the placed cells 3.9% more
(51,535 against 49,579). Setup at SS lost 5.3 ps and the wires are 13.8%
longer (684,632 um against 601,330). The drop rose to 0.87% and 0.80% on a
grid of 34 M7 straps against 38 and stays under the 3% limit. Power grew
1.07 mW (2.1%), and ``make compact-power`` splits it by part from each
sign-off's instance powers:

=============================  ===============  ===============
Part                           1.4              1.6
=============================  ===============  ===============
SRAM macros                    30.61 mW         30.61 mW
Clock tree and gates           3.91 mW          3.92 mW
Registers                      8.23 mW          8.16 mW
Repair cells (setup, slew)     3.29 mW, 4,892   4.33 mW, 6,173
Hold cells                     0.12 mW, 1,639   0.19 mW, 2,401
Port buffers                   0.29 mW          0.39 mW
Logic                          5.27 mW          5.19 mW
Total                          51.72 mW         52.79 mW
=============================  ===============  ===============

So the repair buffers on the longer wires, 1,281 more, take 1.03 mW of the
1.07 mW, and hold repair needed 762 more cells for 0.07 mW. ``make
compact-hold-classes`` (and ``make spare-hold-classes``) count the hold
cells by the class of the endpoints that they serve:

====================================  =====  =====  =====
Class                                 1.4    1.6    More
====================================  =====  =====  =====
Between gated registers, D            279    922    643
Between gated registers, SI           397    612    215
Header bank write data                58     138    80
Output ports                          0      74     74
Others                                905    655    -250
All                                   1,639  2,401  762
====================================  =====  =====  =====

Most of the rise serves paths between registers behind clock gates. The
sign-off gives a clock skew of 43.8 ps at the registers against 29.5 ps in
release 1.4, with the registers spread through the channels and the
north-west corner, and that skew is what the hold cells make up. Why the
tree builder leaves the larger skew was not traced.

5 Tie-high net
==============

Each cluster's tie-high cell drives a net of its own
(``spare_rR_cC_high``), marked do-not-touch like the tie-low net; the 28
nets have the tie cell as their only pin, and the structure check of the
sign-off passes with them. ``make compact-tie-high`` takes a scratch copy
of the routed layout, moves the B input of ``spare_r0_c1_nand2`` from
``spare_r0_c1_low`` to ``spare_r0_c1_high`` by the metal-only procedure of
release 1.5 (do-not-touch cleared on the two nets and the gate, their wires
destroyed, incremental global and detailed route, marks set again, every
cell of the base checked), and runs the sign-off's frozen and goals items
against the routed layout:

::

    PASS  frozen       4 of 4 items passed, 117 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

A fix that needs a constant 1 thus adds no cell in the sign-off's count,
where release 1.5 counted a wired open tie-high as one added cell.

6 Bench
=======

The bench of the derivative takes one more patch, after the others, that
times a write of CONFLICT_BEATS to meet a conflict addition (test plan,
section 4.4). ``+test=stalls`` passes at seeds 1 to 8, and ``make
compact-seeds`` runs every bench entry at seeds 1 to 8: 86 of 88 runs pass,
and ``+test=random`` at seeds 2 and 8 fails its drain bound, as the bench of
release 1.0 does at those seeds; both are listed misses. The sign-off's
bench, coverage (628 of 628 lines, 200 of 200 branches), mutants (30 of 30,
control 19 of 20 with survivor 98) and faults items pass, both planted
faults of release 1.5 failing ``+test=stalls``.

7 Not checked
=============

* The layer criterion is judged by the global route's guides, whose length
  counts one track for each guide along its layer; pin access guides on M2
  count in full. Release 1.0 is measured the same way.
* At 60% only the two-macro column was routed. Other floorplans there, a
  narrower crossbar cap or a cap between none and 26%, were not tried.
* The band cap moves logic out of the band into the channels and the
  north-west corner (17.8% band density against 25.2% in release 1.4), so
  the crossbar stands partly north of the banks.
* The release run of the seven configurations is recorded in the run
  record "Release 1.6" (``runs/release_1_6.rst``).
