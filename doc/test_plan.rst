==============================
Sueca-DSR Testbench Plan
==============================

This plan describes the self-checking testbench of Sueca-DSR: what each run
drives and checks, how its two clocks are made, and how the register counters
are compared with the reference model. The architecture and the interfaces
are those of the Sueca-DSR specification and the Sueca-DSR interface
specification, which this plan cites by section number.

1 Parts
=======

==================================  ===============================================================
File                                Content
==================================  ===============================================================
``tb/tb_sueca_dsr.sv``              bench top: clocks, resets, drivers, monitors, ring master, runs
``model/dsr_model_pkg.sv``          reference model, stepped once per core_clk rising edge
``tb/dsr_stim_pkg.sv``              stimulus: tiles, waves, tile writes and the random generator
``eco/stall_counters_bench.patch``  releases 1.1 and 1.2: REQ_STALLS, WR_STALLS, the ring timing
                                    and ``+test=stalls``
==================================  ===============================================================

The design stands once, as ``dut``, and every port connects to the bench
signal of its own name. The sign-off runs the bench from each entry of the
design description's plusargs on the RTL, on the synthesized and on the routed
netlist, with line and branch coverage and with drawn mutants. Release 1.0 has
eleven runs; releases 1.1 and 1.2 add ``+test=stalls``, twelve in all. A run
passes when its last line is ``BENCH PASS``. Every run has a watchdog of
300,000 core cycles.

2 Clocks and resets
===================

2.1 Periods
-----------

The core period comes from ``+period_ns``, which the sign-off passes as the
period of the configuration's core_clk: 1.0 ns for releases 1.0 and 1.1 and
0.909 ns for the 1.1 GHz grade. The ring period has a plusarg of its own,
``+ring_period_ns``, and its default is 5.04 ns, 0.8% above the 5.0 ns of the
specification, section 2.1. Neither period depends on the other.

The bench's time precision is 0.1 ps, and each clock's half period is a whole
number of steps: 5,000 steps at 1.0 ns, 4,545 at 909 ps and 25,200 for the
ring. Each clock therefore runs at exactly its period. The bench fails a
period that is not a whole number of 0.2 ps, and checks every rising edge of
each clock against its period.

Release 1.2's runs had a 1 ps precision, and the bench then derived the ring
period from the core period (5.03 core periods). The half period of 454.5 ps
was rounded to 455 ps, so core_clk ran at 910 ps (the sign-off's probe read
0.910000 ns), and ring_clk at 4.572 ns.

2.2 Ring offset
---------------

Edges of the two clocks could meet only on the lattice of the greatest common
divisor of the two half periods: 200 steps (20 ps) at 1.0 ns and 45 steps
(4.5 ps) at 909 ps. The ring clock starts at a random multiple of that lattice
step between 2% and 40% of the ring period, plus half a step. No ring edge
then meets a core edge: each lies at least 10 ps (1.0 ns) or 2.2 ps (909 ps)
from the nearest one, which keeps the order of sampling at the ports well
defined. The offset changes with the seed, and the bench fails if the two
periods leave no lattice.

2.3 Phase step and count
------------------------

The phase of a ring edge is its distance from the last core_clk rising edge.
From one ring edge to the next it moves by the ring period modulo the core
period, and it takes (core period) / gcd(ring period, core period) distinct
values before the pattern repeats.

==========  ===========  ==========  ===============  ==========  ===========================
Core        Ring         Phase step  gcd              Phases      Pattern repeats after
==========  ===========  ==========  ===============  ==========  ===========================
1000 ps     5040 ps      40 ps       40 ps            25          25 ring cycles, 126 core
909 ps      5040 ps      495 ps      9 ps             101         101 ring cycles, 560 core
==========  ===========  ==========  ===============  ==========  ===========================

The ring period is no whole multiple of either core period, and the phase
walks through the whole core cycle, 40 ps or 9 ps apart.

``+test=stalls`` measures, for each phase, the delay from the ring edge that
brings a word to the core cycle in which the node performs it (section 4.2).
It measures one phase that has no delay yet per read, up to 300 reads, and is
complete when the phases of the next 198 ring edges all have one. The
phases repeat every 25 or 101 ring edges, so any 198 consecutive edges hold
every phase, and the calibration ends once all 25 or 101 are measured,
within its 300 reads. A timed access is sent only on an edge whose phase is
measured. The runs of this release measured 25 phases at 1.0 ns and 101 at
909 ps, with delays of 8 to 9 core cycles at both.

With a core period of 909 ps, a phase count of at most 101 needs a ring
period that is a multiple of 9 ps, since 909 = 9 x 101; 5.04 ns is 560 x 9 ps
and 126 x 40 ps. On the 0.2 ps grid within 1% of 5.0 ns, only 4.95 ns, at
the 1% bound, gives as few phases at both core periods. Release 1.2's 4.572
ns against 910 ps gave a step of 22 ps and 455 phases, more than the 300
reads, and the calibration failed.

2.4 Resets
----------

The specification, section 2.3, asks for at least 16 core_clk cycles and at
least 8 ring_clk cycles on each reset pin. A core reset and the reset from
power-up last the longer of 8 ring periods and 16 core periods, 40.32 ns at
both core periods (16 core periods are 16 or 14.5 ns). A ring reset alone,
and both together, last 8 ring cycles counted on the ring clock.

3 Runs
======

=====================  ==========================================================================
Run                    Drives and checks
=====================  ==========================================================================
``test=workload``      sustained streams of each tile mode, throughput and latency figures,
                       light waves behind plane, RAW_S and conflict waves, credit gaps
``test=conflict``      bank conflicts and the issue order of two waves in progress
``test=writes``        tile writes interleaved with requests on the same tiles, both interfaces
                       loaded so that requests and writes alternate
``test=credits``       credit gaps, a full return buffer and its drain, spurious credits, small
                       credit counts, bypass disabled, a consumer larger than the buffer
``test=modes``         every tile mode, inactive lanes, plane arithmetic, reserved modes,
                       every mode table entry
``test=ring``          reset values, every register written and read back, words for other
                       nodes, counting disabled and enabled in traffic, every counter's wrap
``test=core_reset``    core reset alone, tile writes caught by it
``test=ring_reset``    ring reset alone
``test=reset_sweep``   each reset at its minimum length in every cycle of a ring access, and
                       test_mode holding both resets inactive
``test=random``        random mix of requests, writes, credits, ring words and resets, seeds 1
                       and 2
``test=stalls``        releases 1.1 and 1.2: ring calibration, timed register accesses,
                       REQ_STALLS and WR_STALLS, CONFLICT_BEATS and RB_HIGH_WATER at their
                       edges
=====================  ==========================================================================

Every run compares each result lane with the model, the ready outputs with the
model in every cycle, and every register read with the model. The sweep of a
core reset over a ring access spans the access's ring cycles converted to core
cycles with the two periods, plus five.

4 Register checks
=================

4.1 The model's registers
-------------------------

The model keeps the value of every register after each of the last 2,048
core edges. CONFLICT_BEATS and RB_HIGH_WATER follow the interface
specification, section 8, with no alternative:

* CONFLICT_BEATS adds all conflict beats of a wave accepted at edge e at edge
  e + 3, if COUNT_EN is 1 in the cycle that ends there. A write of
  CONFLICT_BEATS performed in that cycle wins over the addition.
* RB_HIGH_WATER takes the return buffer occupancy after edge k at edge k + 1
  when it is above the register's value after edge k, whatever COUNT_EN
  holds in releases 1.0 to 1.4, and only if COUNT_EN is 1 in the cycle that
  ends at edge k + 1 from release 1.5. A write performed in the cycle that
  ends at edge c loads at edge c and wins over the occupancy after edge
  c - 1.

In release 1.0's model the other event counters count at the event's edge,
which the read window below covers. The model of releases 1.1 and 1.2 counts
every counter at the edge that the interface specification, section 8, gives.

4.2 Reads in a window and timed accesses
----------------------------------------

The core cycle in which a ring access is performed depends on the phase of
the two clocks. A plain read passes when the value equals the model's value
after some core edge from the one before the word entered the node to the
one at which the answer left it.

``+test=stalls`` first calibrates that delay for every phase on reads of
WAVES under a stream of one-beat waves, where WAVES changes at every edge
(section 2.3). A timed access is then performed in a known cycle: a timed
read must return exactly the model's value after the edge before that cycle,
and a timed write is placed in the model at the edge that ends it. Timed
accesses read and write REQ_STALLS, WR_STALLS, CONFLICT_BEATS, RB_HIGH_WATER
and every other event counter in traffic, and change COUNT_EN there.

The run fails unless each of these cases occurs at least once:

* a write of each stall counter meets a stall of that counter, and COUNT_EN
  changes beside a stall of each;
* COUNT_EN changes in the cycle of a CONFLICT_BEATS addition and in the cycle
  before one, and a write of CONFLICT_BEATS meets an addition;
* a write of RB_HIGH_WATER meets a rise, and RB_HIGH_WATER rises while
  COUNT_EN is 0 (one of four buffer fills runs with COUNT_EN at 0); from
  release 1.5 that fill must leave the register at 0, and an occupancy above
  it must be passed over at least once while COUNT_EN is 0;
* from release 1.5, COUNT_EN is cleared and set in the cycle of an
  RB_HIGH_WATER rise and in the cycle before one, four cases counted apart
  (six rounds clear COUNT_EN in a buffer fill and set it again in the drain);
* CONFLICT_BEATS and RB_HIGH_WATER are each read in the cycle right after
  they changed, so that a count one edge late returns the earlier value;
* a tile write loses its turn to a request.

A scratch copy of the RTL whose CONFLICT_BEATS counts one cycle late, one
whose RB_HIGH_WATER takes the occupancy one cycle late, and one whose
RB_HIGH_WATER stops while COUNT_EN is 0 each fail ``+test=stalls`` at 1.0 ns
and at 909 ps (``runs/bench_1_2_1.rst``).

The bench of release 1.5 adds, in ``+test=stalls``, a full return buffer
with COUNT_EN at 0 and the register at 10, which must still read 10 and then
take a write of 20 and, once COUNT_EN is 1, the full buffer's 64, and a core
reset in mid-traffic with COUNT_EN at 0, after which the register reads 0
and CTRL its reset value. Its sign-off plants the release 1.4 line and a
COUNT_EN read one cycle early (the value being written to CTRL), and each
fails ``+test=stalls`` (``runs/metal_1_5.rst``). A bench of release 1.2.1 on
the release 1.5 RTL fails ``+test=stalls`` too, as a design that stops
RB_HIGH_WATER under COUNT_EN should.

4.3 Known weakness
------------------

Release 1.0's function has no ``+test=stalls`` and so no timed access. Its
bench compares CONFLICT_BEATS and RB_HIGH_WATER exactly, but at an edge
within the read window, so a count one cycle late passes there: the scratch
copies above pass all eleven runs of release 1.0's bench at both periods. The
edge of each counter is checked by the bench of releases 1.1 and 1.2.

4.4 Release 1.6
---------------

In the benches of releases 1.1 to 1.5 a write of CONFLICT_BEATS meets an
addition only by chance, in the stream of two-lane waves of ``+test=stalls``.
The bench of release 1.6, the compact derivative, adds a timed case after
that stream. With COUNT_EN at 1 and the intake idle, the word of a timed
write is sent first. Once the node has taken it, the calibrated ring delay
gives its access cycle, and a wave whose lanes all lie in one bank of a tile
that reads payload rows is queued so that it is accepted three edges before
the edge that ends that cycle. Its conflict beats are then added at that
edge. Six rounds place the addition one edge before the write's edge, at it,
and one edge after it, twice each. The first write at the addition's own
edge writes 0xFFFFFFFF, so an addition applied after the write would wrap the
counter, and a timed read of CONFLICT_BEATS follows every write. The model
counts the case in its count of writes that meet an addition, as before, and
a round that misses the addition fails the run as a testbench error. No
check of the earlier benches is changed.

``make compact-seeds`` runs every entry of the compact design's bench list at
seeds 1 to 8 on the project's simulator, from the patched copy. The seed of
an entry is replaced, so the two random entries become one. The runs can go
side by side (``make -j8 compact-seeds``), each on one thread
(``SEEDS_THREADS``). A run fails when its log holds BENCH FAIL or an ERROR
line, has no verdict, names another test or seed, or its simulation exits
non-zero or takes over 300 s (``SEEDS_TIMEOUT``). Each listed miss
(``SEEDS_MISSES``) names its test, its seed and the one error that its log
may hold. A listed run counts as the miss only if its verdict is FAIL, it
names its test and seed, every error it counts is printed, and each printed
error is the listed one. It then prints a MISS line, and every other failing
run a FAIL line. The target passes only if every other run passes, and a
listed miss that passes must be taken off the list. The table of results is
written to ``build/compact/seeds/summary.txt``.

Two runs are listed misses: ``+test=random`` at seeds 2 and 8. At those
seeds an earlier segment of the random test sets CREDIT_INIT to 2 or 4 while
requests still queue, so the return buffer cannot drain within the bound of
the credit gap that follows (200 cycles against a bound of 37 at seed 2, 47
against 40 at seed 8). The model agrees with the design in every cycle, and
the bench of release 1.0 fails at the same seeds, so the cause is the bound
of the test, which is kept as it is. The listed error of both is ``buffer
took N cycles to drain, bound M``. Of the 88 runs, 86 pass, in 8 s with
eight runs side by side. ``make compact-seeds-selftest`` runs the
release 1.5 bench at seeds 3 and 5 of ``+test=stalls`` and passes only if
the regression fails and seed 3 fails for CONFLICT_BEATS. It then runs
``+test=random`` at seeds 2 and 8 on a copy of release 1.6 whose NONE tiles
return a depth of 3F800001 (``tests/faults/seeds_depth_one.patch``), and
passes only if the regression fails both runs on that depth.

The bench draws random numbers inside the argument lists of some calls, such
as the tile, lane kind and mask of a random request. The sign-off's simulator
evaluates those arguments from right to left and the project's simulator from
left to right, so one seed gives different waves in the two, and the failing
seeds differ between them. The table below lists the seeds among 1 to 8 at
which ``+test=stalls`` fails, at each release's own core period. Every
failure is the CONFLICT_BEATS check.

=================  ===========  ===========================  ===========================
Bench              Period       Sign-off's simulator         Project's simulator
=================  ===========  ===========================  ===========================
Release 1.1        1.0 ns       5, 7                         none
Release 1.2        909 ps       none                         8
Releases 1.3, 1.4  1.0 ns       5, 7                         none
Release 1.5        1.0 ns       3, 5                         3
Release 1.6        1.0 ns       none                         none
=================  ===========  ===========================  ===========================

This stays open for releases 1.1 to 1.5, whose benches are kept as they were
signed off. Their listed seed of ``+test=stalls`` passes. The release 1.5
bench draws more numbers before the stream than that of release 1.1, which
moves its failing seeds. The change of COUNT_EN in the cycle before an
addition is still left to chance in release 1.6. Over seeds 1 to 40 of the
sign-off's simulator it is missed at seed 11 in the benches of releases 1.5
and 1.6, and the project's simulator misses it at none of them.

The sign-off of the compact derivative with its lock, design, bench,
coverage and mutant checks gives the figures below, which equal those of
release 1.5. Its fault check finds both planted faults of release 1.5 in
``+test=stalls``.

==================  ==========================================
Figure              Release 1.6
==================  ==========================================
Runs                12, all pass
Lines covered       628 of 628
Branches covered    200 of 200
Mutants, all        30 of 30
Mutants, control    19 of 20, survivor 98 (older_slot at 0)
==================  ==========================================

The run of ``make -j8 compact-seeds`` on the patched copy of release 1.6 gives
the results below. It took 12 s, and 61 s with the runs one after another.

=================  =============================  ==============================
Entry              Seeds passed                   Failed
=================  =============================  ==============================
Ten entries        1 to 8 each                    none
``test=random``    1, 3, 4, 5, 6, 7               2 and 8, the drain bound
=================  =============================  ==============================

Both failures come from the drain bound of a credit gap in ``+test=random``.
An earlier segment of those runs left CREDIT_INIT at 2 (seed 2) or 4 (seed
8), and requests were still queued, so the return buffer cannot drain at one
wave per cycle as the bound assumes. The design matched the model in every
cycle and no other check failed. The bound is kept, so the regression fails
until that test is settled.

4.5 Release 1.7
---------------

Release 1.7, the derivative on 256x64 memories, runs the bench of release
1.6 with its patches, unchanged, on its own patched copy. The bench compares
every lane's depth and stencil with the model, so a bank whose halves are
mixed up or never written fails it at once. Three faults planted in the
sign-off configuration (``signoff/sueca_dsr_sram64.toml``) show that it
tells the halves of a bank apart, each a patch of the RTL patch:

======================================  ==================================================  =====================
Fault                                   What it changes                                     First failure
======================================  ==================================================  =====================
``sram64_halves_swapped``               a bank's bits 63:0 read from the upper macro and    wave 1 of
                                        bits 127:64 from the lower                          ``+test=workload``
``sram64_high_write_off``               the upper macro's write enable held at 0, so bits   wave 1 of
                                        127:64 are never written                            ``+test=workload``
``sram64_header_high_read_off``         the header's upper macro enabled on header writes   wave 17 of
                                        alone, never on a read                              ``+test=workload``
======================================  ==================================================  =====================

Each fails all 12 entries of the bench list in the project's simulator at
seed 1, and the sign-off's faults item, which also plants the two faults of
release 1.5, passes with all five failing the bench. The first two fail on
the first wave of each test, since every depth or stencil then comes from
the wrong or an unwritten half. The third fails on the first PLANE wave,
whose depth comes out of gradients that were never read (depth 2f800000
against 3effffff). No bench patch was needed.

The project's model of the 256x64 macro (``sim/fakeram_256x64.sv``) is
tested apart from the bench (``make sram64-model-test``): one 256x128 model
and two 256x64 models, the lower taking bits 63:0 and the upper bits
127:64, share clock, chip enable, write enable and address, and random
traffic runs for 20,000 cycles at seeds 1, 2 and 3, with the chip enable
off in about a quarter of the cycles, writes in about a third of the
enabled ones and the addresses drawn mostly from 16 rows. After each edge
the two halves' read data side by side must equal the 256x128's bit for
bit in four states, and at least a quarter of the reads must meet written
rows (about 9,500 of 10,000 do). ``make sram64-model-test-selftest`` runs
the test on a copy of the model whose write ORs into the row, as the kit's
generator models it, and passes only if the test fails (it fails at cycle
12).

``make sram64-seeds`` runs the seed regression of section 4.4 on the
derivative's copy, with the same listed misses: 86 of 88 runs pass, and
``+test=random`` fails its drain bound at seeds 2 and 8 as for release 1.6.

5 Figures
=========

The sign-off's bench, coverage and mutant checks of this release's run give
the figures below (``runs/bench_1_2_1.rst``).

======================  ==================  ==================  ====================
Figure                  Release 1.0         Release 1.1         1.1 GHz grade
======================  ==================  ==================  ====================
Runs                    11, all pass        12, all pass        12, all pass
Lines covered           610 of 610          628 of 628          628 of 628
Branches covered        193 of 193          200 of 200          200 of 200
Mutants, all            30 of 30            30 of 30            30 of 30
Mutants, control        19 of 20            20 of 20            20 of 20
======================  ==================  ==================  ====================

The surviving control mutant of release 1.0 holds older_slot at 0 in the lane
decode. A formal proof shows that it changes no output (``make
check-older-slot``, ``runs/formal_older_slot.rst``).
