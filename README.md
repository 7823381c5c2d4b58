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

Release 1.0 is commit 7887cb6 (release notes in `doc/release.rst`).

## Targets and results

The figures below come from the release run of commit 7887cb6
(`runs/release.rst`): the whole sign-off and the project's own checks of a
layout rebuilt from a clean checkout, byte for byte the one first built at
commit d9d72cb and recorded in `runs/signoff.csv`. The RTL is that of commit
cc846cb. SRAM timing and power rest on the SRAMs' typical-only Liberty and are
estimates.

| Target | Limit | Measured |
|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | slack >= 0 at 1.0 GHz | +45.2 ps (func), +3,842 ps (shift) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.0 ps (FF), +21.4 ps (SS) |
| ring_clk 200 MHz and the crossings | bounded and met | met, 77 crossings in 5 listed schemes |
| Port budgets (req 650 ps, res 450 ps, wr 400 ps, ring 2.0 ns) | from the mean clock arrival | met, port register skew 22.5 ps (limit 5% of the period or 30 ps) |
| Clock slew at the register pins | 60 ps at TT | 31.6 ps at TT, 52.7 ps worst tree pin at SS |
| Latency, delta and raw tiles | at most 11 cycles | 10 cycles (8 for one-beat waves) |
| Delta and raw throughput | 1 wave per cycle | 1.00 and 1.00 |
| Plane throughput, 8 evaluators | one wave per 16/E cycles | 0.5025 waves per cycle (1.005 of the goal) |
| SLVT share of cells | at most 35% | 5.3% |
| Starting utilization | 46% | 46.0% at the floorplan, 47.2% placed, 47.9% routed |
| Outline | frozen die 248.238 x 166.320 um (41,286 to 41,287 um2) | die 41,286.9 um2, core 246.078 x 164.160 um |
| Static IR drop per rail (3 mW per 256x128, 2 mW per 64x256 SRAM) | at most 3% | 0.61% VDD, 0.60% VSS |
| Routing layers | signals and supply pins on M1 to M7 | nothing above M7, M7 supply straps at 12.8 um |
| Scan | 8 chains within 5%, ports east | 1,126 to 1,127 flops (0.1%), shift simulation passes |
| Cells | about 52,000 planned (limit 104,000) | 42,083 synthesized (41,999 logic cells by the sign-off's count), 50,771 placed |
| DRC, LVS, routing | clean | 0 markers beyond stock blocks, LVS clean, 0 router violations |
| Coverage and mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 95% of mutants |
| Power on the workload | reported | 65.1 mW, 43.7 mW of it in the SRAMs, 3.9 mW in the clock network |

The hold cells number 1,683, down from 2,300 on the first signed-off layout,
and the clock latency of every register group is printed by
`make report-clock-groups` (and by `make signoff`).

## Status

The RTL is frozen at commit cc846cb, and the outline is fixed from its
synthesized area (specification, section 14.3).

Closed:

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
- One control mutant survives: `older_slot <= ~new_slot` with `~new_slot`
  stuck at 0 in `dsr_lane_decode`, which the sign-off's proof does not settle.
  It changes the issue order only on a tie in which the older wave sits in
  the second slot. A request is taken only when at most one beat is left in
  the slots, or right after an acceptance that leaves a single wave, and a
  last beat issues at the edge of the acceptance, so a newcomer never enters
  the first slot while a wave in the second slot has two beats left. The
  state is argued unreachable and the mutant equivalent, which is not proved.
  A trial copy of the bench that counted such ties, with a directed plane,
  20-beat, 20-beat sequence added to +test=conflict, met 20 ties and none
  with the older wave in the second slot; that copy is not kept.
- The exceptions now cover 162 endpoints against 158 before, because the
  scan order mixes more ring-domain flops among core flops; the endpoints
  were not traced one by one.
- Duplicated text remains between the three testbench tops (the design
  instance's port map), between `scripts/check_floorplan.py` and
  `scripts/layout_reader.py`, and between the LEF readers of
  `scripts/unit_map.py` and `scripts/check_floorplan.py`.

## Building

The test command is `make ci` (run by `.ci/run`). It runs the function checks
of the sign-off command (lock, design, bench, coverage, mutants), synthesis,
the layout through detailed placement with its own checks, equivalence of the
placed netlist with the RTL and the early sign-off of the placed design.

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
| `make signoff` | the whole sign-off and the own checks |
| `make handoff`, `make check-handoff` | the hand-off views with their manifest, and their checks |
| `make handoff-record` | copies the manifest into `runs/handoff_manifest.txt` |
| `make release` | sign-off, the release bars, the hand-off and its checks, timed |
| `make ci` | the checks of every landing |

The build needs the installed sign-off command `signoff`, which is the
project's sign-off (configuration in `signoff/`), the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator and
Yosys. The tools for synthesis, layout, simulation and equivalence, with
their versions and the steps they run, are listed in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/integration.rst`: integration notes for the shader core
- `doc/release.rst`: release notes of release 1.0
- `runs/`: the run table and a record of each run that decided something
