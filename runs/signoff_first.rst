=======================
First full sign-off run
=======================

1 Run
=====

The routed layout of the second netlist (``build/layout/final.def`` and
``final.gds`` from ``make backend``) was judged by the whole sign-off with
``signoff run signoff/sueca_dsr.toml -j 8 --out build/signoff/full``. The
configuration had gained the static drop sources of the power grid stage
(``signoff/sueca_dsr.sources.toml``, 247 points on each rail) and five
crossing entries: the two reset synchronizers, the request and acknowledge
synchronizers of the ring, and the held access and read data behind them.
No ``[[allow]]`` entry was needed. The run took 16 minutes.

2 Results
=========

The verdict was SIGNOFF FAIL, on one check. Every check and its main figure
are listed below.

============  ======  ===========================================================
Check         Result  Figure
============  ======  ===========================================================
lock          pass    the locked limits are included unchanged
design        pass    14 of 14 items
bench         pass    15 of 15 runs, latency 10 cycles, delta and raw 1 wave a cycle
coverage      pass    lines and branches 100%
mutants       pass    100% of mutants, 95% of control mutants caught
gatesim       pass    22 of 22 runs on the synthesized and the routed netlist
size          pass    41,999 logic cells of 104,000
equiv         pass    routed netlist equal to the synthesized one (scan_en at 0)
rtl           pass    8 of 29,215 points rest on 20,000 random cycles
structure     pass    no latch, loop, constant output or unread input
crossings     pass    77 crossings in 5 entries
placement     pass    legal, taps within 12.4 um, utilization 48.5%
macros        pass    8 SRAMs inside, on grid, supplies on the grid
grid          pass    VDD and VSS fed and connected
routing       pass    0 opens, 0 shorts, 0 rule violations, nothing above M7
antenna       N/A     the kit has no antenna rules
power         pass    65.1 mW on the workload at 1 ns (43.7 mW in the SRAMs)
ir            pass    0.56% on VDD, 0.67% on VSS (limit 3%)
drc           pass    0 markers beyond stock blocks (43,728 stock markers)
lvs           pass    0 opens of 56,192 nets, 0 shorts, 1,071 ports labelled
corners       pass    SS, TT and FF with one set of RC rules
parasitics    pass    every loaded net annotated
slack         pass    setup +37.6 ps at SS, hold +9.3 ps at FF
clocks        pass    skew 42.7 ps, port skew 23.3 ps, clock slew 32.0 ps at TT
electrical    pass    worst slew 253 ps of 320, every port buffered
sdc           pass    21 of 21 items
constrained   pass    19 of 19 items
exceptions    pass    11 exceptions, 158 endpoints
goals         pass    4 of 4 goals
record        error   ``runs/signoff.csv`` has no row for sueca_dsr
============  ======  ===========================================================

The checks frozen, rebuilt, levels and faults had nothing to judge.

The slack figures of each mode and corner are listed below, in ps.

=======  =========  =========  =========  =========
Mode     Setup SS   Setup FF   Hold SS    Hold FF
=======  =========  =========  =========  =========
func     +37.6      +189.9     +24.0      +9.3
shift    +3,836     +4,375     +24.0      +9.3
=======  =========  =========  =========  =========

The layout's own extraction had given +30.2 ps of setup at SS and +9.4 ps of
hold at FF, so the flow's reports are within 8 ps of sign-off and on the safe
side for setup.

3 Findings
==========

The one failure is book-keeping. The record check compares a run's main
figures with ``runs/signoff.csv``, which holds no row yet. A run with
``--record`` writes that row, and the file must then be committed.

4 Not checked
=============

SRAM timing and power rest on the typical-only views and are estimates. The
DRC deck ran on 85 of the die's 425 windows of 10 um.
