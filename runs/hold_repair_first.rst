=======================
First hold repair runs
=======================

1 Run
=====

After the clock tree, timing is repaired at the slow and the fast corner in
both modes at once, first on placement estimates and then on the global
routes. The shift mode leaves scan_en free, so every scan input is a hold
endpoint there. The first complete runs to detailed routing needed about
4,000 hold cells in a design of 45,000, nearly a tenth of the cells, so the
endpoints behind them were sorted before anything was changed.

2 Findings
==========

The hold cells of a routed design drove the pins below (second netlist, hold
margins of 0 ps on the tree and 5 ps on the global routes, HB cells allowed,
3,984 hold cells).

========================================  =======
Pins behind hold cells                    Cells
========================================  =======
Scan inputs (SI)                          1,703
Other hold cells (chains)                 1,146
Flip-flop data inputs, mostly ports       495
SRAM data and address inputs              about 600
========================================  =======

The scan inputs were the largest group. Chains are stitched by place before
the tree exists, and a shift between flops on two leaves of the tree meets
the difference of their latencies plus 5% derate on the branches that they
do not share. On the placed tree the hold slack of each shift was:

=====================  ======  ==========  ============  ==========
Shift                  Count   Below 0 ps  0 to 10 ps    10 ps up
=====================  ======  ==========  ============  ==========
Between flops on one   3,460   0           1             3,459
leaf
Between two leaves     5,541   92          787           4,662
=====================  ======  ==========  ============  ==========

Inputs from ports need 35 to 50 ps each at the fast corner, since the
constraints allow 0 ps of outside delay against the mean clock arrival and
the derates open 17 ps between the reference register and the capturing one.

3 Fixes
=======

Two changes followed.

* A stage after the tree gathers each chain's flops by clock leaf, in windows
  of 64 neighbours along the chain, keeping both ends and the band of each
  chain. Shifts between leaves fell from 5,541 to 1,508 (1,880 with windows
  of 32, 1,297 with 128). The new order is written to
  ``build/layout/scan_chains_ordered.txt``.
* Hold repair may use the HB delay cells, which the bar on weak cells
  (``*xp*``) also covers. They give more delay for their area than BUFx2.

Their effect on the routed design is listed below. All three layouts met
setup and hold at both corners after routing.

=========================================  ===========  ===========  ============
Figure                                     Buffers      HB cells     Reordered
=========================================  ===========  ===========  ============
Hold cells after the tree                  2,718        1,862        1,263
Hold cells at the global routes            1,424        2,040        1,072
Hold cells in the routed design            4,244        3,984        2,406
Utilization of the core                    48.8%        48.8%        48.6%
=========================================  ===========  ===========  ============

4 Open points
=============

The scan shift simulation reads the chains as stitched at placement by
default. On the routed netlist it must take the new order:
``make check-scan-shift SCAN_NETLIST=build/layout/final.v
SCAN_CHAINS=build/layout/scan_chains_ordered.txt`` shifted 128 bits through
each of the eight chains. Useful skew on the input registers, which would
spare most port hold cells, was not tried.
