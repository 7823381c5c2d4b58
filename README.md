# Sueca-DSR

Sueca-DSR is the depth/stencil attachment reader of one shader core of a
mobile GPU. It holds the current bin's compressed depth (FP32) and stencil
(8-bit) tiles, written by the depth/stencil test unit, and returns per-sample
values to fragment shaders: a 16-lane wave per cycle from delta and raw tiles,
one per two cycles from plane tiles with eight plane evaluators. It is one flat
block in ASAP7 at 1.0 GHz with 42,083 synthesized cells (50,771 once placed
with its buffers and hold cells) and eight SRAM macros: five 256x128 for the
header and payload banks and three 64x256 for the return buffer.

![Final layout by unit, with the macros named and the pin edges marked](doc/layout_units.png)

The picture shows the final layout without its wires, each standard cell
coloured by its unit (`make units`). The routed layout is in
[doc/layout.png](doc/layout.png). Both are written by `make backend` from the
final layout.

Release 1.3 is commit e769f8f, a low-power build of release 1.1 at 1.0 GHz: one RTL patch
puts a clock gate in front of each SRAM macro, enabled by the macro's own
chip enable, and the block is laid out anew from synthesis in the outline
and with the pins of release 1.0. Its workload power is 51.53 mW against
64.92 mW for release 1.1, and it gives SIGNOFF PASS
([doc/layout_lp.png](doc/layout_lp.png) is its routed layout, `runs/lp_1_3.rst`
its run record). Release 1.2.1 is commit a39cefd, a change of the testbench alone: its ring
clock has a period of its own, both clocks run at exactly their periods, and
CONFLICT_BEATS and RB_HIGH_WATER are checked by one rule each. With it the
1.1 GHz grade of release 1.2 gives SIGNOFF PASS, and so do releases 1.0 and
1.1; no layout, netlist or view changes. The testbench is described in
`doc/test_plan.rst`. Release 1.2 is commit 62f1b7f, a 1.1 GHz grade of
release 1.1: the same function built anew from synthesis to GDS with
core_clk at 909 ps, in the outline and with the pins of release 1.0
([doc/layout_grade.png](doc/layout_grade.png) is its routed layout). Release 1.1 is commit
1bf54c1, an ECO on the routed layout of release 1.0 that adds two back-pressure
counters, REQ_STALLS and WR_STALLS, to the register map
([doc/layout_eco.png](doc/layout_eco.png) is its routed layout,
[doc/layout_eco_changes.png](doc/layout_eco_changes.png) marks its cells and
nets). Release 1.0 is commit 7887cb6. All of them are described in the
release notes, `doc/release.rst`.

## Targets and results

The figures of release 1.3 come from its sign-off at commit a12227a, which
is its record in `runs/signoff.csv` (`runs/lp_1_3.rst`), and the release
run of release 1.3, commit e769f8f, gave them again; it gave every figure
of the other releases below again as well (`runs/release_1_3.rst`).

The bench figures below (coverage, mutants, power and drop, the workload
figures) are those of the release run of release 1.2.1, commit a39cefd
(`runs/release_1_2_1.rst`), which equal the records in `runs/signoff.csv`,
taken with that bench at commit 2ddd399 (`runs/bench_1_2_1.rst`). Every
figure of the layouts is that of the release runs below, since no layout
changed, and the release run of release 1.2.1 gave each of them again.

The figures below come from the release run of release 1.1, commit 1bf54c1
(`runs/release_1_1.rst`): a clean checkout taken through `make release`, which
rebuilt release 1.0 byte for byte and the ECO on it, and gave the whole
sign-off and the project's own checks of both. The release 1.0 figures equal
those of its own release run of commit 7887cb6 (`runs/release.rst`), and
both sets are recorded in `runs/signoff.csv`. The RTL of release 1.0 is that
of commit cc846cb; release 1.1 is that RTL with `eco/stall_counters_rtl.patch`
applied. The grade's figures come from the release run of release 1.2,
commit 62f1b7f (`runs/release_1_2.rst`), which rebuilt release 1.0 and 1.1
byte for byte and gave the whole sign-off and own checks of all three; its
sign-off equals the grade's record in `runs/signoff.csv`, and the grade's
runs are in `runs/grade_1100.rst`. Its limits are those of the other two
with core_clk at 909 ps and the SRAMs at 3.3 and 2.2 mW. SRAM timing and power rest on the SRAMs' typical-only
Liberty and are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2, 1.1 GHz grade | Release 1.3, low power |
|---|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | slack >= 0 at 1.0 GHz | +45.2 ps (func), +3,842 ps (shift) | +45.2 ps (func), +3,833 ps (shift) | +14.3 ps (func) at 909 ps, +3,599 ps (shift) | +52.0 ps (func), +3,862 ps (shift) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.0 ps (FF), +21.4 ps (SS) | +11.0 ps (FF), +21.4 ps (SS) | +8.2 ps (FF), +23.9 ps (SS) | +8.0 ps (FF), +24.2 ps (SS) |
| ring_clk 200 MHz and the crossings | bounded and met | met, 77 crossings in 5 listed schemes | the same | met, crossings check passed | the same, crossings check passed |
| Port budgets (req 650 ps, res 450 ps, wr 400 ps, ring 2.0 ns) | from the mean clock arrival | met, port register skew 22.5 ps (limit 5% of the period or 30 ps) | met, 22.1 ps | met, 16.8 ps | met, 22.9 ps |
| Clock slew at the register pins | 60 ps at TT | 31.6 ps at TT, 52.7 ps worst tree pin at SS | 44.9 ps at TT, 56.3 ps at SS | 32.2 ps at TT, 54.5 ps at SS | 31.6 ps at TT, 58.4 ps at SS; 32.8 ps at the macro clock pins at SS |
| Latency, delta and raw tiles | at most 11 cycles | 10 cycles (8 for one-beat waves) | the same | the same | the same |
| Delta and raw throughput | 1 wave per cycle | 1.00 and 1.00 | the same | the same | the same |
| Plane throughput, 8 evaluators | one wave per 16/E cycles | 0.5025 waves per cycle (1.005 of the goal) | the same | the same | the same |
| SLVT share of cells | at most 35% | 5.3% | 5.3% | 6.0% | 4.9% |
| Starting utilization | 46% | 46.0% at the floorplan, 47.2% placed, 47.9% routed | 48.1% routed | 47.2% placed, 47.9% routed | 47.0% placed, 47.6% routed |
| Outline | frozen die 248.238 x 166.320 um (41,286 to 41,287 um2) | die 41,286.9 um2, core 246.078 x 164.160 um | the same, frozen check passed | the same, with the pins and pin order of release 1.0 (frozen check passed) | the same, with the pins and pin order of release 1.0 (frozen check passed) |
| Static IR drop per rail (3 mW per 256x128, 2 mW per 64x256 SRAM) | at most 3% | 0.61% VDD, 0.60% VSS | 0.60% VDD, 0.59% VSS | 0.60% VDD, 0.50% VSS (3.3 and 2.2 mW SRAMs) | 0.66% VDD, 0.50% VSS |
| Routing layers | signals and supply pins on M1 to M7 | nothing above M7, M7 supply straps at 12.8 um | the same | the same | the same |
| Scan | 8 chains within 5%, ports east | 1,126 to 1,127 flops (0.1%), shift simulation passes | 1,126 to 1,158 flops (2.8%), passes | 1,134 to 1,135 flops (0.1%), passes | 1,134 to 1,135 flops (0.1%), passes |
| Cells | about 52,000 planned (limit 104,000) | 42,083 synthesized (41,999 logic cells by the sign-off's count), 50,771 placed | 51,171 placed: 400 added by the ECO, none removed, resized or moved | 43,564 synthesized, 51,551 placed | 40,948 synthesized, 49,069 placed |
| DRC, LVS, routing | clean | 0 markers beyond stock blocks, LVS clean, 0 router violations | the same | the same | the same |
| Coverage and mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 95% of mutants | 100%, 100% and 100% | 100%, 100% and 100%, at 909 ps | 100%, 100% and 95% (one control survivor) |
| Power on the workload | reported | 65.1 mW, 43.7 mW of it in the SRAMs, 3.9 mW in the clock network | 64.9 mW, 43.7 mW and 3.9 mW | 70.9 mW, 48.0 mW and 4.2 mW; 121.7 pJ per wave, as release 1.1 | 51.5 mW, 30.6 mW of it in the SRAMs, 3.8 mW in the clock network; 96.6 pJ per wave |

The hold cells of release 1.0 number 1,683, down from 2,300 on the first
signed-off layout, and the clock latency of every register group is printed by
`make report-clock-groups` (and by `make signoff`). The ECO adds 4 hold cells.
The grade's power and drop are the sign-off's, on a workload with the ring
clock at 5.04 ns as for release 1.1; `make grade-power` splits both runs'
power by cell kind and threshold voltage and gives the energy per wave.

## Status

The RTL is frozen at commit cc846cb, and the outline is fixed from its
synthesized area (specification, section 14.3). Later changes are ECOs on the
routed release 1.0 database, with their RTL change as a patch in `eco/`.

Closed:

- Release 1.3: a clean checkout of commit e769f8f with an empty home
  folder went through `make release` in 120 min 47 s with no step failing
  (`runs/release_1_3.rst`). `make signoff` and the release bars
  (`--release`) each gave SIGNOFF PASS for release 1.0, release 1.1, the
  1.1 GHz grade and the low-power build, every own check of the four
  passed, the four layouts rebuilt byte for byte, and every hand-off
  matched its manifest hash for hash and passed its checks. CI on a clean
  clone passes its 17 steps in 745 s.
- Release 1.3, the low-power build (`make lp-layout`, `runs/lp_1_3.rst`):
  the release 1.1 function with a clock gate (ICGx8DC) in each SRAM wrapper,
  enabled by the net that drives the macro's chip enable
  (`eco/macro_clock_gates_rtl.patch`), synthesized and laid out anew at
  1.0 GHz by the flow of release 1.0 with a stage that puts each gate
  beside its macro's clock pin, and taps one stage higher. Its sign-off
  (`signoff/sueca_dsr_lp.toml`, limits `signoff/sueca_dsr_lp.limits.toml`)
  gives SIGNOFF PASS with 51.53 mW over the whole workload run (goal 58.0
  mW, release 1.1 64.92 mW), setup +52.0 ps and hold +8.0 ps, the frozen
  ports, pins, pin order and outline of release 1.0, and every own check
  passes. The saving is 13.08 mW of SRAM clock energy, as the enable duties
  predicted (specification, section 15), and rests on the SRAMs' Liberty,
  which charges the clock whether or not a macro is enabled. Its views
  match their own manifest (`runs/handoff_manifest_1_3.txt`), and its LEF
  equals release 1.0's.
- Release 1.2.1: a clean checkout of commit a39cefd with an empty home
  folder went through `make release` in 94 min 36 s with no step failing
  (`runs/release_1_2_1.rst`). `make signoff` and the release bars
  (`--release`) each gave SIGNOFF PASS for release 1.0, release 1.1 and the
  1.1 GHz grade, every own check of the three passed, the three layouts
  rebuilt byte for byte, and every hand-off matched its manifest hash for
  hash and passed its checks.
- Release 1.2.1, the testbench (`runs/bench_1_2_1.rst`, `doc/test_plan.rst`):
  ring_clk has a period of its own (5.04 ns, `+ring_period_ns`), the time
  step is 0.1 ps so that 909 ps runs at 909 ps (release 1.2's runs had
  910 ps), the ring offset and resets follow from the ring's period, and the
  ring calibration of `+test=stalls` sees all 25 phases at 1.0 ns and all
  101 at 909 ps. CONFLICT_BEATS and RB_HIGH_WATER are compared by the rules
  of the interface specification, section 8, alone, and `+test=stalls`
  reads and writes both at known edges; scratch RTL that counts either one
  cycle late, or stops RB_HIGH_WATER with COUNT_EN, fails it. `make signoff`
  with this bench gave SIGNOFF PASS for release 1.0 and 1.1 and passed every
  check of the grade, its bench, coverage (100%), mutants (30 of 30, 20 of
  20), gate simulations, power and drop included; its record lacked the
  power, which was then recorded with the figures that the bench moved.
  `signoff/pending` is empty.
- Release 1.2: a clean checkout of commit 62f1b7f with an empty home folder
  went through `make release` in 81 min 34 s (`runs/release_1_2.rst`).
  `make signoff` gave SIGNOFF PASS for release 1.0 and 1.1, both rebuilt byte
  for byte, with every own check passing, and SIGNOFF OPEN for the grade,
  whose own checks all passed; the release bars on the grade refused its
  open items, which release 1.2.1 closed. The hand-off of all three releases and every
  hand-off check passed, each against its own manifest.
- The 1.1 GHz grade (`make grade-layout`, `runs/grade_1100.rst`): the
  patched copy of release 1.1 synthesized at 909 ps and laid out by the flow
  of release 1.0 with the grade's constraints and settings, in the outline
  and with the pins of release 1.0. Its whole sign-off
  (`signoff/sueca_dsr_1100.toml`) passes with the bench of release 1.2.1,
  and every check of the layout: setup
  +14.3 ps and hold +8.2 ps at 909 ps, clocks, crossings, equivalence of both
  netlists with the patched RTL, the frozen ports, pins, pin order and
  outline, DRC, LVS and routing. Every own check passes on its layout, its
  hand-off views pass every hand-off check with their own manifest
  (`runs/handoff_manifest_1_2.txt`), and its LEF pins and pin order equal
  those of release 1.0. Release 1.0 and 1.1 still build byte for byte.
- Where release 1.1 stood at 909 ps is recorded by path class
  (`make grade-baseline`), and the grade's budgets stand beside those of the
  1.0 GHz block in the specification, section 14.2.
- The interface specification, section 8, states the counting edge of
  RB_HIGH_WATER and when a wave is in progress for CONFLICT_BEATS, as the
  released RTL behaves, and the bench of release 1.2.1 checks both by those
  rules alone.
- Release 1.1: a clean checkout of commit 1bf54c1 with an empty home folder
  went through `make release`: `make signoff` gave SIGNOFF PASS for release
  1.0 and for the ECO, with every own check of both passing, the sign-off
  command with `--release` on the ECO configuration gave SIGNOFF PASS with
  nothing open, and the hand-off of both releases and its checks passed
  (`runs/release_1_1.rst`).
- The ECO of release 1.1 (`make eco-layout`, `runs/eco_release_1_1.rst`):
  the stall counters, synthesized alone, are placed in free sites beside
  what they connect to, their clock gates join tree nets that drive clock
  gates, their 66 flops are scan flops spliced into three chains, and only
  the new logic is repaired and routed, with every release 1.0 cell held.
  The sign-off configuration `signoff/sueca_dsr_eco.toml` keeps the locked
  limits, proves the ECO netlist equal to the patched design, and its frozen
  check finds the ports, pins, pin order, outline and the place of every
  release 1.0 cell unchanged, within the ECO's own bounds on cells and nets.
- The release 1.1 bench (`eco/stall_counters_bench.patch`): both counters
  under their own back-pressure, COUNT_EN, writes in the counting cycle, a
  wrap, each reset alone, with 100% coverage and every mutant caught. It
  found that the interface specification fixed no counting edge; section 8
  now gives every counter's edge (design review E1).
- The surviving control mutant of release 1.0 (older_slot in the lane
  decode) is proved equivalent by an unbounded proof on the frozen RTL
  (`make check-older-slot`, `runs/formal_older_slot.rst`).
- Every endpoint under the timing exceptions is listed and explained by its
  crossing scheme or by a scan input that scan_en holds, in both layouts
  (`make check-exception-endpoints`, `runs/exception_endpoints.rst`).
- Release 1.0: a clean checkout of commit 7887cb6 with an empty home folder
  went through `make release`: `make signoff` gave SIGNOFF PASS with every
  own check passing, the sign-off command with `--release` gave SIGNOFF PASS
  with nothing open, and `make handoff`, `make check-handoff` and
  `make check-handoff-selftest` passed, the views matching the committed
  manifest `runs/handoff_manifest.txt` (`runs/release.rst`).
- The hand-off views (`make handoff`): GDS, LEF, netlist, SPEF, pin order,
  timing models of modes func and shift at SS and FF, and constraints of
  both modes at SS, TT and FF that carry the measured clock arrival as
  numbers and read no other file. `make check-handoff` checks their pins,
  that every port that switches in a model's mode has an arc or a check,
  that the constraints name nothing outside the folder and time the ports
  as the block's own constraints do, and the manifest; each part is seen to
  fail on a bad copy. The integration notes (`doc/integration.rst`) give the
  views' use, the crossings and resets at the top, the reset sequence,
  credits, the ring master rule, the M8 grid, the drop share, the SRAM cells
  to merge, the scan chains, the pin order and the keep-out.
- The whole sign-off gives SIGNOFF PASS on the routed layout of commit d9d72cb
  in modes func and shift at SS, TT and FF, against the complete lock with
  the frozen outline as a goal, and its figures are recorded in
  `runs/signoff.csv` (`runs/signoff_closure.rst`). `make signoff` from a
  clean checkout of commit 9e819fa rebuilt that layout byte for byte and gave
  SIGNOFF PASS with the record matched and every own check passing, in
  16 minutes (`runs/signoff_clean.rst`). The
  list of open items, `signoff/pending`, is empty.
- The own checks of `make signoff-checks` pass on the same layout: SLVT share,
  utilization, scan chains, M7 supply straps and drop sources, clock slew at
  every tree pin at each corner and mode, the scan shift simulation through
  every chain and the four-state reset simulation of the routed netlist.
- Hold cells are counted by class and cause (`runs/hold_classes.rst`). The
  SRAMs are tapped a stage higher and the scan chains are ordered from late
  clock leaves to early ones, which removed 617 hold cells.
- The planned clock tree (a trunk to the quadrants and a branch for each port
  register bank) was built and compared with the tree builder's
  (`runs/clock_tree_plan.rst`). It cost 56 ps of insertion delay and 1,070
  hold cells for 4 ps of port skew, so the tree builder's tree ships and the
  clocking section of the specification describes it.
- Each unit's placement is reported and drawn (`make units`). Guiding the
  plane evaluators into the quarter south of B3 and the header was tried and
  lost 15 ps of setup and 5% of wire (`runs/placement_units.rst`), so the
  floorplan section of the specification describes the placement that ships.
- The planned size of the specification is given at E = 8 beside the
  synthesized count of each unit (`make synth-units`).
- Every finding of the design review has its test or run in place and
  passing (`doc/design_review.rst`).

Open:

- Release 1.3's control mutants are 19 of 20, one fewer than release 1.1's
  20 of 20. The survivor is release 1.0's mutant 98 in the lane decode,
  which the sign-off proved on release 1.1 but leaves undecided on this
  build; the project's own proof (`make check-older-slot`) covers it, since
  the lane decode is that of release 1.0, and the locked testbench can gain
  no test.
- Release 1.3's saving is an estimate: the SRAMs' Liberty charges their
  clock whether or not a macro is enabled. A compiled SRAM that gates its
  clock by its chip enable would have shown about 8.4 mW of SRAM clock
  energy in release 1.1, and the gates would then save little.
- Release 1.3's static drop on VDD rose to 0.659% while its power fell; the
  worst point moved to a clock leaf buffer of the new placement, and the
  cause was not analysed.
- In release 1.3 the tree builder balances the macro gates as leaf sinks
  before the gate stage moves them onto the SRAM taps; the tree stage of
  release 1.0 is left unchanged.
- Release 1.0's function has no `+test=stalls`, so its bench compares
  CONFLICT_BEATS and RB_HIGH_WATER exactly but at some edge within the read
  window: a count one cycle late passes the eleven runs of release 1.0
  (seen on scratch RTL). The bench of release 1.1 and the grade checks each
  at its edge.
- The grade's workload is 46 core cycles longer than release 1.1's, in the
  reset from power-up and the ring accesses, which the core period does not
  scale; that idle time (about 2 nJ) is in its energy per wave.
- The SRAMs have a typical-only Liberty, so every timing and power figure
  that contains an SRAM is an estimate, derated by 10%.
- The hand-off constraints carry the clock arrival as numbers, which loses
  the timer's reconvergence credit at outputs: output slacks come out 9.4 to
  17.7 ps lower than under the block's own constraints at SS. The models
  hold no path between the two clocks; the crossing bounds stay inside the
  block, and the integration notes say how the top treats the crossings.
- No top level was built: the keep-out, the GPU grid, the crossing and reset
  rules of the integration notes and the models were not tried in a top.
- The sign-off's DRC runs the deck on a fifth of the die's 10 um windows (85
  of 425); the router reports no violation over the whole die. Its
  comparison of the netlist with the RTL settles 10 of 29,215 compare points
  by random cycles rather than by proof.
- 1,683 hold cells remain. 614 serve port inputs, whose 0 ps of outside hold
  delay against the mean clock arrival stays; 344 serve the return buffer
  macros, of which RB2 has no tree net two stages up within 40 um and RB0 and
  RB1 share one; 720 serve scan shifts and data paths between clock leaves.
- The planned clock structure of the plan (explicit quadrant trunk and port
  bank branches) is not what ships; the comparison that decided it was not
  taken through the whole sign-off.
- The bench finds the core cycle of a register access from reads of WAVES
  during a stream, because no port shows it, and checks the counters at
  their edges against that.
- The ECO's taps and chain links are found by query each time it runs; it
  was run on the one release 1.0 layout that ships. Its comparison with the
  patched RTL settles 13 of 29,413 compare points by random cycles.
- Duplicated text remains between the reset and scan shift testbench tops
  and between the formal harness and the RTL (the design instance's port
  map; the main bench top now connects its ports by name), between
  `scripts/check_floorplan.py` and `scripts/layout_reader.py`, between the
  LEF readers of `scripts/unit_map.py` and `scripts/check_floorplan.py`, and
  between the ECO's route stage and the release 1.0 ECO script (the record
  of each net's pins) and the two synthesis scripts (the libraries), where
  the release 1.0 files may not change. The grade's hand-off rules follow
  those of the ECO line for line.

## Building

The test command is `make ci` (run by `.ci/run`). It runs the function checks
of the sign-off command (lock, design, bench, coverage, mutants), the lock,
design and bench checks of the release 1.1 configuration on the patched copy,
the older_slot proof and its self-test, synthesis, the layout through
detailed placement with its own checks, equivalence of the placed netlist
with the RTL and the early sign-off of the placed design. For the 1.1 GHz
grade it adds the lock, design and bench checks of its configuration, the
bench running at the grade's 909 ps, its synthesis, its layout through
detailed placement with the checks of that stage, equivalence of its placed
netlist with the patched RTL and its early sign-off.

| Target | Result |
|---|---|
| `make synth` | `build/synth/sueca_dsr.v` and its report |
| `make layout` | floorplan to detailed placement, `build/layout/placed.def` |
| `make backend` | clock tree, routing, ECO, `build/layout/final.def` and `final.gds` |
| `make equivalence` | proof of the netlist against the RTL |
| `make check-reset-x`, `make check-scan-shift` | reset and scan shift simulations |
| `make units` | cells, boxes and pictures by unit, placed and final |
| `make report-hold-classes`, `make report-clock-groups` | hold by class, clock latency by register group |
| `make synth-units` | synthesized cells of each unit, hierarchy kept |
| `make signoff` | the whole sign-off and the own checks, of release 1.0, of the ECO and of the grade |
| `make eco-src`, `make eco-synth` | the patched copy in `build/eco/src`, its synthesis and the new logic alone |
| `make eco-layout`, `make eco-checks` | the ECO on the release 1.0 database, `build/eco/layout`, and its own checks |
| `make eco-signoff` | the ECO's layout, sign-off and own checks |
| `make eco-handoff`, `make eco-check-handoff` | the release 1.1 views and their checks (`make eco-handoff-record` copies the manifest) |
| `make check-older-slot`, `make check-exception-endpoints` | the older_slot proof, the endpoints under the exceptions |
| `make handoff`, `make check-handoff` | the hand-off views with their manifest, and their checks |
| `make handoff-record` | copies the manifest into `runs/handoff_manifest.txt` |
| `make grade-synth`, `make grade-place`, `make grade-layout` | the 1.1 GHz grade in `build/grade`: synthesis, placement, GDS |
| `make grade-signoff`, `make grade-checks` | the grade's whole sign-off and its own checks |
| `make grade-handoff`, `make grade-check-handoff` | the grade's views and their checks, with the pins of release 1.0 (`make grade-handoff-record` copies the manifest) |
| `make grade-baseline`, `make grade-classes` | setup endpoints by path class at 909 ps, of release 1.1 and of the grade |
| `make grade-power` | the grade's workload power beside release 1.1, split by kind of cell and threshold voltage, with the energy per wave |
| `make eco-picture` | `doc/layout_eco_changes.png`, the ECO's cells and nets marked |
| `make lp-src`, `make lp-synth`, `make lp-place`, `make lp-layout` | release 1.3, the low-power build: the patched copy with the SRAM clock gates in `build/lp/src`, its synthesis and its layout in `build/lp/layout` |
| `make lp-signoff`, `make lp-checks` | the low-power build's whole sign-off and own checks |
| `make lp-handoff`, `make lp-check-handoff` | the low-power build's views, their manifest and their pins against release 1.0's |
| `make lp-power`, `make lp-gate-enables`, `make lp-hold-classes` | the workload power of release 1.1 and 1.3 by part, the gates' enables against their clocks, the hold cells by class |
| `make release` | sign-off of all four releases, the release bars of each, every hand-off and its checks, timed |
| `make ci` | the checks of every landing |

The build needs the installed sign-off command `signoff`, which is the
project's sign-off (configuration in `signoff/`), the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator,
Yosys with SymbiYosys (`sby`, for the proof) and `patch` and `rsync` (for the
patched copy). The tools for synthesis, layout, simulation and equivalence, with
their versions and the steps they run, are listed in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/test_plan.rst`: the testbench plan: runs, clocks, register checks
- `doc/integration.rst`: integration notes for the shader core
- `doc/release.rst`: release notes of releases 1.2.1, 1.2, 1.1 and 1.0
- `eco/`: the RTL, model and testbench changes of release 1.1, as patches
  (the testbench patch as release 1.2.1 amends it)
- `runs/`: the run table and a record of each run that decided something
