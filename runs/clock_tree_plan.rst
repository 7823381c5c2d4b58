===============================
Clock tree against its plan
===============================

1 Runs
======

The clocking section of the specification plans a balanced trunk from the
north pin to the four quadrants, a branch of its own for each port register
bank (request registers on the north edge, write and test registers on the
east edge, output register on the south edge) and a ring_clk tree from the
east pin. The shipped tree had been left to the tree builder. Three trees
were built on the same placement and the same flow (commit c35e540, layout
rebuilt from floorplan to GDS at eight threads), and each was measured on its
routed layout with ``scripts/report_clock_groups.tcl`` and
``scripts/report_hold_classes.tcl`` on the router's extraction.

* Builder: the tree builder's tree from the north pin (``clock_tree_plan =
  builder``), with the SRAM taps of that commit.
* Planned: ``flow/clock_plan.tcl`` (``clock_tree_plan = planned``) finds the
  registers that capture from the req, wr and res ports, and the clock gates
  that clock only such registers, by query, and hangs each bank on a branch
  buffer at the centre of its sinks. Every other load of the root net goes to
  a buffer of its quadrant. The branch buffers are kept, so that the tree
  builder builds and balances the trees below them.
* Banks only: the same, with ``clock_quadrants = 0``, so that only the three
  port banks have branches of their own.

The ring_clk tree is the same in all three. ``dsr_clock_mux`` stands at the
east edge beside the ring_clk pin, and its output feeds the ring node alone,
which is the planned ring tree.

2 Results
=========

The planned branches found 5 sinks on the north edge (the request register
gate and four ungated registers), 2 on the east edge and 21 on the south edge
(the four output register gates and the result credit registers). The table
gives latencies midway between early and late arrival, as sign-off measures
them. Port skew is the largest distance of a port register from the mean of
all core_clk flops, which is the sign-off figure, and the spread is the
distance between the earliest and the latest port register.

=========================================  =============  =============  =============
Figure                                     Builder        Planned        Banks only
=========================================  =============  =============  =============
core_clk flops, mean latency SS / FF (ps)  271.3 / 158.2  326.9 / 192.6  299.9 / 176.4
core_clk flops, skew SS / FF (ps)          44.4 / 26.8    33.6 / 23.0    30.0 / 18.4
North port registers, mean SS (ps)         277.5          324.7          298.9
East port registers, mean SS (ps)          265.7          328.5          303.6
South port registers, mean SS (ps)         275.7          327.0          301.9
Port skew SS / FF (ps)                     21.7 / 13.4    17.3 / 10.5    12.7 / 8.2
Port register spread SS (ps)               33.1           28.0           23.1
SRAM clock pins, latency range SS (ps)     189 to 280     274 to 331     249 to 289
Gated flops, mean / skew SS (ps)           271.7 / 37.2   327.0 / 29.6   300.6 / 30.0
Ungated flops, mean / skew SS (ps)         268.9 / 33.6   326.4 / 31.6   295.4 / 22.4
Ring domain, func, mean / skew SS (ps)     127.7 / 3.4    130.3 / 6.7    133.2 / 7.5
Ring domain, shift, mean SS (ps)           278.6          316.9          290.7
core_clk tree buffers                      864            882            846
Clock network power SS / FF (mW)           3.66 / 5.91    3.85 / 6.23    3.88 / 6.26
Hold cells                                 1,880          2,950          2,178
Setup WNS at SS, router (ps)               +41.9          +0.3           +13.6
Hold WNS at FF, router (ps)                +9.5           +5.3           +7.6
=========================================  =============  =============  =============

The planned tree keeps the port registers closer together, but every branch
below a fixed buffer is balanced to the slowest of them, so the insertion
delay grows by 56 ps at SS and the derated part of every hold check with it.
Its hold cells rise by 1,070, most of them between registers and at the
request and write ports, and its setup slack falls to +0.3 ps. The banks
alone cost less, but still 300 hold cells and 28 ps of setup slack more than
the builder's tree. The clock power differs by 5% at most.

3 Decision
==========

The builder's tree is kept. Its port skew of 21.7 ps at SS in this measure is
within the 30 ps limit, and it is better on insertion delay, hold cells,
setup slack and clock power. The clocking section of the specification now
describes that tree with its measured figures. ``flow/clock_plan.tcl`` stays
in the flow, behind ``clock_tree_plan``, so that the comparison can be built
again.

4 Not checked
=============

The planned and banks-only layouts were not taken through the whole
sign-off, and their clock power comes from the timer's report with the
clocks toggling at their rate, not from the workload.
