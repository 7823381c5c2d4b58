===============================
Release 1.4: spare-cell base
===============================

The spare-cell base is the low-power build of release 1.3 laid out anew
from its synthesized netlist, with the flow, floorplan, constraints, macro
gates and SRAM taps of release 1.3, and 36 clusters of spare cells placed
and fixed after the taps (specification, section 16). This record gives the
runs that built and judged it, the spares, the timing, hold cells and power
against release 1.3, the cause of the static drop hot spot, and what the
project's own checks needed. Figures that contain an SRAM rest on its
typical-only Liberty and are estimates.

1 Runs
======

The base was built by ``make spare-layout`` and judged by
``signoff run signoff/sueca_dsr_spare.toml`` and ``make spare-checks``. The
function, bench and synthesis are those of release 1.3 and were not run
again for the base.

=========  =============================================  ===========================================
Commit     Run                                            Result
=========  =============================================  ===========================================
(none)     spare stage, first try                         stopped: a tie net marked do-not-touch
                                                          before its pins were connected (ODB-0373)
(none)     placement, first try                           placed, but the placed check failed on 72
                                                          unclocked spare clock pins in each mode
(none)     tree, without release 1.3's settings           the macro gate stage stopped on a tree net
                                                          that two gates had left (section 6)
(none)     the same, with the gate stage mended           stopped in the gate stage, no gate reach
                                                          set; rebuilt from the floorplan with the
                                                          settings of release 1.3
957693e    sign-off and own checks                        SIGNOFF FAIL on the record alone (no row
                                                          yet), every own check passes
14204d6    sign-off, ``--record``                         SIGNOFF PASS, 29 checks, 51.72 mW
=========  =============================================  ===========================================

The layouts of the uncommitted runs were given up; the committed flow
rebuilds the signed-off base from scratch. The whole flow takes about 2.5
minutes and the sign-off about 15 minutes at eight jobs. Releases 1.0 and
1.3 were rebuilt with the changed stage scripts and came out byte for byte
(placed DEF and GDS), and the views of releases 1.0 to 1.3 matched their
manifests hash for hash.

2 Spares
========

The spare stage (``flow/spares.tcl``) lays a grid of 10 by 7 points over the
core, 24.61 by 23.45 um apart. The return buffer macros take the two
western columns and the banks 20 points of the upper four rows, so 34
points are dropped and 36 clusters placed, each centred within 0.75 um
(Manhattan) of its point. No point fell in the port register rows. The spares by kind come
from ``make spare-figures`` on the routed base.

=========  ====================  ======
Kind       Cell                  Count
=========  ====================  ======
inv_x1     INVx1_ASAP7_75t_R     36
inv_x4     INVx4_ASAP7_75t_R     36
buf_x2     BUFx2_ASAP7_75t_R     36
buf_x4     BUFx4f_ASAP7_75t_R    36
nand2      NAND2x1_ASAP7_75t_R   36
nor2       NOR2x1_ASAP7_75t_R    36
aoi22      AOI22x1_ASAP7_75t_R   36
oai22      OAI22x1_ASAP7_75t_R   36
xor2       XOR2x2_ASAP7_75t_R    36
hold       HB1xp67_ASAP7_75t_R   36
gate       ICGx4_ASAP7_75t_R     36
flop0/1    SDFHx1_ASAP7_75t_R    72
tie_low    TIELOx1_ASAP7_75t_R   36
tie_high   TIEHIx1_ASAP7_75t_R   36
Total                            540
=========  ====================  ======

The other figures of the spares are listed below, each with the run that
gave it.

===============================================  =====================  ==========================
Figure                                           Value                  Run
===============================================  =====================  ==========================
Spare cells, share of the placed cells           540 of 49,579, 1.09%   ``make spare-figures``
Spare area                                       76.6 um2, 0.19% of     spare stage report
                                                 the core
Utilization at the floorplan, spares included    46.47%                 spare stage report
Utilization placed and routed                    47.0%, 47.8%           ``make spare-checks``
Utilization as the sign-off counts it            48.22% (1.3: 48.06%)   sign-off at 14204d6
Spare power and leakage at TT                    0.08 uW, 0.08 uW       ``make spare-power``
Farthest register from its nearest cluster       49.5 um (Manhattan)    ``make spare-figures``
===============================================  =====================  ==========================

The farthest register is a return buffer output register beside the return
buffer macros, nearest to cluster r0 c2. The placed cells are every cell
but fill, taps and macros, as the sign-off counts them. The spares draw no dynamic power, because every input is held low, and their
leakage is that of 540 RVT cells at TT.

3 Timing and hold
=================

The sign-off at 14204d6 gives the figures below, beside release 1.3's
record at a12227a. No timing exception was added.

=====================================  ==================  ==================
Figure                                 Release 1.3         Release 1.4
=====================================  ==================  ==================
Setup at SS, mode func                 +52.0 ps            +38.2 ps
Setup at SS, mode shift                +3,862 ps           +3,776 ps
Hold at FF                             +8.0 ps             +9.0 ps
Hold at SS                             +24.2 ps            +25.0 ps
Mean core_clk arrival, func SS         280.0 ps            294.3 ps
Clock skew, port register skew         39.6 ps, 22.9 ps    29.5 ps, 14.9 ps
Clock slew at TT                       31.6 ps             31.6 ps
Clock buffers of the tree builder      808                 960
Placed cells                           49,069              49,579
Wire length                            597,365 um          601,330 um
=====================================  ==================  ==================

The worst setup path is the same in both: scan_in[4] to the SI pin of a
u_ring.in_data flop under the 1 ns bound of the ring crossing. Its input
delay counts from the clock arrival at the reference register, 302.3 ps in
release 1.3 and 316.0 ps here, so the 13.8 ps that the slack lost is the
later clock alone. The core paths keep more slack. The tree builder made
960 buffers against 808, with 192 clock nets of fanout eight against 82.
The registers are placed otherwise round the clusters, and the builder's
clustering follows their places; why it chose smaller leaves was not
analysed.

The hold cells are counted by the class of the endpoints that they serve
(``make lp-hold-classes`` and ``make spare-hold-classes`` on the routed
layouts).

=============================  ============  ============
Class                          Release 1.3   Release 1.4
=============================  ============  ============
Port inputs, req               166           272
Port inputs, wr                375           339
Port inputs, res               0             1
Port inputs, ring              56            50
Port inputs, scan and reset    19            21
SRAM inputs                    350           169
Register to register           756           783
Several classes                2             4
Total                          1,724         1,639
=============================  ============  ============

The SRAM inputs take 169 cells against 350: the third return buffer macro
takes 95 against 211, and no payload bank needs any. The port inputs take
683 against 616; their split between req and wr follows the new placement
and tree.

4 Power and drop
================

The sign-off takes the power of the whole workload run, 6,494.5 ns with no
window. The parts come from ``make spare-power``, the instance powers of
the sign-off runs of release 1.3 at a12227a and of the base at 14204d6.

=====================================  ==============  ==============  ===========
Figure                                 Release 1.3     Release 1.4     Change
=====================================  ==============  ==============  ===========
Power on the workload                  51.53 mW        51.72 mW        +0.19 mW
SRAMs (estimate)                       30.609 mW       30.613 mW       +0.004 mW
Clock tree                             3.410 mW        3.594 mW        +0.184 mW
Clock gates, macro and register        0.357 mW        0.313 mW        -0.044 mW
Registers                              8.060 mW        8.226 mW        +0.166 mW
Hold cells                             0.162 mW        0.119 mW        -0.043 mW
Port buffers                           0.355 mW        0.291 mW        -0.064 mW
Repair cells                           3.299 mW        3.294 mW        -0.005 mW
Spare cells                            0.000 mW        0.000 mW        0.000 mW
Synthesized logic                      5.277 mW        5.269 mW        -0.008 mW
Energy per wave (3,464 waves)          96.6 pJ         97.0 pJ         +0.4 pJ
Leakage at TT                          1.071 mW        1.081 mW        +0.010 mW
  of it RVT, LVT, SLVT (uW)            5.2, 7.3, 27.4  5.1, 7.7, 36.6
SLVT cells (share, own check)          2,424 (4.9%)    2,800 (5.6%)
Static drop, VDD and VSS               0.659%, 0.496%  0.650%, 0.581%
=====================================  ==============  ==============  ===========

The base stays 6.3 mW under the goal of 58.0 mW. The larger tree adds
0.18 mW, and the registers 0.17 mW. Repair took 161 more SLVT flops and
clock gates, which also carry most of the rise in leakage.

5 Static drop hot spots
=======================

Release 1.3's VDD drop rose from 0.600% to 0.659% while its power fell,
with its worst point at a clock leaf buffer. ``make spare-drop``
(``scripts/drop_hotspots.py``) reads the sign-off's drop results of both
runs with their DEFs and gives, for each rail, the worst node, the cells
round it, and the rail piece that it lies on.

In every release and on both rails, the worst node is at the end of a row
rail beside a macro halo. The rails take current from the grid only at the
via stacks under the M5 straps, 5.4 um apart for each net, and no strap
runs inside a halo, so the piece of rail between a halo and the first
stack of its net is fed from one end only. At each macro edge that piece is
up to 4.8 um long for one net and short for the other, which is why the
VDD and VSS hot spots sit at different edges. A strong clock buffer at the
tip of such a piece draws its whole current along the 18 nm rail.

.. code-block:: text

   1.3 VDD  worst node 4.615 mV (0.659%) at 92.502 91.530 of clkbuf_leaf_7_core_clk (BUFx12_ASAP7_75t_L)
     VDD rail y 91.530 from 91.962 to 107.946, nearest via stacks east 95.880
     dead end at 91.962, 3.92 um beyond the last stack: 5 cells, 32.52 uA, current x distance 101.6 uA um
   1.4 VDD  worst node 4.552 mV (0.650%) at 129.492 86.130 of FILLER_314_2377 (FILLER_ASAP7_75t_R)
     VDD rail y 86.130 from 129.006 to 142.938, nearest via stacks east 133.680
     dead end at 129.006, 4.67 um beyond the last stack: 6 cells, 30.44 uA, current x distance 105.7 uA um

In release 1.3 the worst node is the east edge of bank 0, where a BUFx12
leaf buffer (16.97 uW) stands at the tip of a 3.92 um piece; in release 1.1
a BUFx8 (7.96 uW) stood there. The drop at the feeding via stack is the same
in both (2.24 and 2.27 mV, summed from the sign-off's segment currents),
and the rise lies wholly along the piece (2.38 against 1.59 mV). The power
saved in the SRAMs is spread over the macros and only lowers the drop at the
stacks a little, so the block's power does not decide this figure.

On the base the cause is the same at another edge. The VDD hot spot is the
east edge of bank 1, on the longest VDD piece (4.67 um), with a BUFx12
trunk buffer (14.82 uW, 69% of the piece's load) and a BUFx4f leaf at its
tip: 1.64 mV at the stack and 2.91 mV along the piece. The VSS hot spot is
the east edge of bank 2 (4.78 um), where bank 2's macro clock gate
(10.12 uW) and a leaf buffer carry 89% of the load. The nearest clusters
stand 10.0 and 29.4 um (Manhattan) from the two hot spots, on other rails,
and draw no current. Keeping the strong clock buffers off the rail
pieces beside the halos, or a via stack at each halo edge, would remove the
hot spot; neither was tried, because both rails stay under a quarter of the
3% limit.

The current times distance of a piece, which the script gives to rank the
pieces, overstates the drop along it by 15 to 20% against the sign-off's
solver, and the drop at the via stacks (1.5 to 2.3 mV) was not split by
layer. The script stops on a missing file or section and on a line it
cannot read; it was seen to fail on a sign-off folder without drop
results.

6 Own checks and flow changes
=============================

Three of the project's own checks needed a change for the spares, each
kept strict and seen to fail on a bad input.

* The scan check (``scripts/check_scan_chains.py``) now reads the final
  netlist. Every flop but the spares must be in a chain, no spare may be in
  one, and each spare flop's CLK, D, SI and SE must be on a net driven by a
  tie-low cell. On the base: 9,075 flops in eight chains of 1,134 to 1,135
  and 72 spare flops tied low. It fails on a chain list with one ordinary
  flop left out ("1 flops of the final layout are in no chain", on every
  release) and on a netlist with a spare clock pin moved onto a signal net
  ("1 spare flop pins are on no tie-low net", on the base).
* The placed-design check (``flow/check_placed.tcl``) passes the timer's
  unclocked-pins warning only when every pin that it lists is the clock pin
  of a ``spare_`` instance on a net driven by a tie cell alone, and reports
  the count: 72 in each mode. Its new self-test case moves an ordinary
  flop's clock pin onto a tie-low net, and the check fails it in both modes
  on releases 1.0 and 1.4.
* The power split (``scripts/power_split.py``) counts the spares as a part
  of their own, so that the spare ICG is not taken for a register gate.

The stages changed only where the spares need it: the scan swap and the
stitching skip ``spare_`` instances, and the sweep after the chains are
reordered no longer removes spare buffers, whose outputs are open. On the
try without release 1.3's settings (taps at release 1.0's level) the macro
gate stage stopped because two gates had left the same tree net, which its
sweep then read after destroying it; nets are now held by name. Whether
the signed-off base meets that case was not recorded. Every cell of a cluster but the flops is marked do-not-touch, so
that no repair resizes or removes it. The flops stay free of that mark,
which the tree builder cannot pass, and no repair reaches them because they
have no timing path.

7 Function
==========

The sign-off proves the final netlist equal to the synthesized one and
compares it with the RTL of release 1.3; 6 of 29,421 compare points
(counters of the lane decode) rest on 20,000 random cycles rather than on
proof. ``make spare-equivalence`` proves the placed netlist, spares
included, equal to the release 1.3 RTL, with the registers free, so no
spare flop can reach an output. The gate-level runs of the locked testbench
pass on the final netlist, the scan shift simulation passes through every
chain, and the four-state reset simulation of the routed netlist passes.
Coverage and mutants are those of release 1.3 (100% lines and branches,
mutants 30 of 30 and 19 of 20), since the RTL and bench did not change.

8 Not done
==========

* No metal-only fix was made on the base; its capacity is the plan's
  (specification, section 16.3), not a result.
* Over the banks a 50 x 50 um region holds at most two clusters, about half
  the fix that the plan sizes the base for.
* Why the tree builder made 152 more buffers round the clusters, and why
  its trunk buffers land on rail ends beside the halos, was not analysed.
* The drop hot spots were found, not removed.
