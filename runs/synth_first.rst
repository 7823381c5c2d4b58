=======================
First synthesis run
=======================

1 Run
=====

The first complete RTL of Sueca-DSR was synthesized with ``make synth`` at
NUM_EVAL = 4, against the functional constraints (core_clk 1000 ps, ring_clk
5000 ps, 5% derates) and the slow RVT, LVT and SLVT libraries of ASAP7 (SS,
0.63 V, 100 C). The eight SRAM macros are black boxes from their typical-only
Liberty, so every figure that contains an SRAM is an estimate. The netlist is
flat, registers keep their RTL names and polarity, and every flip-flop is a
DFFHQNx1 or DFFHQNx2 that the layout swaps to SDFHx1.

2 Results
=========

The main figures of ``build/synth`` are listed below. Area is the Liberty area,
and the macros take 11,431.9 um2 of it.

================================  ================================================
Figure                            Value
================================  ================================================
Cells                             35,848 (35,840 standard cells and 8 macros)
Flip-flops                        8,333
Area                              16,806.2 um2, of which 5,374.3 um2 standard cells
Threshold flavors                 31,183 RVT, 3,981 LVT, 676 SLVT
SLVT share                        1.9% (limit 35%)
Clock gates                       94 ICGx1, all instantiated in the RTL
Setup, synthesis estimate         met with 1 ps to spare (wires, tree, port buffers)
Setup, ideal clocks, no repair    -135.0 ps WNS, -16,474.8 ps TNS (fan-out wires)
Setup, static timing, no wires    +66.9 ps core_clk, +2,791.6 ps ring_clk
Hold, static timing, no wires     -20.3 ps at inputs that enter a flip-flop directly
Equivalence with the RTL          proved (scan_en held at 0, scan_out removed)
Early sign-off                    lock, constrained, exceptions, sdc pass
================================  ================================================

The flip-flops map to the cells below. No other flip-flop type occurs.

======================  ======  ======  ======
Cell                    RVT     LVT     SLVT
======================  ======  ======  ======
DFFHQNx1                8,152   106     37
DFFHQNx2                2       31      5
======================  ======  ======  ======

The worst paths without wires, from static timing of the netlist in mode func:

.. code-block:: text

   u_ring.g_counter[6].value[31]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  940.16  873.27   66.89 (MET)
   g_eval[0].u_eval.sum_1[16]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  937.50  863.57   73.92 (MET)
   u_intake.intake_mask[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   21.15    0.81  -20.34 (VIOLATED)

The hold misses are request and ring inputs with a minimum input delay of 0,
which the layout repairs. The early sign-off run on ``build/synth/sueca_dsr.v``
ended as follows, and a run on the placed DEF of the first placement passed the
same checks, with the scan chains stitched:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 49 s
   PASS  exceptions   3 of 3 items passed, 49 s
   PASS  sdc          21 of 21 items passed, 50 s
   figures: timed_endpoints=21016 exceptions=11 excepted_endpoints=154 max_delays_ns=1

3 Cells by unit
===============

The cells of each unit come from a run that keeps every module and names each
cell after its unit. That run has 35,628 cells, 220 fewer than the flat
netlist, because no logic crosses a module border. The planned counts are those
of the specification, section 14.1, with E = 4.

================================  ==============================  ========  =======  =======
Unit                              Instance                        Planned   Cells    Flops
================================  ==============================  ========  =======  =======
Intake, skid buffer, mode table   u_intake, u_mode_table          2,300     3,666    937
Lane decode, beat sequencer       u_lane_decode                   2,500     3,348    629
Header and payload address        u_header_path                   1,500     322      100
Tile write port                   u_write_port                    400       542      268
Pipeline fields                   u_beat_pipe                     1,800     2,406    813
Crossbar, two stages              u_crossbar                      12,000    9,983    1,842
Delta add and merge               u_merge                         3,500     2,111    0
Plane evaluators (4)              g_eval[0..3].u_eval             11,200    5,461    652
Beat collector                    u_collector                     1,800     2,623    1,294
Return buffer and output          u_return                        3,100     3,477    1,332
Ring node, registers, counters    u_ring                          2,500     1,649    460
Synchronizers, clock mux, top     u_core_reset, u_ring_reset,     1,200     32       6
                                  u_ring_clock_mux, top level
Total                                                             43,800    35,620   8,333
================================  ==============================  ========  =======  =======

The clock gates are counted in the unit that holds them. The plane evaluators
take half the planned cells (1,365 each), and the header path a fifth. The mode
table and the intake take more, because the 768 mode flip-flops need a 256-way
write decode and a 256-to-1 read.

The table was made with this command:

.. code-block:: text

   make synth SYNTH_WORDS=hierarchy=keep SYNTH_DIR=$SCRATCH/synth_modules

4 Evaluator count
=================

NUM_EVAL lies in the package, so the other two values were built from a copy of
the RTL with that one line changed, in a scratch folder outside the checkout:

.. code-block:: text

   cp -r rtl $SCRATCH/eval8
   sed -i 's/NUM_EVAL    = 4;/NUM_EVAL    = 8;/' $SCRATCH/eval8/dsr_pkg.sv
   make synth SYNTH_RTL=$SCRATCH/eval8 SYNTH_DIR=$SCRATCH/synth_eval8

The three builds are compared below. All three meet the synthesis estimate of
the clock.

==========  ========  ==========  =====================  ============
NUM_EVAL    Cells     Flops       Standard cells (um2)   SLVT share
==========  ========  ==========  =====================  ============
2           34,000    7,979       5,013.3                2.6%
4           35,848    8,333       5,374.3                1.9%
8           41,612    9,041       6,186.1                1.9%
==========  ========  ==========  =====================  ============

Each evaluator adds about 180 flip-flops and 900 to 1,450 cells. NUM_EVAL = 8
comes nearest to the planned 52,000 cells, at 10,400 below it. The planned figure
includes about 20% of buffering that synthesis leaves to the layout, so even at
E = 8 the core that the outline derives from this area is smaller than the
planned 250 x 167 um.

5 Findings
==========

5.1 Ring clock mux
------------------

The inferred ring clock mux was mapped as an OA222 with the shared term
(core_clk | ring_clk). Case analysis on test_mode could not cut core_clk there,
so in mode func the 146 ring registers had both clocks, and the ring ports met
the 1000 ps ring-to-core bound. The mux is now built from kit cells (AO22 and
an inverter), and the same endpoint is timed against ring_clk alone.

.. code-block:: text

   before  u_ring.in_valid$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  972.00 2030.44 -1058.44 (VIOLATED)
           ring_out_data[0] (output)            -1000.00  117.26 -1117.26 (VIOLATED)
   after   u_ring.in_valid$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R) 4822.00 2030.44 2791.56 (MET)

Synthesis itself carries no case analysis through the mux, with either form,
so its script cuts core_clk from the ring registers and the crossings. Without
that cut the ring logic was built for 1000 ps, and
``u_ring.in_data[41]`` to ``u_ring.ring_out_data[14]`` missed it by 197 ps.

5.2 Port budgets in the synthesis estimate
------------------------------------------

The budgets count from the mean clock arrival at the registers, but the
synthesis estimate counted input delays from the clock source and so gave
every input the depth of the clock tree, about 210 ps. The path from req_valid
to ``u_intake.in_flight[6]`` started at 437 ps in place of 650 ps. A zero clock
latency in synthesis removes that credit, and the path is now built to the
full budget.

5.3 Unknown values after reset
------------------------------

A four-state run of the gates from power-up showed x at req_ready and 69 other
points where the RTL has a value, through choices whose two arms agree while
the select is unknown. Synthesis now keeps such choices where the gates need
them.

========================  ===========  ===========
Figure                    Before       After
========================  ===========  ===========
Cells                     34,322       35,960
Area (um2)                16,667.1     16,810.7
x after reset             70 points    none seen
========================  ===========  ===========

5.4 Inferred clock gates
------------------------

Inferring further ICGx1 gates (8 bits or more on one enable) added 32 gates for
256 flip-flops and 168 cells. The estimated power moved from 28.05 to 28.07 mW
under random activity, and each inferred gate ties its SE pin low, which would
stop the scan shift through its flip-flops. No gates are inferred.

6 Not checked
=============

Hold is not timed by synthesis, and the static timing above has no wires and
ideal clocks. The shift constraints were read and judged by the early sign-off
run, and the hold checks between the core and ring registers in mode shift
are present (+58.5 ps at ``u_ring.u_ack_sync.sync_stage`` with ideal clocks),
but they only become meaningful after the clock tree, which the ring clock mux
delays. The equivalence proof covers mode func only. The RTL and testbench were
still changing, so the figures belong to the RTL of this run.
