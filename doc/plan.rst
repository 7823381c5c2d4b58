=========================
Sueca-DSR Specification
=========================

1 Overview
==========

Sueca-DSR is the depth/stencil attachment reader of one shader core. It holds
the current bin's compressed depth (FP32) and stencil (8-bit) tiles, written by
the depth/stencil test unit, and returns the depth and stencil of one sample per
lane for waves of 16 lanes. The block is one flat level with the top module
``sueca_dsr``, built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It contains eight SRAM macros and, as synthesized, 42,083 standard
cells (section 14.1).

Requests enter on the north edge. The intake registers each wave, looks up the
tile's mode in a 256 x 3-bit mode table held in flip-flops, and splits the wave
into beats, each of which reads at most one row in each payload bank. Every beat
reads the tile's header, forms the payload row address per bank from the
header's pointer and reads the four payload banks. Two crossbar stages then
steer a bank and a field to each lane and add the delta offsets, and the merge
stage supplies uniform stencil and NONE values and takes in the results of the
plane evaluators, which run beside the payload path. The beat collector assembles a
wave over its beats and releases it with its last beat, either straight into
the output register on the south edge or into the return buffer, which drains
under credits from the result consumer. Tile writes enter on the east edge and
take issue slots of their own. Configuration and counters are reached over a
register ring on its own clock, also on the east edge.

The macros are listed below. Each sits behind a wrapper (``dsr_sram_256x128``,
``dsr_sram_64x256``).

=============  ===============  =====  ==============  ============================================
Macro          Cell             Count  Size (um)       Use
=============  ===============  =====  ==============  ============================================
Header bank    fakeram_256x128  1      16.72 x 84.00   one 128-bit header per tile index
Payload banks  fakeram_256x128  4      16.72 x 84.00   tile payload, interleaved by 2x2 quad
Return buffer  fakeram7_64x256  3      33.25 x 46.80   64 entries of 768 bits, one finished wave each
=============  ===============  =====  ==============  ============================================

Both cells have one read/write port with all pins on one edge (M4), a read
delay of 218 ps and 50 ps setup and hold. Their Liberty is a typical view only,
so every SRAM timing figure in this document is an estimate, and timing derates
the macros by 10% in place of the 5% OCV of the other cells. Simulation uses
the project's own models of both macros.

The number of plane evaluators E is the parameter ``NUM_EVAL`` in the package
``dsr_pkg``. It may be 2, 4 or 8, because E must divide 16 so that a plane
wave takes exactly 16/E beats. E is 8, and a plane wave takes two beats. The
first synthesis gave 34,000 cells at E = 2, 35,800 at E = 4 and 41,600 at
E = 8, and 8 was chosen as the value nearest the 52,000 cells then planned at
E = 4. The unit plan of section 14.1, taken to E = 8, gives 55,000 cells
before buffering. The block synthesizes to 42,083, mainly because each
evaluator takes about half of its planned cells.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed below. SDC clock names equal the port names.

==========  =====================  ==========  =======================  ============
Clock       Mode func              Mode shift  Uncertainty setup/hold   Pin
==========  =====================  ==========  =======================  ============
core_clk    1.0 ns                 10.0 ns     30 ps / 8 ps             north centre
ring_clk    5.0 ns, asynchronous   not used    150 ps / 8 ps            east
==========  =====================  ==========  =======================  ============

Setup is checked at SS, 0.63 V, 100 C and hold at both the slow and the fast
corner, with extracted parasitics and 5% OCV. The only paths between the two
clocks are those of the register handshake (section 9) and the reset
synchronizers. In mode func the handshake paths are bounded to one core period
and have no hold check, because the clocks are asynchronous and the held word
settles well before the synchronized request or acknowledge samples it.

2.2 Modes
---------

The modes are set by two ports, as the next table shows. Capture is timed with
the shift constraints.

=======  =========  =======  ==================================================
Mode     test_mode  scan_en  Clocking
=======  =========  =======  ==================================================
func     0          0        core_clk at 1.0 ns, ring_clk at 5.0 ns
shift    1          1        core_clk at 10 ns clocks both domains
capture  1          0        as shift
=======  =========  =======  ==================================================

In the scan modes the ring domain is clocked from core_clk through
``dsr_clock_mux``, whose select is test_mode, so one shift clock drives all
eight chains. The shift constraints set test_mode to 1 and leave scan_en free.
Shift and capture paths, including those between the core and ring domains,
therefore get setup and hold checks at 10 ns.

Clock gates (``dsr_clock_gate``, a wrapper of ICGx1_ASAP7_75t_R with SE tied
to scan_en) serve register groups of 32 flip-flops or more that share an
enable. Every gate's enable includes the synchronized reset, so gated control
registers are clocked during reset and take their reset values.

2.3 Resets
----------

core_rst_n and ring_rst_n are asynchronous, active-low inputs. Each is
synchronized in its own domain by ``dsr_reset_sync``, a chain of three
flip-flops that both asserts and releases at clock edges. No output of the
block may change except at a clock edge, and ASAP7 has no scan flip-flop with
an asynchronous reset. The second stage (``rst_early``) clears the port
handshake flip-flops (req_ready and wr_ready in the core domain, ring_out_valid
in the ring domain). The third stage (``rst``) resets the rest of the domain's
control state one cycle later: valid bits, pointers, counters, credits, the
mode table and state machines. Datapath registers and the registers that hold
data for a crossing are not reset, and no gate follows any output flip-flop.
While test_mode is 1 both synchronized resets are held inactive. The port behaviour,
counted in clock edges, is given in the interface specification, section 9.

The effect of each reset alone is listed below.

===============================================  ===========================================  ==========================================
State                                            core_rst_n alone                             ring_rst_n alone
===============================================  ===========================================  ==========================================
Pipeline, waves in progress, write buffer        emptied, accepted waves lost (1)             unchanged, traffic continues
Return buffer and output register                emptied                                      unchanged
Mode table                                       every tile reads as NONE                     unchanged
CTRL, CREDIT_INIT, counters                      reset values                                 unchanged
Outstanding credits                              0, credits during the reset are ignored      unchanged
SRAM contents                                    kept                                         kept
Ring node                                        keeps passing words                          cleared, a word to or from it is lost
Register access in progress                      exactly one response (interface, 11)         lost without response
===============================================  ===========================================  ==========================================

(1) A tile write accepted less than 41 cycles before the pipeline is emptied
may be performed or lost (interface specification, section 9), because it can
wait 39 cycles for its slot behind two 20-beat waves and a payload row is
written two edges after the slot.

Because credits that arrive during a core reset are ignored, the result
consumer must be reset with core_rst_n. ring_rst_n is shared by every ring
node and the ring master, because ring_in has no ready. A register write whose
core side has been performed stands after a ring reset.

Each reset pin must stay low for at least 16 core_clk cycles and at least
8 ring_clk cycles, whether it is asserted alone or together with the other.
At the nominal clocks this is 40 ns for either pin. The two terms cover the
following:

* 16 core cycles hold three synchronizer edges, the edge at which stage 3
  clears the control state, and the ten edges from the intake through the
  output register and the return buffer read path (14 in all), so that nothing
  accepted before the reset is still moving when it ends.
* 8 ring cycles hold one full round trip of the register handshake. Each of
  its four crossings passes a two-flop synchronizer and at most two registers
  of the receiving side. A round trip therefore takes at most six ring edges
  plus eight core edges, and the core edges fit within two ring cycles. A
  reset of that length ends only after the running side has seen the other
  side's request or acknowledge fall, so no stale acknowledge meets the next
  request.

3 Interfaces
============

The interfaces are summarized below. External delays apply in mode func,
against the mean clock arrival. The time left inside is the period less the
external delay and the setup uncertainty, and the capturing flip-flop's setup
comes out of it. Every port, its bit layout and its rules are given in the
interface specification.

================  ===========  ========  ==================  ==============  ===========
Interface         Edge         Clock     Ports               External delay  Left inside
================  ===========  ========  ==================  ==============  ===========
Request           north        core_clk  req_*               650 ps          320 ps
Result, credit    south        core_clk  res_*               450 ps          520 ps
Tile write        east         core_clk  wr_*                400 ps          570 ps
Register ring     east         ring_clk  ring_*              2.0 ns          2.85 ns
Scan and test     east         core_clk  scan_*, test_mode   50% of period   470 ps
================  ===========  ========  ==================  ==============  ===========

In mode shift every port has 50% of the 10 ns period. The request carries
158 bits, and the result has 647 outputs, which with res_credit makes 648 pins
on the south edge. Every input lands in a flip-flop near its pins, and every
output comes straight from a flip-flop, with no logic and no reset gating after
it.

4 Tile formats
==============

Each resident tile covers 8 x 8 pixels with four samples per pixel. Its header
sits in the header bank at the row equal to its tile index, and its payload in
the four payload banks from the header's pointer on, at the same rows in every
bank. The 16 quads of the tile are interleaved over the banks by the low bits
of the quad coordinates, so the four quads of any aligned 2 x 2 quad group fall
in four different banks. The modes and their storage are listed below.

=========  ======  =====================  ===============================  ==================================
Mode       Code    Payload rows per bank  Depth                            Stencil
=========  ======  =====================  ===============================  ==================================
NONE       0       0                      1.0                              0
PLANE      1       0                      plane from the header            header
DELTA      2       8                      minimum plus 16-bit offset       header
DELTA_S    3       16                     minimum plus 16-bit offset       per sample, in the depth row
RAW        4       16                     FP32 per sample                  header
RAW_S      5       20                     FP32 per sample                  per sample, in four extra rows
reserved   6, 7    0                      as NONE                          as NONE
=========  ======  =====================  ===============================  ==================================

A delta is added to the bit pattern of the tile's FP32 minimum as an unsigned
integer, so delta tiles are lossless. The plane is exact in fixed point and is
converted to FP32 with round to nearest even, clamped to [0, 1]. With 256 rows
per bank, the payload banks hold 32 DELTA tiles, 16 DELTA_S or RAW tiles, or
12 RAW_S tiles at once. The header word, the positions, the payload rows and
the value of every lane are specified bit for bit in the interface
specification, sections 2 and 3.

5 Beat formation and issue order
================================

A beat is one issue slot of the intake. It reads the header bank once and at
most one row in each payload bank. Every accepted wave has at least one beat,
and its beat count is set at intake by its mode:

* NONE and the reserved modes take 1 beat, whose reads are not used.
* PLANE takes 16/E beats. Beat k evaluates lanes kE to kE + E - 1, one lane
  per evaluator (evaluator j takes lane kE + j), whether the lane is active or
  not.
* DELTA, DELTA_S, RAW and RAW_S need one relative row per active lane in the
  lane's bank, and RAW_S needs two (the depth row and the stencil row 16 + q).
  For each bank b, occ_b is the 20-bit set of relative rows needed. The beat
  count is the larger of 1 and the largest popcount of occ_b over the four
  banks. In each beat every bank with rows left reads its lowest remaining
  row, and every lane whose row it is takes its depth, its stencil or both
  from it.

A conflict-free DELTA, DELTA_S or RAW wave is therefore one beat, a
conflict-free RAW_S wave two beats, and the worst RAW_S wave, with all lanes in
one bank over all quads and samples, 20 beats. A wave whose mask is 0 takes one
beat, except a PLANE wave, which always takes 16/E. Beat counters are 5 bits
wide.

The conflict beats of a wave are its beats beyond the minimum for its mode,
and never fewer than 0. The minimum is 1 for DELTA, DELTA_S, RAW, NONE and the
reserved modes, 2 for RAW_S and 16/E for PLANE. A RAW_S wave whose lanes need
only one depth row and the stencil row in each bank has 2 beats and 0 conflict
beats, and a RAW_S wave with mask 0 has 1 beat and 0 conflict beats.

At most two waves are in progress, meaning that they have beats not yet
issued. A wave accepted at edge 0 always issues its first beat at edge 1,
because the newly accepted wave has priority for one slot. After that the
remaining beats issue one per edge, and the wave with fewer remaining beats
goes first. On a tie the older wave goes first. Beats of two waves interleave
only by this rule. Issue never stalls on the pipeline behind it, so the
pipeline has no back-pressure. The conditions under which req_ready admits a
second wave are given in the interface specification, section 4.

Beats are issued at one per cycle under load, so the throughput is set by the
beat count, as the next table shows.

=========================================================  ================  ===============
Stream of waves                                            Beats per wave    Waves per cycle
=========================================================  ================  ===============
DELTA, DELTA_S, RAW or NONE, conflict-free                 1                 1
RAW_S, conflict-free                                       2                 1/2
PLANE with E = 2, 4, 8                                     8, 4, 2           1/8, 1/4, 1/2
any mode with bank conflicts                               n                 1/n
=========================================================  ================  ===============

PLANE waves at E = 8 are accepted in pairs, two waves every 4 cycles. A tile
write takes one slot of its own (section 7).

6 Pipeline and latency
======================

A one-beat wave accepted at edge 0 passes the stages below. The beat path
and the plane evaluators run side by side from edge 3.

====  ==============  ===============================================================  ======================================
Edge  Stage           Beat path                                                        Plane evaluator
====  ==============  ===============================================================  ======================================
0     intake          request in the intake register (skid), mode lookup, lane
                      decode, header address
1     beat            beat register, header bank read
2     header          header word registered, payload address = pointer + row          inputs registered
                      per bank
3     payload         payload banks read (SRAM output)                                 products in a carry-save tree
4     payload data    512 bits registered beside the banks                             sum with z0
5     crossbar 1      bank and word select per lane                                    normalize
6     crossbar 2      half-word and stencil select per lane, delta add                 round and clamp
7     merge           uniform stencil, NONE, evaluator results, beat collector
                      releases the finished wave
8     output          output register (res_*) or return buffer write
====  ==============  ===============================================================  ======================================

Every beat reads the header bank again, so a plane beat gets z0 and the
gradients at edge 2 like any other beat. A wave whose last beat issues at
edge k is released at edge k + 6 and presented on res_* from edge k + 7 when
it is bypassed. Latency is the presenting edge less the accepting edge. The
cases that bound it are listed below, for waves that are bypassed.

==================================================================  ===============  =========  =======
Case                                                                Beats at edges   Presented  Latency
==================================================================  ===============  =========  =======
one-beat wave                                                       1                8          8
conflict-free RAW_S wave alone                                      1, 2             9          9
conflict-free RAW_S wave, another wave accepted at edge 1           1, 3             10         10
conflict-free RAW_S wave accepted at edge 1 after a RAW_S wave      2, 4             11         10
conflict-free RAW_S wave accepted at edge 1 after a PLANE wave      2, 4             11         10
==================================================================  ===============  =========  =======

The required bound is 11 cycles for DELTA, DELTA_S and RAW waves and
conflict-free RAW_S waves, with an empty return buffer, a credit held,
CTRL.BYPASS_EN at 1 and no bank conflict. The design gives 8 for one-beat waves
and at most 10 for a RAW_S wave next to another wave. One stage can still be
added where placement shows wire delay. A tile write never delays a wave that
has been accepted, because it takes its slot only when no wave has beats left.

7 Write ordering
================

Tile writes share the issue slots with beats. The write port has one write
buffer W, and req_ready and wr_ready are never 1 in the same cycle. While W
holds a write, req_ready is 0. Under load requests and writes take turns. The
handshake rules are in the interface specification, section 4.

A write accepted at edge w takes the first issue slot at which no wave has
beats left and no wave has just been accepted, so it never falls between the
beats of one wave and never takes the first slot of a newly accepted wave. In
its slot it travels down the beat pipeline like a beat. A header write updates
the mode table entry (from wr_data[2:0]) and the header bank row wr_row at the
slot edge, where beats read the header bank. A payload write replaces all
128 bits of row wr_row in bank wr_bank two edges later, where beats read the
payload banks. A write to a
reserved bank (5 to 7) takes a slot and changes nothing. Every beat issued
before the slot therefore reads the old contents, and every beat issued after
it reads the new ones. Because no request is accepted while W is full, every
request accepted after the write's edge w sees the write, and every request
accepted before it does not.

SRAM contents are not reset. A core reset sets every mode to NONE, so a tile
reads as NONE until its header is written again.

8 Return buffer and credits
===========================

The return buffer is a FIFO of 64 entries across three 64 x 256 single-port
macros. Each entry holds one finished wave, {stencil 128, depth 512, wave 6}
padded to 768 bits, with bits 0 to 255 in the first macro, 256 to 511 in the
second and 512 to 767 in the third.

A credit is held when the outstanding results (interface specification,
section 6) plus the reads in flight are fewer than CREDIT_INIT. At most one
wave finishes per cycle. It goes straight to the output register when the
buffer is empty (no entries and no read in flight), a credit is held and
CTRL.BYPASS_EN is 1. Otherwise it is written to the buffer. The output register
presents each wave for exactly one cycle.

Each macro has one port, so a cycle either writes or reads the buffer. A
finished wave that goes to the buffer always has the port. A read is issued
when the buffer has entries, a credit is held (reads in flight counting as
spent credits) and no write takes the port. The read data is registered beside
the macro column and then loaded into the output register, so a read whose
macro is clocked at edge c is presented from edge c + 2. Reads are pipelined at
one per cycle. A read in flight counts as an entry for the bypass decision and
as a spent credit, so a bypassed wave and the last buffered wave never reach
the output register together.

The intake keeps the buffer from overflowing and keeps it draining:

* A wave is accepted only if the entries, the waves in flight (accepted and not
  yet written to the output register or the buffer, the newly accepted one
  included) and one more fit in 64.
* While the buffer holds entries, reads in flight included, and a credit is
  held, the intake accepts nothing. The buffer then drains at one wave per
  cycle once the waves in flight are written, and bypass resumes when it is
  empty. This decision is registered beside the buffer, so it acts one cycle
  late at the north edge: one more wave can enter as a drain starts, and the
  intake reopens one cycle after the buffer is empty.
* While no credit is held, finished waves keep filling the buffer.

Results leave in the order in which the waves finish, which can differ from
the order of acceptance. With bypass disabled a one-beat wave is written at
edge 8, read at edge 9 and presented from edge 11.

9 Register ring
===============

The register ring runs on ring_clk and links the blocks of the GPU from a
single master. Each node registers every word and passes it on unless the
word is its own. A word that is done passes unchanged,
and a word with a hop count above zero passes with the count reduced by one.
A word that is not done and whose hop count is zero belongs to this node.

The registers live in the core domain, so each has exactly one owner. The node
holds the address, the write flag and the write data in ring-domain registers
and raises a request, which crosses to core_clk through a four-phase request
and acknowledge handshake. The core performs the access, holds the read data in
a core-domain register and raises the acknowledge. The node raises a request
only while its synchronized acknowledge is 0. When the acknowledge arrives, the
node sends the response on ring_out, marked done with hop count 0.

The master keeps at most one access outstanding on the whole ring and sends the
next word only after the previous one has come back. A word for this node
that arrives while its access is in progress is dropped, and the testbench
asserts that the master never sends one. The ring word, the register map and the timing of
an access are given in the interface specification, sections 7 and 8.

Release 1.1 adds two event counters, REQ_STALLS (0x18) and WR_STALLS (0x19),
which count the cycles in which the block holds off the request or the write
interface (valid at 1, ready at 0). They are added by a functional ECO on the
routed release 1.0 layout, in a module of their own (``dsr_stall_count``)
in the core-domain register block of the ring node, and are reset by the
core reset (stage 3) alone. req_valid arrives 650 ps and wr_valid 400 ps into the
cycle, which leaves no room for the wire to the counters, so each stall is
registered by a flip-flop placed beside its port and counted at the next
edge, one cycle after the stall, as WAVES counts a wave one cycle after its
acceptance. The counters follow the rules of the other event counters, whose
edges the interface specification, section 8, gives. Their read value is
added beside the release 1.0 read select, which returns 0 at both addresses,
so that no register of release 1.0 changes.

10 Floorplan
============

The data flow runs from north to south. Requests arrive on the north edge, the
header and payload banks sit in a row across the middle, and the crossbar and
result logic lie between the banks and the south edge, where the 648 result
pins are. The west edge has no pins, so the return buffer stands there as a
column. The core is about 250 x 167 um, at 46% utilization and an aspect of
1.5:1 with the long edges north and south (section 14). The outline was set
from the synthesized area and is fixed at RTL freeze to a core of
246.078 x 164.160 um (section 14.3).

Macro positions are given as the lower-left corner in core coordinates. The
macros have their pins on the west side in orientation N, and MY puts them on
the east side.

==============  ============================  ===========  ===========================================
Macro           Position (um)                 Orientation  Pins face
==============  ============================  ===========  ===========================================
RB0, RB1, RB2   (2, 8), (2, 60), (2, 112)     MY           east, into the return buffer logic
B0, B1          (72, 70), (109, 70)           MY, N        the 20 um channel between them
B2, B3          (144, 70), (181, 70)          MY, N        the 20 um channel between them
Header          (220, 70)                     N            west, into a 22 um channel beside B3
==============  ============================  ===========  ===========================================

The banks span y = 70 to 154 um. Their read data pins lie in the lower 37 um of
each bank, so the payload data registers sit in the two channels and the
crossbar sits below them, at the centre of the south band. The core is divided
into the following bands:

* The north band, above the banks, holds the intake, the skid buffer, the mode
  table and the lane decode, next to the request pins.
* The bank row holds the payload data registers in the two channels and the
  header word register and payload address logic in the header channel.
* The south band holds the crossbar in its west half, under B0 and B1, with
  the beat collector, the merge and the output register between it and the
  south edge. The plane evaluators lie in its east half, under B2 and B3, from
  the south edge up into the channel between them.
* The quarter south of B3 and the header holds the east end of the evaluators
  and the ring node, and is otherwise left empty.
* The strip between the return buffer column and B0 holds the return buffer
  control, the read data register beside the column and the bypass.
* The east strip holds the write port, the ring node and its registers, and the
  scan ports.

The units were placed as the table below gives it, with the box that holds
90% of each unit's cells in core coordinates (``make units`` on the final
layout). The logic of the merge, which has no register, is counted with the
units that it feeds.

=============  ======  ==================  ==================
Unit           Cells   x (um)              y (um)
=============  ======  ==================  ==================
Intake         3,770   95 to 205           118 to 163
Lane decode    3,826   93 to 176           126 to 162
Header path    200     120 to 207          44 to 157
Beat pipe      3,378   64 to 171           42 to 153
Crossbar       13,120  46 to 128           34 to 102
Evaluators     11,300  131 to 198          5 to 94
Collector      3,523   40 to 129           15 to 121
Return         6,769   38 to 149           2 to 130
Ring           2,183   207 to 245          58 to 86
Write port     746     208 to 242          114 to 158
=============  ======  ==================  ==================

The plan had put the evaluators into the quarter south of B3 and the header.
A region that held them there (run record "Placement against the floorplan")
stretched the plane
step operands, which every evaluator reads, over the whole corner, left
-112 ps after placement against +45 ps, and cost 5% more wire and 1,540 more
cells, with no overflow in either layout. The crossbar and the evaluators
share the lower layers without overflow where the placer puts them, with M4,
the fullest layer, at 25% of its tracks.

The pins are placed by edge as listed below.

=======  ==================================================================================
Edge     Pins
=======  ==================================================================================
north    req_*, core_clk at the centre, core_rst_n (162 pins)
south    res_* (648 pins)
east     wr_*, ring_*, ring_clk, ring_rst_n, scan_*, test_mode (259 pins)
west     none
=======  ==================================================================================

The result pins run in lane order from west to east, each lane's depth bits
beside its stencil bits, with res_credit, res_valid and res_wave at the west
end by the return buffer. The pin order is given in the integration notes.

A placement density limit of 45% over the crossbar region (x = 70 to 200 um,
y = 10 to 64 um) keeps its centre routable. The
crossbar gathers 512 bits from four macros and fans them out to 648 pins, so
its stage delay is set by wire, and the evaluators' carry-save trees compete
for the same lower layers. Signals and the block's own grid use M1 to M7. M8
and M9 are left to the GPU grid and carry nothing of the block.

11 Clocking
===========

core_clk enters at the north centre and drives one tree, built by the tree
builder with a skew bound of 30 ps and a slew aim of 50 ps at the slow corner.
Its first buffer stands near the core centre, and it reaches 8,863 flip-flops,
107 clock gates and the eight SRAM clock pins through 864 buffers (LVT, x4 to
x12). The port register banks are ordinary leaves of that tree, and their skew
is judged at the port registers. ring_clk has its own tree from the east pin,
which reaches only the ring node and its side of the handshake through 19
buffers behind ``dsr_clock_mux``. The mux stands beside the ring_clk pin, and in
the scan modes it feeds that tree from core_clk.

Each SRAM clock pin is tapped from the register tree by a buffer of its own,
so that the macro is clocked ahead of the registers that launch into it and
the 50 ps of hold at its inputs is partly paid by the tree. A macro is tapped
two buffer stages above its registers where such a net passes within 40 um,
two macros at most to a net, and one stage above otherwise. The tap buffer
stands at the net's nearest sink and drives the wire to the macro. The read
data is captured at the next edge, so an early macro clock costs the read
paths nothing.

The measured latencies of the routed layout are given below, midway between
early and late arrival (``make report-clock-groups``). Port skew is the
largest distance of a port register from the mean of the core_clk flops, as
sign-off judges it.

========================================  ==================  ==================
Group                                     SS (ps)             FF (ps)
========================================  ==================  ==================
core_clk flops, mean (min to max)         271 (249 to 291)    158 (145 to 171)
North port registers, mean                276                 163
East port registers, mean                 266                 157
South port registers, mean                276                 162
Port skew                                 20.2                12.6
SRAM clock pins                           191 to 281          115 to 168
Ring domain, mean, mode func              127                 76
Ring domain, mean, mode shift             278                 165
========================================  ==================  ==================

The plan had a balanced trunk to the four quadrants and a branch of its own
for each port register bank. That tree was built and compared with the tree
builder's on the same placement (run record "Clock tree against its plan").
It brought the port skew from 21.7 to 17.3 ps, but it balanced every branch
to the slowest, which added 56 ps of insertion delay at SS, 1,070 hold cells
and 42 ps of setup slack, so the tree builder's tree ships. The figures of
that comparison come from the SRAM taps of commit c35e540; the table above is
from the layout that ships.

In release 1.3 each SRAM macro has a clock gate (ICGx8DC, LVT) beside its
clock pin, between its tap and the pin. The tree is built as above, a stage
after it puts each gate on its macro's tap, and the taps are taken one
buffer stage higher than in release 1.0, because the gate adds about 36 ps
at SS, about one stage. The gate's enable is the macro's chip enable, which
must now meet the gate's setup of 85 to 92 ps at SS against a clock 36 ps
earlier than the macro's. On the routed layout every enable keeps at least
139 ps (run record "Release 1.3: low-power build", section 3).

12 Power grid
=============

The block's grid ends at M7, whose straps are the supply pins. It is built from
the following layers:

* M1 and M2 rails along the standard-cell rows.
* M5 (vertical) and M6 (horizontal) straps over the standard-cell area.
* A macro grid over each SRAM that connects its M4 supply pins to the straps
  above.
* M7 (vertical) straps, alternating VDD and VSS, which are the block's supply
  pins.

The M7 straps are placed at a pitch of 12.8 um, so that the GPU's
horizontal M8 straps land on them at every crossing of the same net.

The static drop limit is 3% of the rail voltage on each of VDD and VSS (21 mV
at the nominal 0.7 V). The analysis takes 3 mW for each 256 x 128 macro and
2 mW for each 64 x 256 macro, 21 mW for the eight macros, and the standard
cells at the power of the workload run. Because the macro figures rest on the
typical-only SRAM data, the macro share of the drop is an estimate.

In a hierarchy the drop limit is shared out between the levels, since their
drops add. The block's drop is judged from the points where the GPU's M8
straps cross the M7 supply pins down to the cell rails, against the whole 3%.
The signed-off layout uses 0.606% on VDD and 0.595% on VSS, about a fifth of
it, and the integration notes (section 8) leave the rest, 2.39% and 2.40%, to
the GPU grid above those points.

13 Scan
=======

Every flip-flop is in one of eight chains, whose lengths are equal within 5%.
With about 10,000 flip-flops a chain holds about 1,250, so a load takes about
1,250 shift cycles, 12.5 us at 100 MHz. Flip-flops are swapped to SDFHx1 after
the floorplan. That cell has a QN output only, so every chain inverts at each
stage. The chains are stitched by location after global placement, and their
ports (scan_in, scan_out) are on the east edge. In mode shift the synchronized
resets are held inactive. No chain ends on the first stage of a synchronizer.

Release 1.1 adds 66 scan flip-flops: both 32-bit stall counters and the two
stall flops. The ECO splices each counter into the chain that passes nearest,
and both stall flops into one chain, so every chain takes an even number and
keeps its output polarity. The chains then hold 1,126 to 1,158 flip-flops,
2.8% apart.

The spare flip-flops of release 1.4 (section 16) are the one exception. They
are scan flops with every input tied low and stay out of the chains, which
the stitching stage and the scan swap skip by their name.

14 Sizes and margins
====================

14.1 Cells and area
-------------------

The planned and synthesized cell counts are compared below at E = 8. The plan
was made by unit, and only the evaluator row depends on E, at 2,800 cells per
evaluator. The synthesized counts come from ``make synth-units`` on the RTL of
commit cc846cb (``build/synth_units/cells_by_unit.rpt``), a second synthesis
run that keeps every module so that each cell is named after its unit.

=====================================================  =================================  ========  ===========
Unit                                                   Module                             Planned   Synthesized
=====================================================  =================================  ========  ===========
Intake, skid buffer, mode table                        dsr_intake, dsr_mode_table         2,300     3,670
Lane decode and beat sequencer                         dsr_lane_decode                    2,500     3,324
Header and payload address                             dsr_header_path                    1,500     321
Tile write port                                        dsr_write_port                     400       540
Pipeline fields                                        dsr_beat_pipe                      1,800     2,444
Crossbar, two stages                                   dsr_crossbar                       12,000    12,173
Delta add and merge                                    dsr_merge                          3,500     727
Plane evaluators (E = 8)                               dsr_plane_eval                     22,400    10,913
Beat collector                                         dsr_collector                      1,800     2,589
Return buffer control, bypass, output register         dsr_return                         3,100     3,471
Ring node, registers, counters, crossings              dsr_ring                           2,500     1,574
Synchronizers, clock gates                             several                            1,200     136
Top-level logic                                        sueca_dsr                                    87
Total                                                                                     55,000    41,969
=====================================================  =================================  ========  ===========

The plan adds about 20% for buffering, which gives about 66,000 cells at
E = 8. The synthesized counts include the buffers that synthesis inserts but
not those that the layout adds. The flat netlist of ``make synth``, which the
layout reads, has 42,083 standard cells and 6,233.9 um2 against 41,969 cells
and 6,120.5 um2 in the unit run. The 114 cells (0.3%) between them come from
the optimization across module borders that only the flat run performs. Both
runs have 9,009 flip-flops.

Each plane evaluator takes 1,340 to 1,392 cells, about half of its plan. The
delta add sits in the second crossbar stage, and the merge
only selects among finished values. The mode table and the intake take more
than planned, because the 768 mode flip-flops need a 256-way write decode and a
256-to-1 read. The clock gates (110 ICGx1), the four synchronizers and the ring
clock mux are counted in their own row rather than in the units that hold them,
and the plan had no row for the logic of the top level.

Only control state is reset, because a synchronous reset on every flip-flop
would add about 11,500 cells at the 10,000 flip-flops planned at E = 4. At most
35% of the cells may be SLVT, and LVT and RVT are free. The flat netlist has
2.5% SLVT.

The flip-flops are planned by register group in the next table. The
synthesized counts are those of the modules that hold each group, from the
same unit run.

================================================================  ========  ===========
Register group                                                    Planned   Synthesized
================================================================  ========  ===========
Mode table (256 x 3)                                              768       768
Intake, skid buffer and write buffer                              460       437
Lane decode, beat sequencer and pipeline fields                   900       1,466
Header word and payload data                                      640       612
Crossbar stage registers (two stages, 16 lanes)                   2,500     1,330
Merge register                                                    650       0
Plane evaluators (E = 8)                                          1,800     1,304
Beat collector (two assembly registers)                           1,300     1,294
Output register, return buffer read register and control          1,450     1,332
Ring node, registers and counters                                 600       456
Synchronizers                                                               10
Total                                                             11,068    9,009
================================================================  ========  ===========

The payload data registers (512 flip-flops) lie in ``dsr_crossbar`` beside
their banks and are counted here with the header word. The merge has no
register, because its results go straight into the assembly registers of the
collector. Each evaluator has 163 flip-flops against 225 planned.

The area is taken from the flat netlist, from which the outline was fixed
(section 14.3). Its standard cells take 6,233.9 um2 as mapped, 2,627.9 um2 of
them in flip-flops. The layout swaps every flip-flop to SDFHx1 (1.35 x 0.27 um,
0.3645 um2), so the 9,009 flip-flops take 3,283.8 um2 when placed and the
standard cells 6,889.8 um2. The macro area follows from the LEF sizes:

* 5 x 16.72 x 84.0 = 7,022.4 um2 for the five 256 x 128 macros.
* 3 x 33.25 x 46.8 = 4,668.3 um2 for the three 64 x 256 macros.
* 11,690.7 um2 in all.

Utilization is the area of the standard cells and macros over the core area,
as the floorplan computes it. The frozen core of 246.078 x 164.160 um has
40,396.2 um2, and the synthesized netlist fills it to
(6,889.8 + 11,690.7) / 40,396.2 = 46.0%. The macros take 28.9% of the core and
the standard cells 17.1%. With the flip-flops at their mapped size the
utilization would be 44.4%. The plan at E = 4 put the standard cells at about
7,600 um2, which at 46% and 1.5:1 gave the planned core of about 250 x 167 um
(section 10). The south edge holds 648 pins on 246 um, one every 0.38 um on
average.

14.2 Timing budgets
-------------------

The main timing margins are derived below at the slow corner with 30 ps setup
uncertainty. Figures that contain the SRAM read or setup are estimates.

===================================  ==================================================  ==========================================================
Path                                 Budget                                              Consequence
===================================  ==================================================  ==========================================================
Request inputs and req_ready         1000 - 650 - 30 = 320 ps, less the flop setup       every request input lands in a flip-flop near its pin
Header to payload address            500 ps planned of 970 ps                            header register, 8-bit add, wire to four banks, SRAM setup
SRAM read                            218 ps typical, about 240 ps derated                every read lands in a flip-flop beside its macro
Crossbar stage                       up to 120 um of wire on M5 to M7 per stage          two crossbar stages, wire-bound
Return buffer read to output         about 318 um to the far end of the output register  read data registered beside the column (2 edges)
Placed timing before routing         within 50 ps of the period                          gate for starting the router
===================================  ==================================================  ==========================================================

The request interface leaves only 320 ps inside the block, and the 11-cycle
latency bound leaves room for one added stage at most, so neither the crossbar
nor the header-to-payload read can simply take more stages. The return buffer
read is the exception. After the derated read too little of the cycle is left
for a 318 um wire, so the read data register beside the macro column adds one
edge, which the drain counts as a read in flight.

Sueca-DSR is one flat level, so timing across a hierarchy does not apply, and
every path is timed flat.

The 1.1 GHz grade of release 1.2 keeps the port delays of the 1.0 GHz block
in picoseconds, so every budget inside the block loses the 91 ps of the
period. The routed release 1.1 layout was first timed with the grade's
constraints at SS (run record "The 1.1 GHz grade", section 1). It misses
909 ps at 207 endpoints by up to 46.1 ps, and the failing paths fall into the
classes of the next table, which sets the grade's budgets beside those of the
1.0 GHz block. The figures are the worst path of each class.

=================================  ===================  ===================  =======================================================
Path                               1.0 GHz budget       1.1 GHz budget       Release 1.1 at 909 ps
=================================  ===================  ===================  =======================================================
Request inputs and req_ready       1000 - 650 - 30      909 - 650 - 30       53 endpoints, -35.5 ps: 150 ps of RVT and 44 ps of SLVT
                                   = 320 ps             = 229 ps             behind req_valid, two hold buffers among them
Results and credits out            1000 - 450 - 30      909 - 450 - 30       none failing
                                   = 520 ps             = 429 ps
Tile writes                        1000 - 400 - 30      909 - 400 - 30       none failing
                                   = 570 ps             = 479 ps
Plane evaluator final add          970 ps less setup    879 ps less setup    80 endpoints, -46.1 ps: 644 ps SLVT, 136 ps LVT, and the
                                                                             launch clocked 47 ps after the capture
Crossbar stage                     970 ps less setup    879 ps less setup    41 endpoints, -36.4 ps: 761 ps of cells, 49 ps of skew
Header bank address and setup      500 of 970 ps        500 of 879 ps        8 endpoints, -21.4 ps: the SRAM clocked 112 ps early
Ring node counters (32-bit)        970 ps less setup    879 ps less setup    10 endpoints, -25.6 ps
Intake to lane decode              970 ps less setup    879 ps less setup    15 endpoints, -20.2 ps
Skew on a stage                    30 ps at most        30 ps at most        42 to 50 ps on the failing evaluator and crossbar paths
=================================  ===================  ===================  =======================================================

The release 1.1 netlist was synthesized for 1000 ps, and its critical
stages were already mostly SLVT after repair, so swapping threshold voltages
cannot recover 46 ps on the routed layout. The grade is therefore built
anew from synthesis at 909 ps, which restructures the evaluator's final add
and the crossbar select with all three threshold voltages, and its clock tree
is built on the new netlist with the 30 ps skew target. The request inputs
get no more room than 229 ps, so their first stage stays beside the north
pins and the pins keep the places of release 1.0. No RTL change and no extra
stage is needed, which the 11-cycle bound would not allow anyway. The timing
reached is given in the run record and in the release notes.

The figures in this section are the planned values. The first synthesis, at
E = 4, gave 35,848 cells and 8,333 flip-flops with 5,374 um2 of standard
cells, and E = 8 gave 41,612 cells, so E was set to 8. Those runs and the
first placement are given in the run records "First synthesis run" and
"First placement run".

14.3 Frozen outline
-------------------

The RTL is frozen at commit cc846cb, and the outline is fixed from the
synthesized area of that RTL as follows. The netlist has 42,083 cells and
9,009 flip-flops. Counted with every flip-flop at the size of its scan twin,
the standard cells take 6,889.8 um2, and with the macros' 11,690.7 um2 the
placed area is 18,580.5 um2.

* Core area at 46% utilization: 18,580.5 / 0.46 = 40,392 um2.
* Core height at 1.5:1: sqrt(40,392 / 1.5) = 164.1 um, rounded to 608 rows
  of 0.27 um, 164.160 um.
* Core width: 40,392 / 164.160 = 246.06 um, rounded to 4,557 sites of
  0.054 um, 246.078 um.
* Die: the core with a margin of 1.08 um on every side, 248.238 x 166.320 um.

The core is 40,396 um2 at an aspect of 1.499:1, about 4 um narrower and 3 um
lower than the plan's 250 x 167 um, because the design has 42,000 cells
rather than the planned 52,000. The macro positions of section 10 are
unchanged, and the header bank ends 9.4 um from the east edge of the core.
The routed layout fills it to 48.0% (``make signoff-checks``).

15 Workload power
=================

15.1 Where the power goes
-------------------------

Release 1.1 takes 64.92 mW over the whole workload run of the release 1.2.1
testbench (6,494.5 ns at 1.0 GHz, the first 40.32 ns in reset). The split
below comes from the instance powers of its sign-off run at TT with that
testbench, whose total equals its record (``make lp-power``). The SRAM
figures are estimates, because the kit's SRAM Liberty is typical only and
its clock energy does not depend on the chip enable.

========================================  =========  =======
Part                                      mW         Cells
========================================  =========  =======
SRAMs, stated power (3 and 2 mW each)     21.000     8
SRAMs, clock energy                       21.520
SRAMs, leakage                            1.031
SRAMs, data, address and enable pins      0.129
Clock tree, SRAM tap buffers included     3.569      883
Register clock gates                      0.291      112
Registers                                 8.022      9,075
Hold cells                                0.201      1,687
Port buffers                              0.311      1,065
Repair cells                              3.523      5,520
Synthesized logic                         5.326      32,829
Total                                     64.924
========================================  =========  =======

The synthesized logic is led by the crossbar (2.07 mW), the plane
evaluators (1.43 mW) and the return path (0.78 mW). The SRAM clock energy
is 1.345 pJ on each edge of each macro's clock pin, 2.69 mW a macro at
1.0 GHz, whether or not the macro is enabled. The stated power is added by
the sign-off to each macro whatever it does, so 43.9 mW of the total can
change, and 58.0 mW needs 6.9 mW of it, 16%.

15.2 Enable duty
----------------

The duty of each macro is the share of the workload run in which its chip
enable is high, from the activity that the sign-off took from the final
netlist of release 1.1. Each macro's power is split below as the sign-off
counts it, in mW, with the clock energy that its disabled cycles cost.

=====================  =======  =======  ========  ======  ======  ==============
Macro                  Stated   Clock    Leakage   Pins    Duty    Clock disabled
=====================  =======  =======  ========  ======  ======  ==============
Header bank            3.000    2.690    0.129     0.032   73.9%   0.703
Payload bank 0         3.000    2.690    0.129     0.012   55.3%   1.202
Payload bank 1         3.000    2.690    0.129     0.015   58.0%   1.131
Payload bank 2         3.000    2.690    0.129     0.047   56.8%   1.163
Payload bank 3         3.000    2.690    0.129     0.014   57.4%   1.146
Return buffer 0        2.000    2.690    0.129     0.003   4.2%    2.578
Return buffer 1        2.000    2.690    0.129     0.005   4.2%    2.578
Return buffer 2        2.000    2.690    0.129     0.001   4.2%    2.578
All                    21.000   21.520   1.031     0.129           13.079
=====================  =======  =======  ========  ======  ======  ==============

The header bank is read on every beat, and the return buffer is written only
while a credit is missing, so it is idle in 96% of the cycles. Together the
macros spend 13.08 mW of clock energy in cycles in which they do nothing.

15.3 Levers
-----------

The levers and the saving expected of each are given below, taken from the
split above.

==========================================  ===============  =====================================================
Lever                                       Expected (mW)    Decision
==========================================  ===============  =====================================================
A clock gate in front of each macro,        13.08, less      Taken. The gate's enable is the macro's chip enable,
enabled by its chip enable                  the 8 gates      so the macro sees an edge exactly where it acts
Fewer hold cells                            at most 0.20     Dropped: all 1,687 together take 0.20 mW
Holding the macro inputs while disabled     at most 0.13     Dropped: the pins of all eight macros take 0.13 mW
Less clock tree                             part of 3.57     Dropped: the gates remove no tree buffer, and the
                                                             registers are already gated by 112 gates
==========================================  ===============  =====================================================

The gates alone are expected to bring the workload to about 51.9 mW, 6 mW
under the goal, so no other RTL change is made. Each gate is ICGx8DC (LVT),
the kit's strongest, because ICGx1 would give 357 ps of slew at a macro's
25 fF clock pin at the slow corner. It stands beside the pin and is clocked
from the macro's tap on the register tree (section 11). The gate adds its
delay, about 36 ps at SS, to the macro's clock, which moves the hold at the
macro inputs and costs the enables of the header bank and the return buffer
the gate's setup against an earlier clock. Both are timed on the routed
layout (``make lp-gate-enables``).

A compiled SRAM whose clock tree is gated inside by its chip enable spends
only its input clock buffer on a disabled edge. Release 1.1 would then have
shown about 8.4 mW of SRAM clock energy rather than 21.5 mW, and the gates
would save little more than that input buffer's energy. The saving found
here therefore rests on the kit's Liberty and is an estimate.

16 Spare cells
==============

16.1 Clusters
-------------

Release 1.4 gives the low-power build a base of spare cells, so that a later
functional fix can be made in the metal and via layers alone. The spares
stand in identical clusters of 15 RVT cells, the flavour of 82% of the
placed logic of release 1.3. The clock gate is of the size that the register
gates of release 1.3 have most often after repair (33 of 112), and the hold
buffer is the one that hold repair uses most.

=========  ====================  =====  ==================================
Kind       Cell                  Count  Use in a fix
=========  ====================  =====  ==================================
inv_x1     INVx1_ASAP7_75t_R     1      inversion, light load
inv_x4     INVx4_ASAP7_75t_R     1      inversion, long wire or fanout
buf_x2     BUFx2_ASAP7_75t_R     1      buffering, light load
buf_x4     BUFx4f_ASAP7_75t_R    1      buffering, long wire or fanout
nand2      NAND2x1_ASAP7_75t_R   1      logic
nor2       NOR2x1_ASAP7_75t_R    1      logic
aoi22      AOI22x1_ASAP7_75t_R   1      logic, two-way select
oai22      OAI22x1_ASAP7_75t_R   1      logic
xor2       XOR2x2_ASAP7_75t_R    1      compare, parity, count
hold       HB1xp67_ASAP7_75t_R   1      hold repair
gate       ICGx4_ASAP7_75t_R     1      clock gate for new flip-flops
flop0/1    SDFHx1_ASAP7_75t_R    2      state
tie_low    TIELOx1_ASAP7_75t_R   1      holds every spare input low
tie_high   TIEHIx1_ASAP7_75t_R   1      a constant 1 for a fix, output open
=========  ====================  =====  ==================================

A cluster takes three rows of 2.7 um: the flip-flops in the lowest, the
inverters, buffers, clock gate and tie-low cell in the middle, and the
logic, hold buffer and tie-high cell in the top row. Every spare input is on
the cluster's tie-low net and every output is left open, so no spare
switches, and none loads a clock. A spare flip-flop has its clock, data,
scan input and scan enable low, and stays out of the scan chains
(section 13). Every instance is named ``spare_r<row>_c<column>_<kind>``, and
the tie-low net ``spare_r<row>_c<column>_low``.

16.2 Grid
---------

The clusters stand on a grid of 10 by 7 points over the core, 24.61 um apart
east to west and 23.45 um north to south, each at the centre of its cell of
the grid. A point inside a macro's halo, or within 10.8 um of the north,
east or south core edge, where the port registers lie, gets no cluster. In
the frozen outline the three return buffer macros take the two western
columns (14 points) and the five banks 20 points of the upper four rows, so
34 points are dropped and 36 clusters remain: 540 spare cells, 76.6 um2 or
0.19% of the core. The plan had reckoned with 36 to 58 clusters and about
0.3 points of utilization.

The floorplan stage finds the rows, the halos and the free sites by query,
puts each cluster on free sites of three rows within 5 um of its point,
and fixes it there (FIRM), before global placement. The logic is then
placed, clocked and routed round the clusters, and the base is closed like
any release. Every cell but the spare flip-flops is also marked do-not-touch,
so that no repair resizes or removes it. The flip-flops stay free of that
mark, which the tree builder cannot pass, and no repair reaches them
because they have no timing path.

16.3 Metal-only fixes
---------------------

The base is sized for a fix of at most about 40 gates and 8 flip-flops
within any 50 x 50 um region, the four clusters round it. South of the
banks (y below 70 um), where the crossbar, plane evaluators and return path
lie, every such region holds four clusters. Over the banks the clusters
stand only in the channels at x = 62, 136 and 210 um, so a region there
holds two, about 20 gates and 4 flip-flops. A change of the size of release
1.1 (368 cells, 66 flip-flops, two clock gates for 33 flip-flops each)
needs a new base.

A fix takes a spare as follows. The wire from the tie-low net to each input
that the fix uses is cut, and the input is connected to the fix's net. An
input that must stay high goes to the cluster's tie-high cell, and one that
must stay low keeps its tie. The spare's output, open until then, is wired
to its loads. A spare flip-flop has all four inputs lifted: its clock comes
from the nearest leaf net of the core_clk tree, directly or through the
cluster's clock gate (clock from the leaf net, enable from the fix, SE on
scan_en), its scan enable from the nearest scan_en net, and its data from
the fix. Spare flip-flops join a scan chain in pairs, spliced between two
neighbouring flops of the chain that passes nearest, because each SDFHx1
inverts and a pair keeps the chain's polarity. One chain of 1,135 can grow
by 58 before the eight chains are 5% apart. A path of the fix that misses
hold takes the cluster's hold buffer, and then its buffers, in series.
Every base cell keeps its master, place and orientation, so only the metal
and via layers change, and the fix is routed incrementally with every cell
held.


17 Metal-only change of release 1.5
===================================

17.1 Function
-------------

Release 1.5 makes RB_HIGH_WATER stop while COUNT_EN is 0, as the event
counters do, so that software which clears COUNT_EN reads a snapshot in which
every statistic covers the same interval. The occupancy after edge k is taken
at edge k + 1 only if COUNT_EN is 1 in the cycle that ends at edge k + 1, and a
write of RB_HIGH_WATER is still taken and wins (interface specification,
section 8). In the RTL the comparison of the ring node's update is qualified
by ctrl[0]. The change is a patch in ``eco/`` that make applies to a copy
after the patches of releases 1.1 and 1.3, and the model and testbench change
by a patch after the release 1.1 bench patch. The patched RTL is synthesized
anew only to prove the changed layout against it. Nothing else of release 1.4
changes.

17.2 Change on the routed base
------------------------------

The change is made on the routed database of release 1.4 by two stages that
make rebuilds. The first finds, by query, the seven high_water flops, the 14
registers that the comparison reads (high_water and the return buffer's
entries count) and the flop of ctrl[0], and traces the data cone of each
high_water flop back to registers and ports. The cut net is the first net
that reads all 14 registers and lies in every cone. The stage stops unless
every cone passes through it and reads the comparison through it alone,
since a bit that synthesis reduced to an OR of its inputs would need a
qualified term of its own. On the base of release 1.4 every bit passes
through it, bit 6 included, so one qualified term serves all seven.

The cut net is the output of an OA33 gate that joins the comparison with an
override: the write of RB_HIGH_WATER or the core reset, which at 1 sets the
cut net whatever the comparison gives. It drives one input of each bit's
AO332 gate directly, and another of bits 0 to 5 through an inverter. Its
loads move to the qualified net

    qualified = cut AND (override OR COUNT_EN)

which equals the comparison AND COUNT_EN while the override is 0 and keeps
the write and the reset as they were. It is built from an AOI22 whose first
pair takes the inverted override, which the base already has at its
override's inverter, and the QN output of ctrl[0], and whose second pair
takes the inverted cut net from a spare inverter on both pins. That needs no
constant, so the cluster's tie-high cell stays spare. Two spares of the
nearest cluster are used, 7.4 to 11.2 um from the seven high_water flops:

============================  ====================  ========================================
Spare                         Cell                  Pins
============================  ====================  ========================================
``spare_r3_c8_inv_x1``        INVx1_ASAP7_75t_R     A from the cut net, Y to the AOI22's B1
                                                    and B2
``spare_r3_c8_aoi22``         AOI22x1_ASAP7_75t_R   A1 inverted override, A2 ctrl[0] QN,
                                                    B1 and B2 inverted cut net, Y to the
                                                    eight loads of the cut net
============================  ====================  ========================================

The stage writes the cones, the nets found and the cluster's distances to
its report, and its plan to a file that the second stage reads.

17.3 Routing and bounds
-----------------------

The second stage clears the do-not-touch mark of the two spares and of the
cluster's tie-low net, rewires the pins, removes the wires of every net whose
pins changed and routes them again incrementally, with no cell placed. It then
marks the spares and the tie-low net do-not-touch again, and stops if any cell
of the base, fill included, changed its master, place or orientation. Six nets
are rewired: the cut net, the inverted override and ctrl[0]'s QN net, which
each gain a load, the tie-low net, which loses the spares' five inputs, and
the two new outputs. The sign-off configuration holds the base layers and the
clock tree against release 1.4 and bounds the rerouted nets at 14: these 6,
and 8 more for untouched nets that the router might have to redo where a new
wire takes a pin's access (DRT-1231), one for each load pin of the qualified
net. Only metal and via layers may differ from the GDS of release 1.4, and the
list of the layers that differ is handed off as the masks of the change
(integration notes, section 16).

18 Compact derivative of release 1.6
====================================

18.1 Function and outline
-------------------------

Release 1.6 is the function of release 1.5 laid out anew at 1.0 GHz in a
smaller 1.5:1 outline, for a shader core whose slot is smaller. Its RTL is
the release 1.0 RTL with the patches of releases 1.1, 1.3 and 1.5, which make
applies to a copy and synthesizes anew, with scan, macro clock gates, SRAM
clock taps and a spare-cell base as in release 1.4. It keeps the ports, their
edges and the release 1.0 pin order. Its bench takes one patch more, for this
configuration alone (test plan, section 4.4).

The outline is derived from the synthesized netlist as in section 14.3, with
flip-flops at the size of their scan twin and the spare clusters included,
on rows of 0.27 um and sites of 0.054 um, with a 1.08 um margin and a 1.5:1
core. The netlist holds 6,836.6 um2 of standard cells (9,075 flip-flops) and
11,690.7 um2 of macros, and a cluster takes 2.129 um2. The outlines at the
three starting utilizations of the plan are given in the following table.

===========  ======  =====  =================  =================  ==========  ========
Utilization  Rows    Sites  Core (um)          Die (um)           Die (um2)   Clusters
===========  ======  =====  =================  =================  ==========  ========
60%          532     3994   215.676 x 143.640  217.836 x 145.800  31,760.5    28
57.5%        544     4076   220.104 x 146.880  222.264 x 149.040  33,126.2    28
55%          556     4173   225.342 x 150.120  227.502 x 152.280  34,644.0    36
===========  ======  =====  =================  =================  ==========  ========

The outline of 57.5% is frozen: a die of 222.264 x 149.040 um (33,126.2 um2,
19.8% less than release 1.0's 41,286.9 um2, aspect 1.491). At 60% no
candidate both met the floorplan criteria and routed clean (section 18.3).

18.2 Floorplan
--------------

The macros keep their size and halo (2.16 um), and they snap to the sites in
x and to 2.16 um in y, where the rows and the M4 tracks of their pins meet. A
column of three return buffer macros needs 147.24 um of height on that grid,
so it fits only at 55%. The bank row keeps release 1.0's order and channels
(20.28 um between B0 and B1 and between B2 and B3, 22.28 um between B3 and the
header, 9.36 um east of the header for the write port and the ring node),
but the gap between the backs of B1 and B2 is closed to the two halos
(4.32 um), so the row is 150.76 um wide. The third return buffer macro stands
at the south edge beside the first, pins facing it across a channel of 10 um
for the return logic. The positions are lower-left corners in core
coordinates.

==============  ==================================  ===========  ====================================
Macro           Position (um)                       Orientation  Pins face
==============  ==================================  ===========  ====================================
RB0, RB1        (0, 1.08), (0, 50.76)               MY           east, into the return logic
RB2             (47.574, 1.08)                      N            west, towards RB0
B0, B1          (59.984, 57.24), (96.984, 57.24)    MY, N        the channel between them
B2, B3          (118.024, 57.24), (155.024, 57.24)  MY, N        the channel between them
Header          (194.024, 57.24)                    N            west, into the channel beside B3
==============  ==================================  ===========  ====================================

The bank row spans y = 57.24 to 141.24 um, which leaves a north band of
5.64 um for the request port registers. The south band is the core below the
bank row's halo and east of the return buffer column's halo, x = 35.41 to
220.10 um and y = 0 to 55.08 um, whose rows offer 8,292.9 um2 once RB2 and its
halo are taken out. The crossbar region lies in it under B1 to B3 and east
of RB2's halo, x = 82.98 to 171.74 um and y = 8.0 to 51.24 um (3,838.0 um2 of
rows), and global placement caps it at 45% as before. Global placement also
caps the whole south band at 26%, the density of release 1.0's band, so that
its lower layers carry no more wiring than there. The placed design fills the
south band to 17.8% and the crossbar region to 17.4%. The rest of the logic
takes the channels, the north-west corner above RB1 and the north band, and
the core is filled to 57.9% with taps and spares.

18.3 Choice of the outline
--------------------------

Eight candidates were taken through global placement, the tree and global
route at each utilization where they fit: three or two return buffer macros
in the west column, a north band of about 10 or 4.3 um, the lower layers
derated in global route or not, and the south band capped at 26% or not. An
outline passes when the crossbar region is at most about 45% and the south
band at most about 50% dense, global route leaves no overflow, the band's
M2 to M4 use is no higher than release 1.0's on each layer, and placed setup
at SS is within 5% of the period. The smallest that passes is then taken
through detailed routing, and the next one if it does not route clean.

At 60% only the two-macro column with the narrow north band fits, since the
bank row must clear the third macro's halo. Without the band cap the band is 39.8%
dense and its M2 to M4 use (43.3%, 57.4%, 54.1% of the tracks) exceeds release
1.0's (31.5%, 41.3%, 41.2%), because the same logic stands in a band 22%
shorter. The derated lower layers leave 70 tracks of overflow. With the cap
the criteria are met, but the logic moves into the channels beside B0, and
the crossbar's wires cross B0 on M6: detailed routing leaves 2,800
violations (894 without the cap). At 57.5% the capped candidate meets every
criterion and routes clean, so it was chosen. The figures of every candidate
are in the run record "Release 1.6: compact derivative".

18.4 Pins and spares
--------------------

The north and east pins are those of the placed release 1.0 in their order,
spread along the shorter edges in proportion and put on the nearest free
track (M5 north, M4 east), at least as far apart as the closest pair of
release 1.0. The clock pin stays at the north centre and the scan pins at
their share of the east edge's height. The 648 result pins lie on the south
edge 0.328 um apart on M5, in release 1.0's order.

The spare grid has release 1.4's pitch fitted to the core, 9 by 6 points, of
which 26 fall in macro halos or port register rows, so 28 clusters of 15
cells (420 spares, 59.6 um2) are placed. The cluster content, the rules at
halos and port rows, the spare flops outside the chains and the do-not-touch
marks are those of release 1.4. Each cluster's tie-high cell drives a net of
its own (``spare_rR_cC_high``), marked do-not-touch like the tie-low net, so
that a later fix that needs a constant 1 wires a net of the base and adds no
cell.

19 Derivative on 256x64 memories, release 1.7
=============================================

19.1 Memories and function
--------------------------

Release 1.7 is release 1.6 for a memory source whose 256-word macros are at
most 64 bits wide. Each of the five 256x128 banks, the header bank and the
four payload banks, is built from two 256x64 macros (fakeram_256x64, 16.72
x 42.0 um, with the access timing of the 256x128 in the kit). The function,
the ports, the register map, the bench, the die, the pin shapes and the pin
order are those of release 1.6, so the block takes release 1.6's slot with
the same abstract pins. The RTL is that of release 1.6 with one patch more,
for this configuration alone (``eco/sram64_rtl.patch``), after those of
releases 1.1, 1.3 and 1.5.

Within a bank's wrapper (``dsr_sram_256x128``), bits 63:0 stand in the lower
macro and bits 127:64 in the upper one. Both take the bank's address, write
enable and the matching slice of the write data. Each macro stands in a
wrapper of its own (``dsr_sram_256x64``) with its own clock gate of release
1.3, so that each gate can stand beside its macro's clock pin. The lower
macro is enabled by the bank's chip enable and the upper one by a second
chip enable. The four payload banks drive both from the same net, so both
halves act together as one 256x128 macro did.

The header word (interface specification, section 2.4) splits as follows.

==========  ==========  ==================================================  ======================
Half        Bits        Fields                                              Read by
==========  ==========  ==================================================  ======================
Lower       [63:0]      mode, pointer, stencil, z0 or minimum               every beat
Upper       [127:64]    dzdx (PLANE) or the unused maximum, dzdy (PLANE)    PLANE beats alone
==========  ==========  ==================================================  ======================

The header bank's upper macro is therefore enabled only on a beat whose
mode is PLANE, and on every header write, which writes all 128 bits:

    ce_high = (header_read AND mode of the issuing beat = PLANE) OR header_write

The mode of the issuing beat is the one that the beat register takes at
the same edge: the mode table's entry for a new request's tile, or the mode
that a waiting wave's slot took from the table when it was accepted. The
lane decode gives it to the header path, which adds the one term above; no
other logic changes. The lower macro is enabled as the 256x128 was, on
every beat and on header writes.

On a beat that is not a PLANE beat the upper macro sees no clock edge, so
its read data hold the word of its last read: the gradients of the last
PLANE beat, or X in simulation before the first one. The header register
takes them with the rest of the word, but nothing uses them: the plane
evaluators load their first stage only on a PLANE beat (their stage-1 clock
gate is enabled by the same beat's PLANE valid), and no other unit reads
dzdx or dzdy. A PLANE beat reads the upper macro at the same edge as the
lower one, so its gradients are those of its own tile, as before.

The path from the mode table to the upper macro's chip enable adds the
mode compare after the issuing beat's mode select. On the first synthesis,
timed at SS with ideal clocks and no wires (``scripts/report_header_enable.tcl``),
it arrives at 483.3 ps from the mode table's entries, 533.3 ps with the
macro's 50 ps setup, which is over the 500 ps that section 10 plans for the
header address and setup. In the same estimate the worst path to that
enable, from the slot pick through the issuing beat's select, arrives at
778.1 ps (620.5 ps to the lower macro's enable), and the header address
itself at 803.8 ps, so the new term lies within the header read's existing
paths, and the planned 500 ps is exceeded by the address path as much as
by the new term (release 1.6's netlist was not timed this way). What binds is the placed and routed timing at SS,
which closes (section 19.6).

19.2 Floorplan
--------------

The die, core, rows, sites, pins and pin order are release 1.6's: a core of
544 rows by 4076 sites (220.104 x 146.880 um) in a die of 222.264 x
149.040 um, the pins written from release 1.6's own pin file. The macros
keep the 2.16 um halo and snap to the sites in x and to 2.16 um in y from
1.08 um, so two halves one above the other stand 45.36 um apart (a 3.36 um
gap, their halos overlapping) and a stacked bank is 87.36 um tall. Each
bank's lower half stands below its upper half, and a bank's halves face the
same way. The positions are lower-left corners in core coordinates.

==============  ===================  =============  ===========  ===============================
Macros          x (um)               y (um)         Orientation  Pins face
==============  ===================  =============  ===========  ===============================
RB0, RB1        0, 0                 1.08, 50.76    MY           east, into the return logic
RB2             47.574               1.08           N            west, towards RB0
Header halves   59.994               55.08, 100.44  MY           east, into the channel B0 faces
B0 halves       96.984               55.08, 100.44  N            west, towards the header
B1 halves       118.044              55.08, 100.44  MY           east, towards B2
B2 halves       155.034              55.08, 100.44  N            west, towards B1
B3 halves       176.040              55.08, 100.44  MY           east
==============  ===================  =============  ===========  ===============================

The bank row spans y = 55.08 to 142.44 um, which leaves a north band of
4.44 um, and x = 59.994 to 192.760 um, with 27.3 um east of B3 for the
write port and the ring node. The header's halves stand at the west end
of the row, beside the lane decode and under the request pins, and the
payload banks follow in pairs, B0 and B1 back to back with B2 and B3.
The south band (x = 35.41 to 220.10 um, y = 0 to 52.92 um) is capped at
release 1.6's 26% in global placement, and the crossbar region under the
payload banks (x = 96.98 to 192.76 um, y = 8.0 to 49.08 um) at 45%.

The floorplan was chosen from nine candidates taken through global route
(run record "Release 1.7", section 3) by release 1.6's criteria (section
18.3), the placed setup from each half's read data, and two figures that
release 1.6 left poor: the crossbar's share south of the bank row and the
distance from the request pins to their registers. Every candidate without
the band cap misses the layer criterion, so the cap stays. The chosen one
meets every criterion, routes clean and improves both figures against
release 1.6 (25.9% against 17.5% of the crossbar south of the row, a
median of 30.1 against 38.6 um to the request registers on the placed
layout). The floorplan check holds the thirteen macros, their
orientations, halos and the pin sides.

19.3 Power grid and drop
------------------------

The grid is release 1.6's (section 18), with an M5 macro grid over each of
the thirteen macros joined to the core's M6 straps, and the same drop
sources at the GPU's M8 crossings (204 on VDD, 187 on VSS). Each 256x64
macro is a source of 1.5 mW for the static drop, half of its bank's 3 mW.
The block draws more current than release 1.6 (section 19.6), so it takes
release 1.6's slot in outline and pins but not in supply; the integration
notes, section 18, give the current and the drop beside release 1.6's.

19.4 Clock tree
---------------

The tree has thirteen macro clock pins behind thirteen gates, each hung
between its tap and its macro beside the macro's clock pin as in release
1.3. Release 1.6's larger skew was traced to crossbar gates whose flops
spread from the south band up the channels, which gives the tree builder
a deeper tree (run record "Release 1.7", section 6). The chosen floorplan
keeps more of the crossbar in the band, and its tree is a level shallower
with less skew.

19.5 Spares and scan
--------------------

As in release 1.6: the spare grid fitted to the core (9 by 6 points, 28
clusters of 15 cells, 420 spares), each tie-high cell on a net of its own,
the spare flops tied low and out of the chains, and 8 scan chains of 1,134
to 1,135 flops with their ports east.

19.6 Figures
------------

The figures of the signed-off layout, beside release 1.6's, are below; the
run record "Release 1.7" gives the rest. SRAM figures rest on the
typical-only Liberty and are estimates.

================================  ====================  ====================
Figure                            Release 1.6           Release 1.7
================================  ====================  ====================
Setup at SS, func                 +32.9 ps              +40.5 ps
Hold at FF and SS                 +8.3 ps, +20.7 ps     +7.9 ps, +23.4 ps
Clock skew (sign-off)             43.8 ps               36.5 ps
Workload power (goal)             52.79 mW (58.0)       58.75 mW (63.0)
SRAM macros                       30.61 mW              37.60 mW
Energy per wave                   99.0 pJ               110.1 pJ
Supply current (power / 0.70 V)   75.4 mA               83.9 mA
Static drop, VDD and VSS          0.87%, 0.80%          0.57%, 0.73%
Placed cells                      51,535                52,426
================================  ====================  ====================

The header's upper half has 0.089 enabled clock edges per core cycle on
the workload against its lower half's 0.739, which saves 1.75 mW of SRAM
clock against enabling both halves together.
