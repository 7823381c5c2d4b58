=======================
First clock tree runs
=======================

1 Run
=====

The clock tree stage was tried on the placed design of the first netlist
(41,600 cells, 9,041 flip-flops) and again after the delta add moved into the
crossbar (9,009 flip-flops). Every run builds the core_clk tree from the north
pin with BUFx12 to BUFx4f LVT buffers, clock wires estimated on M5 and a skew
bound of 30 ps. Latencies are at the slow corner with placement estimates,
late derate included. The two questions were how to clock the eight SRAMs and
what slew the tree must aim at.

2 SRAM clock pins
=================

The SRAM clock pin has 25 fF, about forty flip-flops' worth, and all eight
pins stand at the top of the macros' pin edges. The variants below were
compared on the first netlist. The mean is that of the register clock pins.

===============================================  ==============  =========  ===========
SRAM clock                                       SRAM arrival    Mean       Worst slew
===============================================  ==============  =========  ===========
On the tree as ordinary sinks                    305 to 318 ps   294 ps     8 nets over
Copy of a leaf on the parent net, at the SRAM    289 to 322 ps   268 ps     29 ps
The same copy at the parent net's pin            289 to 323 ps   268 ps     111 ps
One stage above that depth, at the SRAM          271 to 295 ps   268 ps     37 ps
===============================================  ==============  =========  ===========

Left on the tree, the SRAMs raised every latency by 26 ps and eight clock nets
broke the slew limit. Tapped at the depth of the registers, the SRAMs came up
to 54 ps late, because no ungated leaf lies within 50 um of the banks' pins
(the registers beside them are gated). A late SRAM clock costs hold at its
inputs, which need 50 ps. Tapped one buffer stage above the registers' depth,
the SRAMs are clocked within 27 ps of the mean, and the SRAM inputs that fail hold before
repair fell from 458 to 16.

On the second netlist a BUFx8 tap, placed halfway between the tree and the
pin, reached 60.0 ps at the pin (SS). A BUFx12 there gave 46 ps, and that is
the stage's setting.

3 Slew aim
==========

The kit's limit is 60 ps at the typical corner, and the check holds it at
every corner. The tree's aim (set_max_transition on clock paths before the
tree) was varied on the second netlist, with 45 ps at the register pins.

===========  =========  ===============  ======  ==========================
Aim (ps)     Buffers    Latency (ps)     Skew    Routed slew, SS (ps)
===========  =========  ===============  ======  ==========================
45           1,026      298 to 313       15      46
50           874        271 to 300       29      51
60           660        265 to 287       22      67 (10 pins over 60)
none         595        262 to 281       19      57 (first netlist)
===========  =========  ===============  ======  ==========================

At 60 ps the routed tree broke the limit at the slow corner, because the
estimate does not see the routed leaf wires. At 45 ps the tree grew to ten
levels and 1,026 buffers. The aim is 50 ps, which leaves 9 ps at the slow
corner and 22 ps at typical after routing.

4 Not checked
=============

The ring clock was not given an explicit root. The tree builder runs core_clk
through the clock mux into the ring registers, and ring_clk reaches the mux
through one buffer, so both modes see one tree behind the mux. Useful skew on
the port registers was not tried.
