===============================
Placement against the floorplan
===============================

1 Placement by unit
===================

The placed picture showed the quarter south of B3 and the header nearly
empty, although the floorplan section put the plane evaluators there. Every
placed cell was mapped to its unit with ``make units`` (``scripts/unit_map.py``):
registers by their names, unnamed logic by the unit whose registers its
fan-out cone reaches most. The merge has no register, so its logic is counted
with the units that it feeds, mostly the collector. The table gives the cells
of each unit and the box that holds 90% of them (5th to 95th percentile of the
cell centres) in core coordinates, for the placement that ships (commit
c35e540, ``build/layout/reports/units_placed.rpt``).

=============  ======  ==========  =================  =================  ===============
Unit           Cells   Area (um2)  x, 90% (um)        y, 90% (um)        Centre (um)
=============  ======  ==========  =================  =================  ===============
Intake         3,431   553.2       131.5 to 204.8     117.3 to 162.9     (172.4, 144.4)
Lane decode    3,808   571.0       93.4 to 176.1      125.7 to 162.1     (129.9, 147.9)
Header path    188     46.7        119.7 to 206.5     43.3 to 157.3      (174.6, 106.6)
Write port     550     120.4       207.9 to 241.6     115.7 to 157.5     (225.4, 143.4)
Beat pipe      3,072   503.1       64.7 to 170.9      44.1 to 153.8      (104.9, 120.1)
Crossbar       13,011  1,995.6     45.4 to 128.3      34.4 to 101.9      (79.3, 68.6)
Evaluators     11,230  1,679.7     130.8 to 198.7     5.3 to 94.6        (165.3, 45.0)
Collector      3,422   683.4       40.3 to 128.9      14.7 to 121.1      (69.5, 56.7)
Return         6,546   896.6       37.3 to 175.9      1.8 to 122.2       (72.1, 41.4)
Ring           2,068   322.6       206.6 to 244.7     58.5 to 85.7       (227.9, 68.8)
=============  ======  ==========  =================  =================  ===============

The crossbar fills the west half of the south band under B0 and B1, between
the return buffer column and the channel between B1 and B2. The evaluators
lie east of it, under B2 and B3, from the south edge up into the channel
between them, and the ring node lies south of the header by its pins. The
quarter south of B3 and the header holds the east end of the evaluators and
the ring, and is otherwise left empty. The picture ``runs/placement_shipped.png``
is a copy of ``build/layout/layout_units_placed.png``, which ``make units``
writes with ``scripts/unit_picture.py``.

2 Trial with an evaluator region
================================

A trial placement guided the evaluators into the planned quarter. Their
registers and clock gates, and the logic that feeds their registers alone
(10,200 cells, found by fan-in cone), were put into an inclusive region of
x = 176 to 244 um, y = 2 to 67 um for global placement. Cells shared with
other units stayed free, and other cells could enter the region. The rest of
the flow was that of commit c35e540. The picture
``runs/placement_region_trial.png`` was written by ``scripts/unit_picture.py``
from the trial's placed DEF and its unit map.

=====================================  ====================  ====================
Figure                                 Shipped               Region trial
=====================================  ====================  ====================
Evaluators, centre (um)                165, 45               210, 35
Setup WNS after placement repair (ps)  +45.4                 -112.2
Failing endpoints after placement      0                     44
Global route wire length (um)          735,971               773,997
Global route overflow                  0                     0
M3 / M4 / M5 use at global route       17.5 / 24.5 / 10.7%   20.0 / 24.9 / 12.2%
Setup WNS at SS, routed (ps)           +41.9                 +26.7
Standard cells, routed                 51,115                52,653
=====================================  ====================  ====================

The worst paths of the trial run from the plane step registers of the beat
pipe (plane_dx, plane_dy) through the carry-save adders of the evaluators.
Each such register drives all eight evaluators, and packed into the corner
they stretch its net over the whole region: 15 fF and a 198 ps edge at the
register (placed_timing.rpt of the trial), which the placement repair left
to the later stages. The crossbar did not gain
from the room: neither layout overflows, and M4, the fullest layer, is at
about 25% in both. The trial costs 5% more wire and 1,540 more cells, and
ends 15 ps worse in setup.

3 Decision
==========

The placement of the placer ships, and the floorplan section of the
specification now describes it with the figures above.

4 Not checked
=============

The trial could not be taken past the scan order stage of the shipped flow.
Its placement repair put cells other than buffers into two scan chains, and
the scan order stage now stops on a chain that it cannot walk to its output.
Its routed figures come from the run made before that stop was added, in
which those chains were reordered in part, so its hold cell count (3,292)
is not compared. The trial was not taken through the sign-off.
