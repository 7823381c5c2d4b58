=======================
First placement run
=======================

1 Run
=====

The first synthesized netlist of Sueca-DSR (34,735 cells, 8,265 flip-flops,
16,663 um2 with the eight SRAM macros) was taken through the layout stages up
to detailed placement with ``make layout``. The outline was derived from that
area at 46% utilization and 1.5:1, and the macros were placed by the
floorplan table. All 8,265 flip-flops were swapped to scan flip-flops and
stitched into eight chains. Timing is at the slow corner (SS, 0.63 V, 100 C)
with the functional constraints, ideal clocks and wires estimated from
placement.

The stages ran in the times below (wall clock, four threads, 28 s for the whole
``make layout``).

=============  ========  ========================================================
Stage          Time (s)  Result
=============  ========  ========================================================
floorplan      2         core 239.166 x 159.300 um, 590 rows, 8 macros FIXED
scan_swap      0         8,265 flip-flops to SDFHx1, scan_en on every SE
taps           1         1,243 taps and an end cap at each row end, reach 24.95 um
power_grid     1         both nets connected, 234 VDD and 228 VSS source points
place_global   9         timing-driven, 6,154 um2 of cells after its repairs
scan_stitch    0         chains of 1,034 and 7 x 1,033, ring domain in chain 4
place_detail   9         repair, legalization, placement check clean
report_placed  2         timing and global-route estimate
=============  ========  ========================================================

2 Results
=========

The figures of the placed design are listed below. Utilization counts standard
cells and macros over the core, without taps.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Core (die less 1.08 um margin)   239.17 x 159.30 um, 38,099 um2
Utilization at floorplan         46.0%
Utilization placed               46.8% (47.4% with taps)
SLVT share of the cells          4.9%
core_clk setup WNS / TNS         +51.1 ps / 0 ps
ring_clk setup WNS               +2,751.7 ps
Hold WNS (ideal clocks)          -10.2 ps
Crossing and port bounds         99 endpoints fail, WNS -1,098.3 ps (3.1)
Global route usage               14.5%, M4 highest at 22.1%, no overflow left
Tightest gcell                   117% at (53.6, 61.6) um, 1.0% of the die above 100%
Global route wire length         620,479 um
Scan chains                      1,034 and 7 x 1,033 flip-flops (0.1% apart)
Floorplan check                  PASS
===============================  ==========================================

The worst core_clk endpoints, from ``placed_summary.rpt``:

.. code-block:: text

   group           failing       wns_ps       tns_ps
   core_clk              0         51.1          0.0
   ring_clk              0       2751.7          0.0
   path_delay           99      -1098.3    -104796.3

The result pins are spread in lane order along the whole south edge (648 pins
at 0.357 um, about seven M5 tracks each), so no second layer was needed. The
request pins were left to the pin placer inside the north edge, and 80% of
them gathered between x = 93 and 106 um.

.. figure:: ../doc/layout_placed.png
   :width: 800

   Placed layout: return buffer column on the west, the header and payload
   banks across the middle, result pins along the south edge.

The picture shows the cells pulled towards the bank pin edges and the south
band, with the north-west corner above the return buffer column and the
south-east corner almost empty. The free area is used at about 32% on average,
so this does not yet cost wire length or congestion.

3 Findings
==========

3.1 Ring ports under the core-to-ring bound
-------------------------------------------

All 99 failing endpoints are ring ports and ring registers, reported as
launched by core_clk. Synthesis maps the ring clock mux as an OA222 cell
((~test_mode | core_clk) & (test_mode | ring_clk) & (core_clk | ring_clk)), so
the case analysis on test_mode does not stop core_clk at the third term. The
146 ring registers are then clocked by both clocks, and the 1,000 ps
core-to-ring bound meets the 2.0 ns port budget:

.. code-block:: text

   Startpoint: u_ring.ring_out_valid$_DFF_P_ (clocked by core_clk)
   Endpoint: ring_out_valid (output port clocked by ring_clk)
                        1000.0 1000.0   max_delay
                       -2000.0 -1000.0   output external delay
                              -1098.5   slack (VIOLATED)

The fix is in synthesis or the constraints: a mux form that the case analysis
can cut, or a stop of core_clk at the mux output in mode func. Repair in the
placement stages spends part of its effort on these endpoints until then.

3.2 Placed timing without repair
--------------------------------

The first pass had only the design repair before legalization. core_clk then
failed on 17 endpoints in the plane evaluators and the intake, the worst
being ``g_eval[1].u_eval.sum_1[19]`` at -75.6 ps. A setup repair was added to
the detailed placement stage, which closed core_clk in 6 s. A lower global
density target was tried as well, and it lost both wire length and slack.

=============================  =============  ====================  ====================
Figure                         Density 0.55   Density 0.55, repair  Density 0.45, repair
=============================  =============  ====================  ====================
core_clk WNS (ps)              -75.6          +51.1                 +22.1
core_clk failing endpoints     17             0                     0
Legalized HPWL (um)            481,943        476,982               515,555
Global route wire (um)         629,515        620,479               660,797
Global route usage             14.7%          14.5%                 15.5%
=============================  =============  ====================  ====================

The middle column is the run of section 2.

3.3 Scan inputs in mode func
----------------------------

With scan_en held at 0 in the functional constraints, the SI pin of every scan
flip-flop (8,265) is an unconstrained endpoint. A check of unconstrained
endpoints in mode func must leave SI out, or read the shift constraints.

4 Not checked
=============

No clock tree was built, so hold and skew figures are not meaningful yet. The
static drop was not computed, and the source points in
``build/layout/power_sources.toml`` are not yet read by the sign-off
configuration. The early sign-off run was not made on this DEF. The 616
output ports have no slew limit in the constraints, and the slowest reached
333 ps (res_stencil). SRAM timing rests on the typical-only views and is an
estimate.

5 Next changes
==============

* Place the request pins in lane order across the middle of the north edge,
  as the result pins are on the south edge, so that the intake spreads along
  the north band.
* Rerun placement once the ring clock mux is cut in mode func, and judge the
  crossbar density limit again on the routed congestion.
* The core is 11 um narrower than planned, because the netlist has 35,000 of
  the planned 52,000 cells. The header bank's east edge is now 2.4 um inside
  the core. A smaller area stops the floorplan, so the macro table or the
  evaluator count must follow the next synthesis.
