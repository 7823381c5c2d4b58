=================================
Sueca-DSR Integration Notes
=================================

Sueca-DSR is placed once in each shader core, eight times in the GPU. It is
one flat hard block of about 250 x 167 um in ASAP7, with its long edges north
and south, and it is closed for 1.0 GHz at the slow corner. The block takes
wave requests from the wave launcher on the north edge, returns results to the
shader register file on the south edge, and takes tile writes from the
depth/stencil test unit and the register ring on the east edge. The west edge
has no pins. The port list, the bit layouts and every handshake rule are in
the Sueca-DSR interface specification.

1 Pins and edges
================

The pins are grouped by edge as listed below.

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
beside the registers that they feed or that drive them. The LEF gives the
position of every pin.

Every input lands in a flip-flop near its pin, and every output comes straight
from a flip-flop. The external delays that the shader core must meet are
listed below, in mode func and against the mean clock arrival.

================  ========  ===========================
Interface         Clock     Input and output delay
================  ========  ===========================
req_*             core_clk  650 ps
res_*             core_clk  450 ps
wr_*              core_clk  400 ps
ring_*            ring_clk  2.0 ns
scan_*, test_*    core_clk  50% of the period
================  ========  ===========================

2 Clocks and resets
===================

core_clk runs at 1.0 GHz and ring_clk at 200 MHz, asynchronous to each other.
In scan the block clocks its ring domain from core_clk, so ring_clk may stop.

core_rst_n and ring_rst_n are asynchronous and active low, and the block
synchronizes each in its own domain. Each pin must stay low for at least
16 core_clk cycles and at least 8 ring_clk cycles, 40 ns at the nominal
clocks, whether it is asserted alone or with the other. Shorter resets can
leave a register access half done.

The result consumer must be reset with core_rst_n. A core reset returns the
block's credit count to its reset value and ignores credits that arrive during
it, so a consumer that keeps its state across a core reset gets more results
than it has room for.

ring_rst_n must be shared by every node of the ring and by the ring master,
because ring_in has no ready. After ring_rst_n rises, the master must send no
word before the 4th rising ring_clk edge at which the pin is sampled high.

3 Result consumer and credits
=============================

The consumer owns a credit for every result it can take. CREDIT_INIT (ring
register 0x02) holds that number and resets to 16. If the consumer can take a
different number, the number must be written after every core reset, before
the first request. The consumer returns one credit per cycle on res_credit,
for a result that it has already sampled. A credit returned with no result
outstanding is ignored.

Results leave in the order in which waves finish, which can differ from the
order of requests, so the register file must place each result by res_wave.
The wave scheduler's wait counter can be sized to 11 cycles from acceptance
to result for delta and raw tiles without bank conflicts.

4 Register ring
===============

The ring master must keep at most one access outstanding on the whole ring,
and send the next word only after the previous one has come back. The block
drops a word for itself that arrives while its access is in progress. The hop
count of a word is the number of nodes it must pass before the node that
performs the access. The block's response latency depends on the phase of the
two clocks, and grows while the core domain is in reset, so the master waits
for the response rather than counting cycles.

5 Power
=======

The block's power grid ends at M7, whose vertical straps, VDD and VSS in turn,
are its supply pins. The block routes nothing on M8 or M9, which carry the GPU
grid.

The GPU's horizontal M8 straps must run at a pitch of 12.8 um, so that each
one lands on the block's M7 straps of its own net with a via at every
crossing.

Static IR drop is judged from the points where the GPU's M8 straps cross the
M7 supply pins, down to the cell rails. The block uses the whole 3% per rail
from those points, so the drop in the GPU grid above them belongs to the GPU's
own budget. The SRAM power in that analysis is 3 mW for each 256 x 128 macro
and 2 mW for each 64 x 256 macro, 21 mW for the eight.

6 Scan
======

The block has 8 scan chains of equal length within 5%, with their ports
(scan_in, scan_out) on the east edge. Shift runs at up to 100 MHz with
test_mode and scan_en at 1, and capture with test_mode at 1 and scan_en at 0.
Both synchronized resets are held inactive while test_mode is 1. The scan
flip-flops have an inverting output only, so every chain inverts at each
stage. The chain order and the polarity of each chain are read from the
signed-off netlist.

7 Hand-off views
================

The views for the shader core are written to ``build/handoff`` from the
signed-off layout by ``make handoff``. ``make check-handoff`` confirms that
each of them is present and not empty, and that the LEF, both Liberty
models, the netlist, the final DEF and the pin order name the same 1069
signal pins. The views are listed below.

======================  ===================================================  =================
File                    Content                                              Corner
======================  ===================================================  =================
sueca_dsr.gds           layout of the block, SRAM macros as empty cells      any
sueca_dsr.lef           abstract with pins, M7 supply pins, M1 to M7 closed  any
sueca_dsr_ss.lib        timing model of mode func                            SS, 0.63 V, 100 C
sueca_dsr_ff.lib        timing model of mode func                            FF, 0.77 V, 0 C
sueca_dsr.v             signed-off netlist, scan chains stitched             any
sueca_dsr.spef          extracted parasitics, one RC set for both corners    any
sueca_dsr_func.sdc      constraints of mode func                             any
sueca_dsr_shift.sdc     constraints of mode shift                            any
sueca_dsr_pins.txt      edge, layer and position of each pin, in edge order  any
======================  ===================================================  =================

Each timing model is written with only its own corner's libraries loaded, so
the FF model carries the fast clock-to-output and serves hold checks at the
top. The models carry no driving cell on the inputs, and the top applies its
own. The SRAM-related timing in these views rests on the typical-only SRAM
Liberty, derated by 10% at both corners, and is therefore an estimate.
