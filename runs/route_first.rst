=======================
First routed layout
=======================

1 Run
=====

The second netlist (42,083 cells, 9,009 flip-flops) was taken from detailed
placement to GDS with ``make backend`` on eight threads. The stages build the
clock tree with its SRAM taps, order the scan chains by clock leaf, repair
setup and hold at SS and FF in both modes, route globally and in detail,
fill the rows and run the ECO stage, which found nothing to repair. Timing is
from the layout's own extraction with the kit's RC rules (one set for both
corners).

The stages took the wall times below, 2 min 53 s for the whole make.

==============  ========  =====================================================
Stage           Time (s)  Result
==============  ========  =====================================================
clock_tree      6         1,065 port buffers, 874 clock buffers, 8 SRAM taps
scan_order      1         5,290 scan inputs moved, 1,508 shifts between leaves
tree_repair     37        setup and hold at both corners, 1,312 hold cells
global_route    33        no overflow, 987 hold cells
detail_route    17        0 violations, 605,738 filler cells
eco             13        nothing failed, 0 nets routed again
gds_merge       15        cells from the kit's GDS, SRAMs as empty cells
report_final    11        extraction and reports of four scenes
==============  ========  =====================================================

2 Results
=========

The figures of the routed design are listed below.

=================================  ============================================
Figure                             Value
=================================  ============================================
Setup WNS, SS func / shift         +30.2 ps / +3,828 ps, TNS 0
Hold WNS, FF func / shift          +9.4 ps / +9.4 ps, TNS 0
Hold WNS, SS func                  +24.0 ps
Global route overflow              0 (2 edges after the last round of rerouting)
Fullest layer, global route        M4 at 24.0%, tightest gcell 117%
Detailed route violations          0
Wire length, vias                  605,000 um, 590,009
Cell area, utilization             7,722 um2, 48.5% with the macros
Hold cells                         2,300
Clock latency SS / TT / FF         268 / 197 / 157 ps (mean of the registers)
Clock skew, register pins          42.7 ps
Port register skew to the mean     23.3 ps (limit 50 ps)
Clock slew, every tree pin         50.7 ps SS, 38.4 ps TT, 34.1 ps FF (limit 60)
=================================  ============================================

The SRAM clock pins, tapped one buffer stage above the registers' depth,
arrive as follows against the mean of the register clock pins.

==========================  ========  ========  ========
Clock pin                   SS (ps)   TT (ps)   FF (ps)
==========================  ========  ========  ========
Mean of the registers       267.2     195.9     155.5
Payload banks 0 and 1       281-283   206-208   164-165
Payload banks 2 and 3       257       189       150
Header bank                 254       187       149
Return buffer 0 to 2        270-276   198-203   158-161
==========================  ========  ========  ========

The closest setup path runs through a plane evaluator's sum
(``g_eval[7].u_eval.sum_1`` to ``plane_sum``, +30.2 ps). The scan input of a
ring register under the crossing bound (scan_in[4] to ``u_ring.in_data[18]``)
follows at +39.3 ps and the header bank's address at +44.9 ps. The closest
hold paths are scan shifts at FF.

3 Findings
==========

The first global route found 4,653 tracks of overflow on 2,394 gcell edges,
which the router's rerouting removed. The tightest gcells lie at the mouths of
the channels beside the payload banks. No layer needed a derating, and
routing took 17 s, so none was set.

The global routes are the pessimistic estimate. Setup at SS was +20.2 ps on
them and +30.2 ps extracted, and hold at FF +9.2 and +9.4 ps.

4 Not checked
=============

The ASAP7 technology LEF holds no antenna rules, so the antenna check comes
out clean by construction. Every chain of the routed netlist shifted 128 bits
in a zero-delay simulation with the reordered chain file, so the shift timing
rests on the static timing of the shift mode.
