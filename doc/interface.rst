===================================
Sueca-DSR Interface Specification
===================================

Sueca-DSR takes wave requests on its north edge and presents one result per
wave on its south edge, under credits from the result consumer. Tile writes
and the register ring enter on the east edge. Every interface except the ring
runs on core_clk. A transfer completes at a rising edge of its clock at which
both valid and ready are 1. Every output comes straight from a flip-flop, and
every input lands in a flip-flop near its pin. The architecture behind these
ports is given in the Sueca-DSR specification, which this document cites by
section number.

1 Ports
=======

The ports are listed below in the order of the module ``sueca_dsr``. Budgets
are the external input or output delay in mode func, against the mean clock
arrival. In mode shift every port has 50% of the 10 ns period.

===============  ===  =====  ========  =====  ======  ==========================================================
Port             Dir  Width  Clock     Edge   Budget  Meaning
===============  ===  =====  ========  =====  ======  ==========================================================
core_clk         in   1                north          core clock, 1.0 GHz
core_rst_n       in   1      async     north          core domain reset, active low
ring_clk         in   1                east           ring clock, 200 MHz, asynchronous to core_clk
ring_rst_n       in   1      async     east           ring domain reset, active low, shared by the whole ring
req_valid        in   1      core_clk  north  650 ps  wave request valid
req_ready        out  1      core_clk  north  650 ps  request accepted at an edge where valid and ready are 1
req_wave         in   6      core_clk  north  650 ps  wave ID, returned on res_wave
req_tile         in   8      core_clk  north  650 ps  resident tile index (header bank row, mode table entry)
req_lane_mask    in   16     core_clk  north  650 ps  bit i is 1 when lane i is active
req_lane_pixel   in   96     core_clk  north  650 ps  pixel of each lane in the 8 x 8 tile (section 2.1)
req_lane_sample  in   32     core_clk  north  650 ps  sample index of each lane (section 2.1)
res_valid        out  1      core_clk  south  450 ps  one-cycle pulse per finished wave
res_wave         out  6      core_clk  south  450 ps  wave ID
res_depth        out  512    core_clk  south  450 ps  FP32 depth of each lane (section 2.2)
res_stencil      out  128    core_clk  south  450 ps  stencil of each lane (section 2.2)
res_credit       in   1      core_clk  south  450 ps  each cycle at 1 returns one credit
wr_valid         in   1      core_clk  east   400 ps  tile write valid
wr_ready         out  1      core_clk  east   400 ps  write accepted at an edge where valid and ready are 1
wr_bank          in   3      core_clk  east   400 ps  0 to 3 payload bank, 4 header bank, 5 to 7 reserved
wr_row           in   8      core_clk  east   400 ps  row, for the header bank the tile index
wr_data          in   128    core_clk  east   400 ps  row data
ring_in_valid    in   1      ring_clk  east   2.0 ns  ring word valid, no ready
ring_in_data     in   48     ring_clk  east   2.0 ns  ring word (section 2.7)
ring_out_valid   out  1      ring_clk  east   2.0 ns  ring word valid, one cycle per word
ring_out_data    out  48     ring_clk  east   2.0 ns  ring word
scan_in          in   8      core_clk  east   50%     scan chain inputs
scan_out         out  8      core_clk  east   50%     scan chain outputs
scan_en          in   1      core_clk  east   50%     scan shift enable, 1 only in mode shift
test_mode        in   1      core_clk  east   50%     1 in the scan modes (shift and capture)
===============  ===  =====  ========  =====  ======  ==========================================================

The request carries 158 bits (6 + 8 + 16 + 96 + 32). The result has
647 outputs, and with res_credit the south edge has 648 pins. res_wave,
res_depth and res_stencil hold the last wave presented while res_valid is 0.
They are undefined from a core reset until the next result, and
ring_out_data is defined only in a cycle in which ring_out_valid is 1.

2 Bit layouts
=============

2.1 Request lanes
-----------------

Lane i, for i from 0 to 15, takes the bits below.

===========  =========================  =========================================
Field        Bits                       Meaning
===========  =========================  =========================================
active       req_lane_mask[i]           lane i is active when 1
x            req_lane_pixel[6i+2:6i]    pixel column, 0 to 7
y            req_lane_pixel[6i+5:6i+3]  pixel row, 0 to 7
s            req_lane_sample[2i+1:2i]   sample index, 0 to 3
===========  =========================  =========================================

2.2 Result lanes
----------------

Lane i of the result is placed as follows.

========  =========================  ==============================
Field     Bits                       Meaning
========  =========================  ==============================
depth     res_depth[32i+31:32i]      FP32 depth of lane i
stencil   res_stencil[8i+7:8i]       stencil of lane i
========  =========================  ==============================

2.3 Positions in a tile
-----------------------

A pixel (x, y) lies in quad (qx, qy) = (x >> 1, y >> 1). The quad selects a
payload bank and a place within the bank, and the pixel has a place within the
quad, as the next table defines.

=============  ==================  =========================================
Name           Value               Meaning
=============  ==================  =========================================
b              {qy[0], qx[0]}      payload bank, qy[0] is the MSB
q              {qy[1], qx[1]}      place of the quad within its bank
p              {y[0], x[0]}        pixel within the quad
s              0 to 3              sample
=============  ==================  =========================================

The sample offsets (sx, sy) are given in 1/16 pixel in the next table. The
sample position used by the plane is dx = 16x + sx and dy = 16y + sy, 7-bit
unsigned values from 2 to 126.

======  ======  ======
Sample  sx      sy
======  ======  ======
0       6       2
1       14      6
2       2       10
3       10      14
======  ======  ======

2.4 Header word
---------------

The header of tile t is the 128-bit row t of the header bank. Its fields are
listed below.

============  =========  ===================================================================================
Field         Bits       Meaning
============  =========  ===================================================================================
mode          [2:0]      0 NONE, 1 PLANE, 2 DELTA, 3 DELTA_S, 4 RAW, 5 RAW_S, 6 and 7 reserved (as NONE)
reserved      [7:3]      ignored
pointer       [15:8]     first payload row, the same in all four banks
stencil       [23:16]    uniform stencil, used by PLANE, DELTA and RAW
reserved      [31:24]    ignored
z0 or min     [63:32]    PLANE: unsigned depth at the tile origin, unit 2^-32. Other modes: FP32 minimum
dzdx or max   [95:64]    PLANE: signed 24-bit gradient in [87:64], [95:88] ignored. Other modes: FP32 maximum
dzdy          [119:96]   PLANE: signed 24-bit gradient. Ignored by the other modes
reserved      [127:120]  ignored
============  =========  ===================================================================================

The maximum is stored but never used. Every header write also writes
wr_data[2:0] into the 256 x 3-bit mode table, which the intake reads.

2.5 Payload rows
----------------

A payload row address is the header's pointer plus the relative row, modulo
256, in the lane's bank b. Rows are 128 bits. The rows and fields of each mode
are listed below, with f = 2p + s[0] and k = 4p + s.

=========  ============================  ======================================  ===========================================
Mode       Relative depth row            Depth field                             Stencil
=========  ============================  ======================================  ===========================================
DELTA      2q + s[1], 0 to 7             16-bit delta at [16f+15:16f]            header stencil
DELTA_S    4q + s, 0 to 15               16-bit delta at [16p+15:16p]            same row, byte at [64+16p+7:64+16p]
RAW        4q + s, 0 to 15               FP32 at [32p+31:32p]                    header stencil
RAW_S      4q + s, 0 to 15               FP32 at [32p+31:32p]                    row 16 + q (16 to 19), byte at [8k+7:8k]
=========  ============================  ======================================  ===========================================

2.6 Tile write
--------------

A write with wr_bank 0 to 3 replaces all 128 bits of row wr_row of that
payload bank. With wr_bank 4 it replaces header row wr_row and loads
wr_data[2:0] into the mode table entry wr_row. With wr_bank 5 to 7 it changes
nothing. There is no write mask.

2.7 Ring word
-------------

The ring word has the fields below.

===========  ========  ==============================================================
Field        Bits      Meaning
===========  ========  ==============================================================
done         [47]      1 on a response, which every node passes on unchanged
hop          [46:41]   nodes still to pass, 0 for the node that performs the access
write        [40]      1 for a write, 0 for a read
address      [39:32]   register address
data         [31:0]    write data, or in a response the read value or the echoed write
===========  ========  ==============================================================

3 Result values
===============

The depth and stencil of each lane follow from the tile's mode, as listed
below. A lane whose mask bit is 0 is inactive and returns depth 0x00000000
and stencil 0x00 whatever the mode.

==================  ==============================================================  ================================
Mode                Depth of an active lane                                         Stencil of an active lane
==================  ==============================================================  ================================
NONE, 6, 7          0x3F800000 (1.0)                                                0
PLANE               plane value below                                               header stencil
DELTA               (min + zero-extended delta) mod 2^32, on the bit patterns       header stencil
DELTA_S             (min + zero-extended delta) mod 2^32, on the bit patterns       byte from the depth row
RAW                 stored FP32 word, unchanged                                     header stencil
RAW_S               stored FP32 word, unchanged                                     byte from the stencil row
==================  ==============================================================  ================================

The plane value starts from S = z0 + dzdx * dx + dzdy * dy, computed exactly
as a 34-bit signed sum, with z0 unsigned 32-bit and the gradients signed
24-bit. The depth is then:

* 0x00000000 if S is negative or zero.
* 0x3F800000 if S is 2^32 or more.
* Otherwise the FP32 value of S * 2^-32, rounded to nearest with ties to even.
  With the leading one of S at bit k (0 to 31), the exponent field is 95 + k
  before rounding, and a rounding carry out of the mantissa increments it. The
  largest possible result is exactly 0x3F800000.

4 Request and write handshakes
==============================

Both the request and the write interface follow one valid/ready rule. Once
valid is 1 it stays 1, with a stable payload, until the transfer completes
or core_rst_n is asserted.
req_ready and wr_ready are flip-flop outputs and are never 1 in the same
cycle.

req_ready is 1 in the cycle after edge e exactly when all of these hold after
edge e:

a. The wave accepted at edge e, if any, is the only wave that can have beats
   left after edge e + 1. Either a wave was accepted at edge e and no older
   wave has beats left after edge e, or no wave was accepted at edge e and at
   most one beat in all is left to issue, which issues at edge e + 1.
b. No tile write is waiting for its slot, and wr_ready is 0 in the same cycle.
c. The return buffer entries (counting an entry whose read issued at edge
   e, but no earlier read in flight), the waves in flight (accepted and not
   yet written to the output register or the buffer, counting a wave
   accepted at edge e) and one more are at most 64.
d. It was not the case after edge e-1 that the return buffer held entries,
   reads in flight included, while a credit was held (specification, section
   8). Here a credit is held against the CREDIT_INIT value in the cycle that
   ends at edge e-1, so a CREDIT_INIT write reaches this rule one cycle after
   it reaches the buffer reads. This rule alone takes the state one edge
   older than the others, because res_credit arrives late at the south edge
   and req_ready leaves from a flop at the north edge, so the drain decision
   is registered beside the return buffer. One more wave can therefore be
   accepted in the cycle after a drain starts, and the intake reopens one
   cycle after the buffer is empty.
e. The core domain is out of reset (section 9).

wr_ready is 1 in the cycle after edge e exactly when the write buffer is
empty after edge e, the core domain is out of reset, wr_valid was 1 at edge e
and requests do not have the turn. Requests have the turn when req_valid was
1 at edge e, a request can be accepted by rules a, c, d and e, and the last
transfer accepted on either interface since the core reset was a write.
Otherwise the write has the turn, so under load requests and writes
alternate. While the write buffer holds a write, req_ready is 0. The write
takes its issue slot as described in the specification, section 7.

A stream of one-beat waves is accepted at one wave per cycle. PLANE waves are
accepted in pairs, two waves every 32/E cycles (every 4 cycles at E = 8). The
beat count of every wave, and with it the throughput of every
stream, is set by the specification, section 5.

5 Latency and result order
==========================

Latency is the edge from which a result is presented less the edge at which
its request was accepted. A result presented from edge t has res_valid at 1 in
the cycle after edge t, for exactly one cycle. At most one result is presented
per cycle.

A one-beat wave accepted at edge 0 is presented from edge 8 when it is
bypassed. A wave whose last beat issues at edge k is presented from edge
k + 7 when it is bypassed. Conflict-free DELTA, DELTA_S, RAW and RAW_S waves
take at most 11 cycles when the return buffer is empty,
CTRL.BYPASS_EN is 1 and a credit is held when they finish. The expected values
are 8 for one-beat waves and at most 10 for a RAW_S wave next to another wave
(specification, section 6).

Results leave in the order in which waves finish, that is, the order of their
last beats, which can differ from the order of acceptance. The testbench must
match results by wave ID.

6 Credits
=========

CREDIT_INIT (register 0x02, reset 16) is the number of results that the
consumer can take without returning a credit. The block counts as outstanding
every result it has presented whose credit has not come back. A result
presented from edge t is outstanding for credits sampled at edge t + 1 and
later. Each cycle in which res_credit is 1 returns one credit. A credit
sampled while no result is outstanding is ignored, and so is every credit
sampled while the core domain is in reset. Outstanding results return to 0 at
a core reset, so the consumer must be reset with core_rst_n.

A credit is held when the outstanding results plus the buffer reads in flight
are fewer than CREDIT_INIT. The number of outstanding results therefore never
exceeds CREDIT_INIT, unless CREDIT_INIT is written below it. After such a
write no result is presented until enough credits have returned. With
CREDIT_INIT at 0 no result is presented, finished waves fill the return buffer
and req_ready stays 0 once it is full. The testbench must not assume how many
cycles pass between a returned credit and the next result.

7 Register ring
===============

The ring master keeps at most one access outstanding on the whole ring. It
sends the next word only after the previous one has come back, and it is reset
with ring_rst_n. The node handles a word on ring_in as follows:

* A word with done at 1 is passed on unchanged.
* A word with done at 0 and hop above 0 is passed on with hop reduced by 1.
* A word with done at 0 and hop at 0 is an access for this node.

A word sampled on ring_in at ring edge r is on ring_out in the cycle after
edge r + 1. ring_out_valid is 1 for one ring cycle per word.

The node performs an access in the core domain and then sends the response
{done = 1, hop = 0, write, address, data}. For a read, data is the register
value. For a write, data is the value written, echoed. The response leaves a
number of ring cycles after the word that depends on the phase of the two
clocks, and later while the core is in reset, so the master must wait for it
rather than count cycles.

The access is in progress from the edge at which the node takes the word
until the edge at which its response is placed on ring_out. A word for this
node that arrives while its access is in progress is dropped, with no response.
The master rule excludes this case, and the testbench asserts the rule.

After a ring reset, the node takes words from the 4th rising ring_clk edge at
which ring_rst_n is sampled high. The master must send nothing earlier.

8 Registers
===========

The registers are 32 bits wide and live in the core domain. Unmapped addresses
read 0 and ignore writes. Writes to ID are ignored. No register clears on a
read. The map is below.

=======  ==============  ======  ==================  ============================================================================
Address  Name            Access  Reset               Fields
=======  ==============  ======  ==================  ============================================================================
0x00     ID              RO      0x44535200 + E      block identification, E = NUM_EVAL (0x44535208 at E = 8)
0x01     CTRL            RW      0x00000003          [0] COUNT_EN, event counters count when 1 in every release, and RB_HIGH_WATER takes occupancies only when 1 (release 1.5). [1] BYPASS_EN, bypass allowed when 1. Other bits read 0
0x02     CREDIT_INIT     RW      16                  [6:0] result credits of the consumer. Other bits read 0
0x10     WAVES           RW      0                   waves accepted
0x11     BEATS           RW      0                   request beats issued, write slots not counted
0x12     CONFLICT_BEATS  RW      0                   beats beyond each wave's minimum (specification, section 5)
0x13     WRITE_SLOTS     RW      0                   tile writes given a slot, reserved banks included
0x14     CREDIT_STALLS   RW      0                   cycles in which a result waits (a finished wave or buffer entries, reads in flight not counted) and no credit is held
0x15     PLANE_WAVES     RW      0                   PLANE waves accepted
0x16     NONE_READS      RW      0                   waves accepted whose tile mode is NONE or reserved
0x17     RB_HIGH_WATER   RW      0                   [6:0] highest return buffer occupancy, held while COUNT_EN is 0 (release 1.5). Other bits read 0
0x18     REQ_STALLS      RW      0                   cycles in which req_valid is 1 and req_ready is 0 (release 1.1)
0x19     WR_STALLS       RW      0                   cycles in which wr_valid is 1 and wr_ready is 0 (release 1.1)
=======  ==============  ======  ==================  ============================================================================

The event counters (0x10 to 0x16, 0x18 and 0x19) count only while COUNT_EN
is 1. They wrap, and a write loads the value written. Each adds its event at
a fixed edge after the event, as the next table gives. Its last row gives the
edge at which RB_HIGH_WATER takes a new occupancy.

==============  ===============================================================================  ============
Register        Event                                                                            Counted at
==============  ===============================================================================  ============
WAVES           wave accepted at edge e                                                          edge e + 1
PLANE_WAVES     PLANE wave accepted at edge e                                                    edge e + 2
NONE_READS      wave accepted at edge e whose tile mode is NONE or reserved                      edge e + 2
CONFLICT_BEATS  conflict beats of a wave accepted at edge e, all added together                  edge e + 3
BEATS           beat issued at edge k                                                            edge k + 1
WRITE_SLOTS     tile write given its slot at edge k                                              edge k + 1
CREDIT_STALLS   cycle ending at edge n in which a result waits and no credit is held             edge n + 1
REQ_STALLS      cycle ending at edge n in which req_valid is 1 and req_ready is 0                edge n + 1
WR_STALLS       cycle ending at edge n in which wr_valid is 1 and wr_ready is 0                  edge n + 1
RB_HIGH_WATER   return buffer occupancy after edge k, when above the register's value            edge k + 1
==============  ===============================================================================  ============

An event counted at edge c is added if COUNT_EN is 1 in the cycle that ends
at edge c, and a write of the counter performed in that cycle wins over it,
so that event is not counted. CONFLICT_BEATS adds all conflict beats of a
wave in one step at edge e + 3, whatever the edges at which its beats issue.
That edge can come before or after the wave's last beat. For this register a
wave accepted at edge e is in progress in the cycles that end at edges e + 1,
e + 2 and e + 3, whether or not it still has beats to issue. COUNT_EN and a
write of CONFLICT_BEATS act on all conflict beats of the wave at once, in the
cycle that ends at edge e + 3.

RB_HIGH_WATER holds the largest number of buffer entries, reads in flight not
counted, seen since reset or since it was last written. The occupancy after
edge k counts a wave written to the buffer at edge k and no longer counts an
entry whose read issued at edge k. It is taken at edge k + 1 when it is above
the register's value after edge k. A write performed in the cycle that ends at
edge c loads the value written at edge c and wins over the occupancy after
edge c - 1. The occupancy after edge c and after every later edge is then
taken as above, and an occupancy held only in the cycle of the write is never
reflected. In releases 1.0 to 1.4 the register is not stopped by COUNT_EN.

From release 1.5 COUNT_EN stops RB_HIGH_WATER as it stops the event counters,
so that every statistic can be read as a snapshot while COUNT_EN is 0. The
occupancy after edge k is taken at edge k + 1 only if it is above the
register's value after edge k and COUNT_EN is 1 in the cycle that ends at edge
k + 1. A write of RB_HIGH_WATER is taken while COUNT_EN is 0 as well, and wins
over the occupancy as above. An occupancy that rises and falls while COUNT_EN
is 0 is never reflected, and one that is still above the register once
COUNT_EN is 1 again is taken by the same rule. A write of CTRL performed in the
cycle that ends at edge c therefore decides the occupancies taken at edge
c + 1 and later, and the one taken at edge c still follows the old COUNT_EN.

REQ_STALLS and WR_STALLS were added in release 1.1, where 0x18 and 0x19 were
unmapped before. They measure the back-pressure that the block puts on the
request and the write interface. req_valid and wr_valid arrive late in the
cycle, so each stall is registered beside its port at edge n and counted at
edge n + 1. The count lags the stall by one cycle, as WAVES lags an
acceptance: a read performed in the cycle that ends at edge n + 1 does not
include the stall, and a read in any later cycle does, unless COUNT_EN was 0
or the counter was written in that cycle. Both stall flops are reset by the
core reset, like the counters. wr_ready rises only in the cycle after
wr_valid has been seen (section 4), so every tile write stalls for at least
one cycle, and the back-pressure beyond that is WR_STALLS less the writes
accepted.

The core cycle in which a register access is performed depends on the phase
of the two clocks (section 7), and no port shows it. A read of a counter that
changes every cycle is therefore predicted to within that window, or relative
to another counter read over the same ring.

A register access is performed in one core cycle. A read returns the value the
register holds in that cycle, so an event counted at the edge that ends it is
not included. A written value holds from the edge that ends that cycle, and a
write to CTRL or CREDIT_INIT acts from the next cycle on.

9 Resets
========

The effect of each reset alone on the block's state, and the minimum length
of each reset, are given in the specification, section 2.3. While test_mode is
1 both synchronized resets are held inactive.

Port behaviour is counted in rising edges of the port's own clock. On
assertion, edge 1 is the first rising edge at which the reset pin is sampled
low:

* req_ready and wr_ready are 0 in every cycle after edge 3 until the reset
  ends. A transfer that completes at edge 1, 2 or 3 is accepted by logic that
  is still running. A wave accepted then never returns, and an earlier one
  returns only if it is presented from edge 3 at the latest. A tile write
  accepted then, or less than 41 cycles before edge 4, may be performed or
  lost, so its row holds either the old or the new data after the reset.
* res_valid is 0 in every cycle after edge 4 at the latest, until a wave
  accepted after the reset finishes.
* ring_out_valid is 0 in every cycle after ring_clk edge 3 until the ring
  reset ends. Words on the ring during the reset are lost.

On release, edge 1 is the first rising edge at which the pin is sampled high:

* The domain leaves reset at edge 3.
* req_ready and wr_ready follow section 4 from edge 3 on, so the first
  transfer can complete at edge 4.
* The ring node takes words from edge 4 on (section 7).
* Every register holds its reset value in the first cycle after the reset
  ends. REQ_STALLS and WR_STALLS count stalls from that cycle on, and a stall
  in a cycle before the reset ends is never counted.
* A ring reset alone changes no register, REQ_STALLS and WR_STALLS included.

No output changes except at a rising edge of its clock, during a reset as at
any other time.

10 Scan and test ports
======================

In mode func test_mode and scan_en are 0. In mode shift both are 1, and in
capture test_mode is 1 and scan_en is 0. While test_mode is 1 the ring domain
is clocked from core_clk.

The eight chains are stitched in the layout, so in the RTL scan_in is unused
and scan_out is tied to 0. In the netlist scan_out[i] is driven by the last
flip-flop of chain i. The scan flip-flops have an inverting output only, so
every chain inverts at each stage, and the polarity seen at scan_out depends on
the chain's length. The chain lengths are equal within 5%.

11 Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A tile write and a request for the same tile or row
     - Never accepted in the same cycle. A request accepted before the write's
       acceptance edge reads the old data in every beat. A request accepted
       after it reads the new data.
   * - Two writes to the same row
     - Applied in the order of acceptance, so the later one stays.
   * - A write waiting for its slot and a multi-beat wave
     - The write takes the first issue slot at which no wave has beats left
       and no wave has just been accepted. It never falls between the beats of
       one wave and never delays an accepted wave. req_ready is 0 while it
       waits.
   * - Lanes of one wave in the same bank
     - Lanes that need the same row share one read. Lanes that need different
       rows add beats by the beat count rule (specification, section 5).
       Lanes with the same pixel and sample each get the value.
   * - Two waves in progress
     - The newly accepted wave issues its first beat at the next edge. Then
       the wave with fewer remaining beats goes first, the older one on a tie.
       Results leave in the order of their last beats.
   * - A header rewritten while waves of the old header are in flight
     - Waves accepted before the write see the old header and mode in every
       beat. Waves accepted after it see the new ones.
   * - Reserved modes 6 and 7
     - Behave as NONE, with one beat, depth 1.0 and stencil 0 on active
       lanes, and are counted in NONE_READS.
   * - Reserved write banks 5 to 7
     - The write is accepted, takes a slot, changes nothing and is counted in
       WRITE_SLOTS.
   * - A payload row address past 255
     - Wraps modulo 256 within the bank.
   * - A request with mask 0
     - One beat (a PLANE wave still takes 16/E), result with every lane 0.
       A RAW_S wave with mask 0 adds 0 conflict beats.
   * - A returned credit, a bypass candidate and a buffer read
     - A finished wave is bypassed only when the buffer has no entries and no
       read in flight, so a bypass and a buffer read never compete for one
       credit or for the output register. While the buffer holds entries, the
       oldest entry takes the next credit and a finishing wave is written
       behind it.
   * - A finished wave and a buffer read in the same cycle
     - The buffer write has the macro port, and the read waits.
   * - res_credit with no outstanding result
     - Ignored, and so is every credit during a core reset.
   * - CREDIT_INIT written while results are outstanding
     - The new value acts from the next cycle. Outstanding results are kept.
   * - A ring access and a core reset
     - The access gets exactly one response. If the core has not performed it
       by core edge 3 of the reset (section 9), it performs it after the core
       leaves reset, so a read returns the post-reset value. If the
       core has already performed it, a read may return the value from before
       the reset, and a write may be undone by the reset.
   * - A ring access and a ring reset
     - The access is lost without response. A write whose core side has been
       performed stands.
   * - A ring write of a counter performed in the cycle that ends at the edge
       at which an event is counted (section 8)
     - The write wins and the event is not counted in that register.
   * - A ring read performed in the cycle that ends at the edge at which an
       event is counted
     - The read returns the value before the event.
   * - A ring write to CONFLICT_BEATS while a wave with conflict beats is in
       progress (accepted at edge e, section 8)
     - A write performed in the cycle that ends at edge e + 1 or e + 2 is
       followed by all of the wave's conflict beats at edge e + 3. A write
       performed in the cycle that ends at edge e + 3 wins, and none of them
       is counted.
   * - A ring word for this node while its access is in progress
     - Dropped, with no response. The master must not send it.
   * - A ring word for another node while this node's access is in progress
     - Passed on. The master rule excludes it as well.
   * - A ring write to ID or to an unmapped address
     - Ignored. The response echoes the value written.
