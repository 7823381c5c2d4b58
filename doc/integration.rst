=================================
Sueca-DSR Integration Notes
=================================

Sueca-DSR is placed once in each shader core, eight times in the GPU. It is
one flat hard block of 248.238 x 166.320 um in ASAP7, with its long edges
north and south, and it is closed for 1.0 GHz at the slow corner. The block
takes wave requests from the wave launcher on the north edge, returns results
to the shader register file on the south edge, and takes tile writes from the
depth/stencil test unit and the register ring on the east edge. The west edge
has no pins. The port list, the bit layouts and every handshake rule are in
the Sueca-DSR Interface Specification; the block's architecture is in the
Sueca-DSR Specification.

Unless a figure names another run, the layout figures below come from the
signed-off layout of commit d9d72cb: the whole sign-off of that layout
(recorded in the project's sign-off figures, ``runs/signoff.csv``) and
``make handoff`` on it, whose views the hand-off manifest lists. The release
run of release 1.0 (commit 7887cb6, run record "Release 1.0") rebuilt that
layout byte for byte and gave the same figures and the same views. Every figure
that involves an SRAM rests on the SRAMs' typical-only Liberty, derated by 10%
at each corner, and is an estimate.

1 Views
=======

``make handoff`` writes the views below into one folder, ``build/handoff``,
from the signed-off layout, and adds ``manifest.txt``, which lists each file
with its size and SHA-256 and names the commit that the layout comes from. The
same manifest is kept in the repository (``runs/handoff_manifest.txt``), so a
bundle can be compared with it. No view carries a write date.

========================  ==========================================================  ==============
File                      Content                                                     Corner
========================  ==========================================================  ==============
sueca_dsr.gds             layout; the SRAM macros are empty cells (section 9)         any
sueca_dsr.lef             abstract: signal pins, M7 supply pins, M1 to M7 closed      any
sueca_dsr.v               signed-off netlist, scan chains stitched                    any
sueca_dsr.spef            extracted parasitics; the kit has one RC set                any
sueca_dsr_pins.txt        pin order: index, pin, edge, layer, position (um)           any
sueca_dsr_func_ss.lib     timing model of mode func                                   SS 0.63 V 100 C
sueca_dsr_func_ff.lib     timing model of mode func                                   FF 0.77 V 0 C
sueca_dsr_shift_ss.lib    timing model of mode shift                                  SS
sueca_dsr_shift_ff.lib    timing model of mode shift                                  FF
sueca_dsr_func_ss.sdc     constraints of mode func                                    SS
sueca_dsr_func_tt.sdc     constraints of mode func                                    TT
sueca_dsr_func_ff.sdc     constraints of mode func                                    FF
sueca_dsr_shift_ss.sdc    constraints of mode shift                                   SS
sueca_dsr_shift_tt.sdc    constraints of mode shift                                   TT
sueca_dsr_shift_ff.sdc    constraints of mode shift                                   FF
manifest.txt              size and SHA-256 of each file, layout commit                any
========================  ==========================================================  ==============

``make check-handoff`` reads the views back and fails on any of the
following, and ``make check-handoff-selftest`` sees each part fail on a bad
copy of a view:

* The LEF, the four models, the netlist, the final DEF and the pin order do
  not name the same 1069 signal pins and two supply pins, with the same
  directions and layers.
* A constraint file reads, sources or names a file outside the folder, or
  reads the environment.
* A model, read into the timer, has no arc or check at a port that switches
  in its mode.
* The port slacks of the signed-off layout under the hand-off constraints
  differ from those under the block's own constraints (section 3.2).
* A view differs from the committed manifest.

1.1 Which model serves which check
----------------------------------

Each model is written with only its own corner's libraries loaded, from the
hand-off constraints of its mode and corner without the driving cell, which
the model would otherwise count into every arc through the clock port. The
top applies its own drivers.

======================  =============================================================================
Model                   Use at the top
======================  =============================================================================
sueca_dsr_func_ss.lib   setup of every functional port path at 1.0 GHz (core_clk) and 200 MHz (ring_clk)
sueca_dsr_func_ff.lib   hold of every functional port path
sueca_dsr_shift_ss.lib  setup of scan shift and capture at 100 MHz, the scan and test ports included
sueca_dsr_shift_ff.lib  hold of scan shift and capture, where chains of neighbouring blocks meet
======================  =============================================================================

In mode func, test_mode and scan_en are held at 0 by case analysis, so the
func models have no arc on them. scan_in keeps its checks in the func models,
although the scan mux ignores it while scan_en is 0. In mode shift, test_mode
is held at 1, and ring_clk has no arc, because the clock mux then clocks the
ring domain from core_clk. Every other port has an arc or a check in each
model.

2 Pins, pin order and keep-out
==============================

=====  ================================================================  =====  =====
Edge   Pins                                                              Count  Layer
=====  ================================================================  =====  =====
north  req_*, core_clk, core_rst_n                                       162    M5
south  res_* (res_credit included)                                       648    M5
east   wr_*, ring_* (ring_clk, ring_rst_n included), scan_*, test_mode   259    M4
west   none                                                              0
=====  ================================================================  =====  =====

core_clk is at the centre of the north edge. The south pins are spread evenly
from west to east in this order: res_credit, res_valid, res_wave[0] to [5],
then lane 0 to lane 15, each lane's res_depth bits in ascending order followed
by its res_stencil bits. scan_in[i] and scan_out[i] sit side by side on the
east edge, chain 0 southmost. The other pins are placed along their edge
beside the registers that they feed or that drive them. No pin lies within
5 um of a corner.

``sueca_dsr_pins.txt`` lists every pin with its edge, layer and position along
the edge (x for north and south, y for east, in um from the block's origin),
in order along each edge. The LEF gives the pin shapes.

The abstract closes M1 to M7 over the whole block, so the top routes over it
only on M8 and M9 and reaches each pin from outside the block on the pin's
layer. The block keeps a halo of 2.16 um (eight rows) around its own SRAMs;
the same 2.16 um is asked of the top as a placement keep-out around the
block's outline, so that the top's cells and rails stay clear of the pin
stubs. This keep-out has not been tried at a top level here.

3 Timing at the top
===================

3.1 Budgets
-----------

Every input lands in a flip-flop near its pin, and every output comes
straight from a flip-flop. The block was closed with the external delays
below, counted from the mean clock arrival at its registers.

================  ========  ==========================  ===========================
Interface         Clock     func: input and output      shift (10 ns)
================  ========  ==========================  ===========================
req_*             core_clk  650 ps                      5.0 ns
res_*             core_clk  450 ps                      5.0 ns
wr_*              core_clk  400 ps                      5.0 ns
ring_*            ring_clk  2.0 ns                      5.0 ns, clocked by core_clk
scan_*, test_*    core_clk  500 ps                      5.0 ns
================  ========  ==========================  ===========================

The minimum external delay is 0 ps at every port, in both modes.

3.2 Hand-off constraints
------------------------

The block's own constraints count each budget from the mean clock arrival
through a helper of the sign-off command, which the top does not have. The
hand-off constraints carry the measured arrivals as numbers instead, one file
for each mode and corner, and read no other file. Times are in ps and loads
in fF, the units of the kit's libraries. The arrivals, taken by ``make
handoff`` from the signed-off layout and its extraction, are listed below in
ps. "Mean" is the mean over the registers of the midpoint of each one's early
and late arrival; "early" and "late" are those of the register nearest the
mean, from which the block's own constraints count.

=====  ======  ========  =========  ======  ======  ======
Mode   Corner  Clock     Registers  Mean    Early   Late
=====  ======  ========  =========  ======  ======  ======
func   SS      core_clk  8,871      271.0   251.0   291.1
func   SS      ring_clk  146        127.3   116.8   137.7
func   TT      core_clk  8,871      198.9   184.6   213.3
func   TT      ring_clk  146        94.0    86.4    101.7
func   FF      core_clk  8,871      158.2   146.4   169.9
func   FF      ring_clk  146        75.6    69.6    81.5
shift  SS      core_clk  9,017      271.2   251.3   291.0
shift  TT      core_clk  9,017      199.0   184.8   213.2
shift  FF      core_clk  9,017      158.3   147.0   169.5
=====  ======  ========  =========  ======  ======  ======

An input delay adds the late arrival to its -max budget and the early arrival
to its -min budget; an output delay subtracts the early arrival from its -max
budget and the late arrival from its -min budget. On the signed-off layout
this gives every input the same setup and hold slack as the block's own
constraints. Outputs come out lower by 9.4 to 17.7 ps at SS (5.2 to 13.4 ps
at FF), in setup and in hold: with a reference register, the timer credits
the clock path that the launching register shares with it, and a number
carries no such credit. ``make check-handoff`` holds inputs to 0.01 ps and
outputs to no more than the reference register's early-to-late spread
(23.5 to 40.0 ps).

The sign-off command measured the mean core_clk arrival in mode func at SS as
270.1 ps from its own extraction, 1 ps below the figure above.

The clocks are propagated, since the clock tree is built. The constraints keep
the block's driving cell (BUFx4_ASAP7_75t_R on every input) and load (5 fF on
every output), its 5% cell and net derates, the 10% derate on the SRAMs and
the exceptions of section 4.

4 Crossings and resets at the top
=================================

The models carry no arc between core_clk and ring_clk. Every path between the
two clocks inside the block passes a synchronizer or held data, and the block
bounds each one to one core period (set_max_delay of 1.0 ns, without clock
latency, and no hold check). Those bounds are signed off inside the block and
are not in the models. At the top:

* core_clk and ring_clk are asynchronous: declare them so (for example as
  asynchronous clock groups), so that no path from one to the other is timed
  through the block's ports.
* ring_in_* and ring_out_* are ordinary ring_clk ports: time each hop from one
  node's ring_out to the next node's ring_in as a ring_clk path with the
  models' arcs. The block was closed assuming 2.0 ns outside each of its ring
  ports, of the 5.0 ns period with 150 ps of setup uncertainty, so a hop
  meets timing when the wire between the pins and the ring_clk skew between
  the two nodes fit in what the two blocks leave: 5.0 ns less the
  clock-to-output of the sending node and the setup of the receiving one,
  both taken from the models.
* core_rst_n is asynchronous to every clock. The block synchronizes it in
  three core_clk stages, which take any arrival time, and bounds its own wire
  from the pin to the first stage to 1.0 ns. The func models carry a setup
  check of core_rst_n against core_clk (from that first stage) and no hold
  check; at the top it is a false path, or a set_max_delay of the top's own
  choosing without clock latency. The block assumes only the minimum length
  of section 5.
* ring_rst_n is asynchronous too, with the same 1.0 ns bound inside the block
  and a setup check against ring_clk in the func models. It must be shared by
  every node of the ring and the ring master, and the master sends no word
  before the 4th rising ring_clk edge at which it samples the release. The
  block assumes that it samples the release no later than one ring_clk edge
  after the master does, since a word that the master sends at its 4th edge
  reaches the first node one edge later. A top that launches the release from
  a ring_clk register and times it to every ring_rst_n pin as a ring_clk
  path, with the models' setup arcs, meets that.
* In mode shift both synchronized resets are held inactive, but the first
  synchronizer stage still captures its pin in a capture cycle: the shift
  models carry setup and hold checks of both reset pins against core_clk, so
  the top either times them or holds the pins high during scan.

5 Resets
========

core_rst_n and ring_rst_n are asynchronous and active low, and the block
synchronizes each in its own domain (Sueca-DSR Specification, section 2.3).

* Each pin must stay low for at least 16 core_clk cycles and at least 8
  ring_clk cycles, 40 ns at the nominal clocks, whether it is asserted alone
  or with the other.
* On release, counted in rising edges at which the pin is sampled high, the
  domain leaves reset at edge 3. req_ready and wr_ready follow the handshake
  rules from edge 3 on, so the first transfer can complete at edge 4, and the
  ring node takes words from edge 4 (Sueca-DSR Interface Specification,
  sections 4 and 9).
* A power-on sequence asserts both pins with both clocks running, holds them
  for the minimum length, and releases them in either order.
* The result consumer must be reset with core_rst_n. A core reset returns the
  block's credit count to its reset value and ignores credits that arrive
  during it, so a consumer that keeps its state across a core reset gets more
  results than it has room for.
* A core reset alone empties the pipeline and the return buffer, and every
  tile reads as NONE until it is written again. A ring reset alone leaves the
  core domain running.

6 Result consumer and credits
=============================

The consumer owns a credit for every result it can take. CREDIT_INIT (ring
register 0x02) holds that number and resets to 16. If the consumer can take a
different number, the number must be written after every core reset, before
the first request. The consumer returns one credit per cycle on res_credit,
for a result that it has already sampled. A credit returned with no result
outstanding is ignored, and so is every credit while the core domain is in
reset.

Results leave in the order in which waves finish, which can differ from the
order of requests, so the register file must place each result by res_wave.
The wave scheduler's wait counter can be sized to 11 cycles from acceptance
to result for delta and raw tiles without bank conflicts (10 cycles measured
by the bench).

7 Register ring
===============

The ring master must keep at most one access outstanding on the whole ring,
and send the next word only after the previous one has come back. The block
drops, with no response, a word for itself that arrives while its own access
is in progress. The hop count of a word is the number of nodes it must pass
before the node that performs the access. The block's response latency
depends on the phase of the two clocks, and grows while the core domain is in
reset, so the master waits for the response rather than counting cycles.

8 Power
=======

The block's grid ends at M7, whose vertical straps are its supply pins: 19 VDD
straps centred at x = 10.68 um + k x 12.8 um and 19 VSS straps at
x = 4.28 um + k x 12.8 um (k = 0 to 18), each 0.544 um wide, from y = 1.071
to 165.249 um. The block routes nothing on M8 or M9.

The GPU grid is expected to run horizontal M8 straps over the block, one net
every 12.8 um: VDD centred at y = 3.2 um + k x 12.8 um and VSS at
y = 9.6 um + k x 12.8 um from the block's origin (k = 0 to 12), with a via at
every crossing of an M7 strap of the same net. The static drop of the block
was analysed from those crossings, 19 x 13 = 247 points for each net, down to
the cell rails.

The limit is 3% of the rail on each net, with 3 mW for each 256 x 128 SRAM and
2 mW for each 64 x 256 SRAM (21 mW for the eight). The block used 0.606% on
VDD (4.24 mV) and 0.595% on VSS (4.17 mV), about a fifth of the limit. The
drops of the levels add, so the GPU grid from its supply down to those
crossing points must stay within the remaining 2.39% on VDD and 2.40% on VSS,
or within what the GPU's own budget leaves once the block's share is taken.

Power on the bench's workload (test=workload, mode func, TT, 6.42 us) is
65.08 mW: 43.68 mW in the SRAMs (an estimate, from their typical-only
Liberty), 3.86 mW in the clock network and 1.07 mW of leakage.

9 SRAM views
============

The block holds eight SRAM macros, which the GDS leaves as empty cells: the
kit's SRAMs have an abstract, a typical-only Liberty and no layout. The top
must merge each macro's layout into the cell of the same name before its
checks. The instances are listed below, with the lower-left corner of each
placement in um from the block's origin and the DEF orientation.

======================  ================  ================  ===========
Instance                Cell              Origin (um)       Orientation
======================  ================  ================  ===========
u_bank_0.u_macro        fakeram_256x128   73.062, 71.280    FN
u_bank_1.u_macro        fakeram_256x128   110.106, 71.280   N
u_bank_2.u_macro        fakeram_256x128   145.098, 71.280   FN
u_bank_3.u_macro        fakeram_256x128   182.088, 71.280   N
u_bank_header.u_macro   fakeram_256x128   221.076, 71.280   N
u_return.u_rb0.u_macro  fakeram7_64x256   3.078, 8.640      FN
u_return.u_rb1.u_macro  fakeram7_64x256   3.078, 60.480     FN
u_return.u_rb2.u_macro  fakeram7_64x256   3.078, 112.320    FN
======================  ================  ================  ===========

The SRAMs' timing in the models and their power in section 8 rest on the
typical-only Liberty and are estimates. With real SRAM views the top must
time the block again from the netlist and the SPEF.

10 Scan
=======

The block has 8 scan chains, with their ports on the east edge. Shift runs at
up to 100 MHz with test_mode and scan_en at 1, and capture with test_mode at
1 and scan_en at 0. Both synchronized resets are held inactive while
test_mode is 1. The chains, from the signed-off netlist:

=====  =======  ===========  ============
Chain  Flops    Input        Output
=====  =======  ===========  ============
0      1,127    scan_in[0]   scan_out[0]
1      1,126    scan_in[1]   scan_out[1]
2      1,126    scan_in[2]   scan_out[2]
3      1,126    scan_in[3]   scan_out[3]
4      1,126    scan_in[4]   scan_out[4]
5      1,126    scan_in[5]   scan_out[5]
6      1,126    scan_in[6]   scan_out[6]
7      1,126    scan_in[7]   scan_out[7]
=====  =======  ===========  ============

A load takes 1,127 shift cycles, 11.27 us at 100 MHz. The scan flip-flops
have an inverting output only, so the bit at each stage is the complement of
the one before: chain 0, of odd length, gives scan_out the complement of what
entered scan_in; the others give it unchanged. The order of the flip-flops in
each chain is read from the signed-off netlist. scan_in[4] enters a flip-flop
of the ring domain, so in mode func its checks in the models are against
ring_clk.

11 Not checked here
===================

* No top level was built: the keep-out, the M8 grid, the crossings and the
  resets above were not tried in a top, and the models were read back only by
  the block's own check.
* Every SRAM figure rests on the typical-only Liberty and is an estimate.
* The models leave out the crossing bounds inside the block (section 4).
* The hand-off constraints are pessimistic at outputs by the reconvergence
  credit of section 3.2.

12 Release 1.1
==============

Release 1.1 adds REQ_STALLS (0x18) and WR_STALLS (0x19) to the register map
(interface specification, section 8) as an ECO on the routed release 1.0
layout. The pins, the pin order, the outline, the supply pins and the LEF
abstract are those of release 1.0, whose LEF and pin order files are byte
for byte the same, so a floorplan made for release 1.0 takes release 1.1
unchanged. Software that read 0x18 or 0x19 got 0 from release 1.0.

``make eco-handoff`` writes the 15 views of section 1 from the ECO layout
into ``build/eco/handoff``, and ``make eco-check-handoff`` reads them back
with the checks of section 1 and compares them with their own manifest,
``runs/handoff_manifest_1_1.txt``. The figures that changed are below, from
the sign-off of the ECO configuration and ``make eco-handoff`` on the ECO
layout; every other figure of these notes stands for both releases.

======================================  ==========================  ==========================
Figure (section)                        Release 1.0                 Release 1.1
======================================  ==========================  ==========================
Registers with a clock arrival (3.2)    8,871 func, 9,017 shift     8,937 func, 9,083 shift
Mean core_clk arrival, func SS (3.2)    271.0 ps                    271.2 ps
Early and late, func SS (3.2)           251.0 ps, 291.1 ps          251.1 ps, 291.4 ps
Mean core_clk arrival, func FF (3.2)    158.2 ps                    158.3 ps
Output pessimism, func SS and FF (3.2)  9.4 to 17.7, 5.2 to 13.4    9.4 to 17.7, 5.2 to 10.6
Static drop, VDD and VSS (8)            0.606%, 0.595%              0.600%, 0.591%
Left to the GPU grid (8)                2.39%, 2.40%                2.40%, 2.41%
Power on the workload (8)               65.08 mW                    64.93 mW
Longest scan chain (10)                 1,127 flops, 11.27 us       1,158 flops, 11.58 us
======================================  ==========================  ==========================

The hand-off constraints of release 1.1 carry its own arrivals. The ring_clk
arrivals moved by less than 0.2 ps.

The chains of release 1.1 are listed below. Chains 3 and 4 each take one
stall counter (32 flops) and chain 7 the two stall flops. Each chain takes an
even number of new flops, so the output polarity of every chain is that of
release 1.0.

=====  =======  ===========  ============
Chain  Flops    Input        Output
=====  =======  ===========  ============
0      1,127    scan_in[0]   scan_out[0]
1      1,126    scan_in[1]   scan_out[1]
2      1,126    scan_in[2]   scan_out[2]
3      1,158    scan_in[3]   scan_out[3]
4      1,158    scan_in[4]   scan_out[4]
5      1,126    scan_in[5]   scan_out[5]
6      1,126    scan_in[6]   scan_out[6]
7      1,128    scan_in[7]   scan_out[7]
=====  =======  ===========  ============


13 Release 1.2, the 1.1 GHz grade
=================================

Release 1.2 is a 1.1 GHz grade of release 1.1 with the same function and
register map. Its pins, pin order, outline and supply pins are those of
release 1.0, and its LEF abstract names the same pins with the same shapes
(``make grade-check-handoff`` compares them), so a floorplan made for
release 1.0 takes the grade unchanged. Its cells, wires, clock tree and scan
chains are its own.

What differs for the top is the period and everything timed against it:

* core_clk is 909 ps. The port delays outside the block are the 1.0 GHz
  block's in picoseconds (section 3.1), so the top has the same budgets
  outside and the block 91 ps less inside. The scan ports in mode func get
  half the period, 454.5 ps.
* The crossing and reset bounds of section 4 are one core period, 909 ps.
* The timing models and constraints are the grade's own, written by ``make
  grade-handoff`` into ``build/grade/handoff`` and checked against
  ``runs/handoff_manifest_1_2.txt``. Each hand-off constraint file holds the
  1.0 GHz constraints written out, then redefines core_clk at 909 ps and
  replaces the bounds and scan port delays, so read the whole file. The
  release 1.0 views must not be used with the grade.
* The scan chains are stitched anew (table below); test patterns of release
  1.0 or 1.1 do not apply.

The figures that changed are below, from ``make grade-handoff`` and the
grade's sign-off run. Every other figure of these notes stands.

======================================  ==========================  ==========================
Figure (section)                        Release 1.1                 Release 1.2 (grade)
======================================  ==========================  ==========================
core_clk period (3.1)                   1000 ps                     909 ps
Registers with a clock arrival (3.2)    8,937 func, 9,083 shift     8,937 func, 9,083 shift
Mean core_clk arrival, func SS (3.2)    271.2 ps                    289.2 ps
Early and late, func SS (3.2)           251.1 ps, 291.4 ps          267.5 ps, 310.8 ps
Mean core_clk arrival, func FF (3.2)    158.3 ps                    169.7 ps
Output pessimism, func SS and FF (3.2)  9.4 to 17.7, 5.2 to 10.6    9.0 to 13.7, 5.3 to 10.1
Static drop, VDD and VSS (8)            0.600%, 0.590%              0.600%, 0.499%
Left to the GPU grid (8)                2.40%, 2.41%                2.40%, 2.50%
Power on the workload (8)               64.92 mW                    70.90 mW
Longest scan chain (10)                 1,158 flops, 11.58 us       1,135 flops, 11.35 us
======================================  ==========================  ==========================

The power and drop of both columns are those of the sign-off with the
testbench of release 1.2.1, whose workload runs ring_clk at 5.04 ns at both
core periods (release notes, section 7.3). Release 1.2 gave the grade's
power and drop as estimates, 70.99 mW and 0.656% and 0.646%; use the figures
above. The SRAMs are counted at 3.3 mW for each 256 x 128 and 2.2 mW for
each 64 x 256, their stated power scaled to the clock.

=====  =======  ===========  ============
Chain  Flops    Input        Output
=====  =======  ===========  ============
0      1,135    scan_in[0]   scan_out[0]
1      1,135    scan_in[1]   scan_out[1]
2      1,135    scan_in[2]   scan_out[2]
3      1,134    scan_in[3]   scan_out[3]
4      1,134    scan_in[4]   scan_out[4]
5      1,134    scan_in[5]   scan_out[5]
6      1,134    scan_in[6]   scan_out[6]
7      1,134    scan_in[7]   scan_out[7]
=====  =======  ===========  ============

14 Release 1.3, the low-power build
===================================

Release 1.3 is release 1.1 at 1.0 GHz with a clock gate in front of each
SRAM macro, built anew from synthesis. Its function, register map and the
cycle timing at every port are those of release 1.1. Its pins, pin order,
outline and supply pins are those of release 1.0, and its LEF abstract
equals release 1.0's byte for byte (``make lp-check-handoff`` compares the
pins and the pin order), so a floorplan made for release 1.0 takes it
unchanged. Its cells, wires, clock tree and scan chains are its own.

* The timing models and constraints are the build's own, written by ``make
  lp-handoff`` into ``build/lp/handoff`` and checked against
  ``runs/handoff_manifest_1_3.txt``. The views of release 1.0 or 1.1 must
  not be used with it.
* The SRAM clock gates are held open by scan_en, as every other clock gate
  is, so scan shift is unchanged. The scan chains are stitched anew (table
  below); test patterns of earlier releases do not apply.
* The gates change nothing that the top sees but the power.

The figures that changed are below, from ``make lp-handoff``, its checks
and the build's sign-off run. Every other figure of these notes stands.

======================================  ==========================  ==========================
Figure (section)                        Release 1.1                 Release 1.3
======================================  ==========================  ==========================
Registers with a clock arrival (3.2)    8,937 func, 9,083 shift     8,937 func, 9,083 shift
Mean core_clk arrival, func SS (3.2)    271.2 ps                    278.8 ps
Early and late, func SS (3.2)           251.1 ps, 291.4 ps          257.8 ps, 299.7 ps
Mean core_clk arrival, func FF (3.2)    158.3 ps                    162.0 ps
Output pessimism, func SS and FF (3.2)  9.4 to 17.7, 5.2 to 10.6    8.1 to 22.3, 4.6 to 11.9
Static drop, VDD and VSS (8)            0.600%, 0.590%              0.659%, 0.496%
Left to the GPU grid (8)                2.40%, 2.41%                2.34%, 2.50%
Power on the workload (8)               64.92 mW                    51.53 mW
Longest scan chain (10)                 1,158 flops, 11.58 us       1,135 flops, 11.35 us
======================================  ==========================  ==========================

The power of both columns is that of the sign-off with the testbench of
release 1.2.1, over the whole workload run. The SRAMs are counted at their
stated 3 and 2 mW for the drop, as before, and their clock energy rests on
their typical-only Liberty, which charges every edge of a macro's clock
whether or not it is enabled; the saving of release 1.3 is therefore an
estimate (release notes, section 6.3).

=====  =======  ===========  ============
Chain  Flops    Input        Output
=====  =======  ===========  ============
0      1,135    scan_in[0]   scan_out[0]
1      1,135    scan_in[1]   scan_out[1]
2      1,135    scan_in[2]   scan_out[2]
3      1,134    scan_in[3]   scan_out[3]
4      1,134    scan_in[4]   scan_out[4]
5      1,134    scan_in[5]   scan_out[5]
6      1,134    scan_in[6]   scan_out[6]
7      1,134    scan_in[7]   scan_out[7]
=====  =======  ===========  ============

15 Release 1.4, the spare-cell base
====================================

Release 1.4 is the low-power build of release 1.3 laid out anew from its
synthesized netlist with 36 clusters of spare cells, so that a later
functional fix can be made in the metal and via layers alone. Its function,
register map and port timing are those of release 1.3. Its pins, pin order,
outline and supply pins are those of release 1.0, and its LEF abstract
equals release 1.0's (``make spare-check-handoff``), so a floorplan made for
release 1.0 takes it unchanged. Its cells, wires, clock tree and scan chains
are its own, and its views are written by ``make spare-handoff`` into
``build/spare/handoff`` and checked against ``runs/handoff_manifest_1_4.txt``.

* Each cluster holds 15 RVT cells (two inverters, two buffers, NAND2, NOR2,
  AOI22, OAI22, XOR2, a hold buffer, an ICGx4, two SDFHx1 and a tie-high and
  tie-low cell), named ``spare_r<row>_c<column>_<kind>``. Every spare input
  is tied low by its cluster and every output is open, so the spares switch
  nothing and load no clock. The GDS and the netlist contain them like any
  other cell, and the LEF abstract, equal to release 1.0's, shows none.
* The 72 spare flops are in no scan chain, and the timing models have no
  arc or check through any spare. The chains are stitched anew (table
  below).
* A metal-only fix on this base follows the specification, section 16.3:
  which spare pins are lifted from the tie nets, how a spare flop is
  clocked from the nearest leaf net, how hold is repaired with the spare
  hold buffers, and why spare flops join a chain in pairs. A fix changes
  the netlist, the SPEF, the timing models and possibly the scan chain
  table, but not the LEF, the pins or the placement of any cell.

The figures that changed are below, from ``make spare-handoff``, its checks
and the base's sign-off run. Every other figure of these notes stands.

======================================  ==========================  ==========================
Figure (section)                        Release 1.3                 Release 1.4
======================================  ==========================  ==========================
Registers with a clock arrival (3.2)    8,937 func, 9,083 shift     8,937 func, 9,083 shift
Mean core_clk arrival, func SS (3.2)    278.8 ps                    292.7 ps
Early and late, func SS (3.2)           257.8 ps, 299.7 ps          272.8 ps, 312.6 ps
Mean core_clk arrival, func FF (3.2)    162.0 ps                    171.0 ps
Output pessimism, func SS and FF (3.2)  8.1 to 22.3, 4.6 to 11.9    9.0 to 22.6, 5.2 to 7.7
Static drop, VDD and VSS (8)            0.659%, 0.496%              0.650%, 0.581%
Left to the GPU grid (8)                2.34%, 2.50%                2.35%, 2.42%
Power on the workload (8)               51.53 mW                    51.72 mW
Longest scan chain (10)                 1,135 flops, 11.35 us       1,135 flops, 11.35 us
======================================  ==========================  ==========================

The clock reaches the registers 14 ps later at SS than in release 1.3,
because the tree is built anew round the clusters; a top balanced to the
views of release 1.3 must take the new arrival from this release's views.

=====  =======  ===========  ============
Chain  Flops    Input        Output
=====  =======  ===========  ============
0      1,135    scan_in[0]   scan_out[0]
1      1,135    scan_in[1]   scan_out[1]
2      1,135    scan_in[2]   scan_out[2]
3      1,134    scan_in[3]   scan_out[3]
4      1,134    scan_in[4]   scan_out[4]
5      1,134    scan_in[5]   scan_out[5]
6      1,134    scan_in[6]   scan_out[6]
7      1,134    scan_in[7]   scan_out[7]
=====  =======  ===========  ============


16 Release 1.5, the metal-only change
=====================================

Release 1.5 is the routed spare-cell base of release 1.4 with one change of
function made in the metal and via layers alone. Its cells, their places,
the fill, the clock tree and the scan chains are release 1.4's, and so are
its LEF abstract (byte for byte), pins, pin order, outline and supply pins
(``make metal-check-handoff``). Its views are written by ``make
metal-handoff`` into ``build/metal/handoff`` and checked against
``runs/handoff_manifest_1_5.txt``.

* RB_HIGH_WATER takes no new occupancy while COUNT_EN is 0 (interface
  specification, section 8, rule of release 1.5). A write of RB_HIGH_WATER
  is still taken, and the core reset still clears it. Software that clears
  COUNT_EN to read the statistics now reads RB_HIGH_WATER from the same
  interval as the event counters. No other register, port or timing
  changes.
* Two spares of cluster ``spare_r3_c8`` are used (an INVx1 and an AOI22x1),
  and six nets are rewired; every other spare stays tied and open.
* The masks that the change needs are the GDS layers that differ from
  release 1.4's GDS, listed by ``make metal-masks``:
  V1, M2, V2, M3, V3 and M4, six masks. No base layer differs and no cell
  is moved, added or swapped.
* The ID register is the same as in release 1.4, so no single register
  read tells the two apart. A sequence does: with CTRL written to 0x2
  (COUNT_EN 0) and RB_HIGH_WATER written to 0, withhold result credits
  while waves are accepted, so that the return buffer fills, and read
  RB_HIGH_WATER. Release 1.5 returns 0, and release 1.4 the occupancy that
  it reached.

The figures that a top reads are below, from ``make metal-handoff`` and
the change's sign-off run. Every other figure of release 1.4 in section 15
stands.

======================================  ==========================  ==========================
Figure (section)                        Release 1.4                 Release 1.5
======================================  ==========================  ==========================
Mean core_clk arrival, func SS (3.2)    292.7 ps                    292.7 ps
Mean core_clk arrival, shift SS (3.2)   292.557 ps                  292.558 ps
Static drop, VDD and VSS (8)            0.650%, 0.581%              0.650%, 0.581%
Power on the workload (8)               51.72 mW                    51.72 mW
Longest scan chain (10)                 1,135 flops, 11.35 us       1,135 flops, 11.35 us
======================================  ==========================  ==========================

The constraint views of release 1.5 equal those of release 1.4 but for that
shift-mode arrival, so a top balanced to release 1.4 takes release 1.5
unchanged. Its timing models, netlist, SPEF and GDS are new.

17 Release 1.6, the compact derivative
======================================

Release 1.6 is the function of release 1.5 laid out anew in a smaller
outline, for a shader core whose slot is smaller. Its function, register
map, port timing budgets, modes and scan ports are those of release 1.5.
Its views are written by ``make compact-handoff`` into
``build/compact/handoff`` and checked against
``runs/handoff_manifest_1_6.txt``.

* The die is 222.264 x 149.040 um (33,126.2 um2, 19.8% less than release
  1.5) with the same 1.08 um margin, and the LEF abstract has that size.
  The GPU's M8 straps and the M7 supply pins keep their pitch of 12.8 um.
* Every port keeps its edge and its place in release 1.0's pin order, and
  its name, direction and layer. Only the positions differ (``make
  compact-check-handoff`` compares them in all but position). The 162 north
  pins lie from 60.012 to 180.876 um (release 1.0: 67.020 to 201.996), the
  259 east pins with the scan pins from 25.596 to 130.956 um, and the 648
  south pins from 5.148 to 217.116 um, 0.328 um apart, each measured from
  the west or south corner. ``sueca_dsr_pins.txt`` lists each pin's
  position.
* Each spare cluster's tie-high cell drives a net of its own, so a fix that
  needs a constant 1 wires a net of the base. There are 28 clusters, 420
  spare cells, and the 56 spare flops are in no chain.
* No register access tells release 1.6 from release 1.5: its RTL, ID
  register and register map are the same, and so is every sequence of
  accesses. The two are told apart by their abstracts (die size and pin
  positions) alone.

The figures that a top reads are below, from ``make compact-handoff`` and
the derivative's sign-off run. Every other figure of release 1.5 stands.

======================================  ==========================  ==========================
Figure (section)                        Release 1.5                 Release 1.6
======================================  ==========================  ==========================
Die (um)                                248.238 x 166.320           222.264 x 149.040
Mean core_clk arrival, func SS (3.2)    292.7 ps                    301.9 ps
Mean core_clk arrival, shift SS (3.2)   292.558 ps                  301.693 ps
Mean core_clk arrival, func FF (3.2)    171.0 ps                    174.2 ps
Static drop, VDD and VSS (8)            0.650%, 0.581%              0.87%, 0.80%
Power on the workload (8)               51.72 mW                    52.79 mW
Longest scan chain (10)                 1,135 flops, 11.35 us       1,135 flops, 11.35 us
======================================  ==========================  ==========================

The block's clock reaches its registers 9.2 ps later at SS than in release
1.5, which a top balanced to release 1.5 must allow for, and the top must
route to the new pin positions.

18 Release 1.7, the derivative on 256x64 memories
=================================================

Release 1.7 is release 1.6 with each 256x128 bank built from two 256x64
macros, for a memory source whose 256-word macros are at most 64 bits wide.
Its function, register map, port timing budgets, modes and scan ports are
those of release 1.6. Its views are written by ``make sram64-handoff`` into
``build/sram64/handoff`` and checked against
``runs/handoff_manifest_1_7.txt``.

* The outline and the pins are release 1.6's: the LEF abstract equals
  release 1.6's in size, pin names, order, directions, layers and shapes,
  and differs only in its obstructions (``make sram64-check-handoff``
  compares the whole abstract but its OBS block). The block takes release
  1.6's slot with no change to the top's routing.
* The supply is not release 1.6's. The block draws about 11% more current
  on the workload, and its static drop is lower on the block's own grid;
  the figures are below. A top whose GPU grid was sized to release 1.6's
  current must be checked again for the larger current. The share of the
  3% drop budget left to the GPU grid above the M8 crossings (section 8) is
  3% less the block's drop: 2.43% on VDD and 2.27% on VSS, against 2.13%
  and 2.20% with release 1.6, so the larger current must fit that budget.
* The memory list changes: thirteen macros, listed below. The top merges
  the layout of fakeram_256x64 in place of fakeram_256x128, and the
  fakeram_256x128 is not used.
* No register access tells release 1.7 from release 1.6: the ID register,
  the register map and every sequence of accesses are the same. The two
  are told apart by their netlists, their memory lists and their supply
  current, and not at the ports.

The macros of release 1.7, with the lower-left corner of each placement in
um from the block's origin and the DEF orientation:

============================  ================  ================  ===========
Instance                      Cell              Origin (um)       Orientation
============================  ================  ================  ===========
u_bank_header.u_low.u_macro   fakeram_256x64    61.074, 56.160    FN
u_bank_header.u_high.u_macro  fakeram_256x64    61.074, 101.520   FN
u_bank_0.u_low.u_macro        fakeram_256x64    98.064, 56.160    N
u_bank_0.u_high.u_macro       fakeram_256x64    98.064, 101.520   N
u_bank_1.u_low.u_macro        fakeram_256x64    119.124, 56.160   FN
u_bank_1.u_high.u_macro       fakeram_256x64    119.124, 101.520  FN
u_bank_2.u_low.u_macro        fakeram_256x64    156.114, 56.160   N
u_bank_2.u_high.u_macro       fakeram_256x64    156.114, 101.520  N
u_bank_3.u_low.u_macro        fakeram_256x64    177.120, 56.160   FN
u_bank_3.u_high.u_macro       fakeram_256x64    177.120, 101.520  FN
u_return.u_rb0.u_macro        fakeram7_64x256   1.080, 2.160      FN
u_return.u_rb1.u_macro        fakeram7_64x256   1.080, 51.840     FN
u_return.u_rb2.u_macro        fakeram7_64x256   48.654, 2.160     N
============================  ================  ================  ===========

Each ``u_low`` macro holds bits 63:0 of its bank and each ``u_high`` bits
127:64. The figures that a top reads are below, from ``make sram64-handoff``
and the derivative's sign-off run. Every other figure of release 1.6
stands.

======================================  ==========================  ==========================
Figure (section)                        Release 1.6                 Release 1.7
======================================  ==========================  ==========================
Die (um)                                222.264 x 149.040           222.264 x 149.040
SRAM macros                             5 x 256x128, 3 x 64x256     10 x 256x64, 3 x 64x256
Mean core_clk arrival, func SS (3.2)    301.9 ps                    297.0 ps
Mean core_clk arrival, shift SS (3.2)   301.693 ps                  296.866 ps
Mean core_clk arrival, func FF (3.2)    174.2 ps                    173.4 ps
Power on the workload (8)               52.79 mW                    58.75 mW
Supply current at 0.70 V (8)            75.4 mA                     83.9 mA
Static drop, VDD (8)                    0.87% (6.07 mV)             0.57% (3.99 mV)
Static drop, VSS (8)                    0.80% (5.57 mV)             0.73% (5.09 mV)
GPU grid's share, VDD and VSS (8)       2.13%, 2.20%                2.43%, 2.27%
Longest scan chain (10)                 1,135 flops, 11.35 us       1,135 flops, 11.35 us
======================================  ==========================  ==========================

The block's clock reaches its registers 4.9 ps earlier at SS than in
release 1.6, which a top balanced to release 1.6 must allow for. The
supply current is the workload power over the 0.70 V rail, and the SRAMs'
share of it (37.6 of 58.75 mW) rests on their typical-only Liberty.
