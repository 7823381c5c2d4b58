=================================================
Release 1.2.1: a bench with clocks of their own
=================================================

Release 1.2.1 changes the testbench alone: ``tb/tb_sueca_dsr.sv``,
``model/dsr_model_pkg.sv`` and ``eco/stall_counters_bench.patch``, with the
bench's time precision in ``design.json``. The RTL, the ECO's RTL patch, the
SRAM models, the stimulus package, the limits and every layout, netlist and
hand-off view stay as they were. This record lists every check that changed,
the runs that show the new checks failing on bad inputs, and the sign-off of
the three configurations with the new bench. The testbench plan
(``doc/test_plan.rst``) describes the bench as it now stands.

1 Checks that changed
=====================

Clocks and resets, in the bench top (testbench plan, section 2):

* ring_clk has a period of its own, ``+ring_period_ns``, 5.04 ns by default.
  It was 5.03 core periods: 5.03 ns at 1.0 ns and 4.572 ns at 909 ps.
* The time precision is 0.1 ps, in the bench and in the design description,
  and each half period is a whole number of steps. It was 1 ps, which held
  909 ps as 910 ps (release 1.2's runs, by the sign-off's probe: core_clk
  0.910000 ns, ring_clk 4.572000 ns).
* New: the bench fails a period that is not a whole number of 0.2 ps, and
  checks every rising edge of each clock against its period.
* The ring offset is a random multiple of the lattice of edges that the two
  clocks could share, plus half a step, between 2% and 40% of the ring
  period. It was 5 x (20 to 400) + 3 ps scaled by the core period. It takes
  one draw of the random generator, as before, so the draws that follow are
  those of before.
* Core resets and the reset from power-up last the longer of 8 ring periods
  and 16 core periods, 40.32 ns. They lasted 8 ring periods, 40.24 ns at
  1.0 ns and 36.58 ns at 909 ps.
* The sweep of a core reset over a ring access spans the access's ring
  cycles converted to core cycles with both periods, plus five: 41 offsets at
  1.0 ns and 39 at 909 ps. It spanned five core cycles for each ring cycle,
  plus five: 35 at both.
* The credit gap check of ``+test=workload`` and ``+test=credits`` takes its
  backlog at the falling edge, because at the rising edge the monitor may
  not yet have stepped the model. Release 1.1's bench patch held this fix;
  with the new ring offsets the race appeared in release 1.0's bench too
  (``+test=random +seed=2``: "buffer took 25 cycles to drain, bound 24"), so
  it moved into the bench top. The bound is unchanged.
* The design stands as ``sueca_dsr dut (.*)``: every port connects to the
  bench signal of its own name, and the port map that the bench top repeated
  is gone.

CONFLICT_BEATS and RB_HIGH_WATER, in the model (testbench plan, section 4.1):

* CONFLICT_BEATS adds all conflict beats of a wave at edge e + 3 of its
  acceptance, under COUNT_EN of the cycle that ends there, and a write in
  that cycle wins. A read matched before if it lay anywhere between a count
  per beat and a count at acceptance.
* RB_HIGH_WATER takes the occupancy after edge k at edge k + 1, whatever
  COUNT_EN holds, and a write wins over the occupancy of its cycle. A read
  matched before if it equalled either a register taken at edge k under
  COUNT_EN or one taken at edge k without it.
* Release 1.1's model also let CONFLICT_BEATS hold any value once COUNT_EN
  changed while a wave was in progress, until a write while the core was
  quiet. That escape and its write are removed.

``+test=stalls`` (releases 1.1 and 1.2, testbench plan, section 4.2):

* CONFLICT_BEATS and RB_HIGH_WATER join the counters that timed reads pick
  from in traffic.
* New: four fills of the return buffer with credits withheld, in which
  RB_HIGH_WATER rises at every edge. Two read it in the fill, two write it
  there, and the third runs with COUNT_EN at 0.
* New: a stream of 3,000 two-lane waves in one bank, of one or two beats, in
  which CONFLICT_BEATS is written, read and COUNT_EN changed in turn.
* New cases that the run requires: COUNT_EN changed in the cycle of a
  CONFLICT_BEATS addition and in the cycle before one, a write of
  CONFLICT_BEATS meeting an addition, a write of RB_HIGH_WATER meeting a
  rise, RB_HIGH_WATER rising with COUNT_EN at 0, and each of the two read in
  the cycle right after it changed.
* The note of COUNT_EN changes while a wave was in progress is replaced by
  the cases above.

Nothing else in the three files changed. The stimulus package is locked and
unchanged, and the hunk of the bench patch that adds its conflict waves is
unchanged.

2 Runs of the bench
===================

Every run passes on the RTL of each configuration, with the calibration of
``+test=stalls`` complete at both core periods. The figures below are from
the sign-off's bench check of this release's run.

.. code-block:: text

   Configuration   core_clk  ring_clk  runs  ring phases  delay (core cycles)  all runs
   sueca_dsr       1.0 ns    5.04 ns   11    -            -                    1.3 s
   sueca_dsr_eco   1.0 ns    5.04 ns   12    25           8 to 9               1.4 s
   sueca_dsr_1100  0.909 ns  5.04 ns   12    101          8 to 9               1.5 s

"all runs" is the simulator's wall time of every run of the bench check
added up, against the 40 s that the design description allows. The sign-off's
probe read core_clk at 1.000000 and 0.909000 ns and ring_clk at 5.040000 ns.

The cases of ``+test=stalls``, from its log, at 1.0 ns and at 909 ps:

.. code-block:: text

   1.0 ns: ring delay measured at 25 phases, 8 to 9 core cycles
   236 timed ring accesses. Counter writes met a stall of their counter 9 times (REQ_STALLS) and 7 times
   (WR_STALLS), COUNT_EN changed beside a stall 30 and 8 times, a write lost its turn 611 times
   CONFLICT_BEATS: COUNT_EN changed in the cycle of an addition 10 times and in the cycle before it 8 times,
   a write met an addition 3 times; RB_HIGH_WATER: a write met a rise 2 times, it rose with COUNT_EN at 0 57 times
   timed reads in the cycle right after a change: CONFLICT_BEATS 9, RB_HIGH_WATER 2, REQ_STALLS 16,
   WR_STALLS 10, other counters 4

   909 ps: ring delay measured at 101 phases, 8 to 9 core cycles
   191 timed ring accesses. Counter writes met a stall of their counter 9 times (REQ_STALLS) and 7 times
   (WR_STALLS), COUNT_EN changed beside a stall 23 and 6 times, a write lost its turn 599 times
   CONFLICT_BEATS: COUNT_EN changed in the cycle of an addition 6 times and in the cycle before it 10 times,
   a write met an addition 3 times; RB_HIGH_WATER: a write met a rise 2 times, it rose with COUNT_EN at 0 63 times
   timed reads in the cycle right after a change: CONFLICT_BEATS 8, RB_HIGH_WATER 2, REQ_STALLS 18,
   WR_STALLS 6, other counters 3

With the two registers compared by these rules alone, every run passes on
the RTL of both functions at both periods, and on both netlists of each
configuration (gatesim). No difference was found between the RTL and the
interface specification, section 8, for either register, so the
specification is unchanged.

3 Seen to fail
==============

Scratch copies of the patched RTL, not committed, each with one change in
``rtl/dsr_ring.sv``, were run through the bench of releases 1.1 and 1.2 at
1.0 ns and at 909 ps:

* CONFLICT_BEATS one cycle late: ``ev_conflict_beats`` passes a register of
  its own before the counter;
* RB_HIGH_WATER one cycle late: the register compares and takes the
  occupancy of one cycle earlier;
* RB_HIGH_WATER stopped by COUNT_EN: it rises only while COUNT_EN is 1, the
  alternative that the model used to accept.

Each fails ``+test=stalls`` and passes every other run. The first failing
timed read of each:

.. code-block:: text

   CONFLICT_BEATS one cycle late, 1.0 ns: 40 errors in +test=stalls
   ERROR 15000.010 ns core edge 15000 ring edge 2976: ring read 12 in the cycle after core edge 14978
   returned 000003ca, model has 000003d0
   CONFLICT_BEATS one cycle late, 909 ps: 12 errors in +test=stalls
   ERROR 21833.867 ns core edge 24020 ring edge 4332: ring read 12 in the cycle after core edge 23995
   returned e3d4d0e8, model has e3d4d0e9

   RB_HIGH_WATER one cycle late, 1.0 ns: 2 errors in +test=stalls
   ERROR 3261.850 ns core edge 3262 ring edge 647: ring read 17 in the cycle after core edge 3240
   returned 00000016, model has 00000017
   RB_HIGH_WATER one cycle late, 909 ps: 2 errors in +test=stalls
   ERROR 8150.267 ns core edge 8966 ring edge 1617: ring read 17 in the cycle after core edge 8941
   returned 0000001a, model has 0000001b

   RB_HIGH_WATER stopped by COUNT_EN, 1.0 ns: 3 errors in +test=stalls
   ERROR 4431.130 ns core edge 4431 ring edge 879: ring read 17 in the cycle after core edge 4409
   returned 00000000, model has 00000017
   RB_HIGH_WATER stopped by COUNT_EN, 909 ps: 3 errors in +test=stalls
   ERROR 9294.347 ns core edge 10225 ring edge 1844: ring read 17 in the cycle after core edge 10200
   returned 00000000, model has 0000001b

CONFLICT_BEATS one cycle late also loses or gains the beats of a wave whose
addition moves across a change of COUNT_EN, which the reads of the counters
after each part of the run find as well.

The same copies of the release 1.0 RTL pass all eleven runs of release 1.0's
bench at both periods, whose reads are compared within their window and not
at their edge (testbench plan, section 4.3).

The clock checks, on bad inputs:

.. code-block:: text

   +period_ns=0.9091 (half period 454.55 ps)
   ERROR 0 ns core edge 0 ring edge 0: testbench: the periods 0.909100 and 5.040000 ns are not whole numbers of 0.2 ps steps

   the bench compiled with a 1 ps time precision, +period_ns=0.909
   ERROR 1.365 ns core edge 1 ring edge 1: testbench: core_clk rose 0.9100 ns after its last edge, period 0.9090 ns

4 Sign-off
==========

``make signoff`` on the sources of commit 2ddd399 (the bench of this
release) rebuilt nothing of the layouts (the patched copy's synthesis ran
again and gave the same netlist) and judged the three configurations:

.. code-block:: text

   SIGNOFF PASS sueca_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sueca_dsr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL sueca_dsr_1100 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The grade's record held no power, which its sign-off had never taken. Every
other check of the grade passed, the bench, coverage, mutants, gate
simulations, power and drop included, and every own check of the three
passed. The record was then taken again for the figures that the bench
moves, with ``signoff run CONFIG --only bench,power --record``, which writes
those figures alone:

.. code-block:: text

   Configuration   Figure         Before     After
   sueca_dsr       bench_cycles   6421       6424
   sueca_dsr       power_mw       65.0805    65.0721
   sueca_dsr_eco   bench_cycles   6491       6494
   sueca_dsr_eco   power_mw       64.9322    64.924
   sueca_dsr_1100  bench_cycles   6494       6540
   sueca_dsr_1100  power_mw       none       70.9027

The workload's cycles move with the reset from power-up (40.32 ns, 8 ring
periods) and the ring accesses at its start and end, which the core period
no longer scales: the core traffic between them takes the same cycles in the
three configurations. Every other recorded figure is unchanged.

The bench checks of the three configurations:

.. code-block:: text

   Configuration   lines       branches    mutants, all  control   gatesim
   sueca_dsr       610 of 610  193 of 193  30 of 30      19 of 20  22 of 22
   sueca_dsr_eco   628 of 628  200 of 200  30 of 30      20 of 20  24 of 24
   sueca_dsr_1100  628 of 628  200 of 200  30 of 30      20 of 20  24 of 24

The control mutant that release 1.0's bench leaves is the one of release 1.0,
older_slot held at 0, which a formal proof shows changes no output
(``runs/formal_older_slot.rst``). No new survivor appeared. The layouts,
netlists and views are unchanged: the manifests of the three releases match
hash for hash, and the grade's commit line was renewed because
``flow/grade.mk`` lost its drop estimate. The release run of this release,
commit a39cefd, repeated the whole sign-off of the three configurations from
a clean checkout, with the release bars, and each gave SIGNOFF PASS
(``runs/release_1_2_1.rst``).
