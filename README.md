# Sueca-DSR

Sueca-DSR is the depth/stencil attachment reader of one shader core of a
mobile GPU. It holds the current bin's compressed depth (FP32) and stencil
(8-bit) tiles, written by the depth/stencil test unit, and returns per-sample
values to the fragment shaders, one 16-lane wave per cycle from delta and raw
tiles and one every two cycles from plane tiles with eight plane evaluators.
It is one flat block in ASAP7 at 1.0 GHz with about 50,000 placed cells and
eight SRAM macros, five 256x128 for the header and payload banks and three
64x256 for the return buffer.

Release 1.0 (commit 7887cb6) is built from the frozen RTL. Release 1.1
(1bf54c1) is an ECO on its routed layout that adds two back-pressure
counters, REQ_STALLS and WR_STALLS, to the register map. Release 1.2
(62f1b7f) is a 1.1 GHz grade of release 1.1, and release 1.2.1 (a39cefd)
changes the testbench alone, which lets the grade be signed off. Release 1.3
(e769f8f) is a low-power build of release 1.1 at 1.0 GHz with a clock gate in
front of each SRAM macro, enabled by the macro's chip enable. Release 1.4
(f62c761) is that build laid out anew with 36 clusters of spare cells, and
release 1.5 changes its routed layout in the metal and via layers alone, so
that RB_HIGH_WATER stops while COUNT_EN is 0. Release 1.6, the compact
derivative, lays the function of release 1.5 out anew in a die of 222.264 x
149.040 um, 19.8% smaller, for a shader core with a smaller slot (release
commit 1da6081). Release 1.7 builds each 256x128 bank of release 1.6 from
two 256x64 macros, thirteen macros in all, in release 1.6's outline and with
its pins, for a memory source whose 256-word macros are at most 64 bits wide
(release commit 34064d8). The release notes (`doc/release.rst`)
describe each release and its history.

![Final layout of release 1.0 by unit, with the macros named and the pin edges marked](doc/layout_units.png)

The picture shows each standard cell of release 1.0 coloured by its unit
(`make units`), and the routed layouts of releases 1.0 to 1.4 are in
[doc/layout.png](doc/layout.png), [doc/layout_eco.png](doc/layout_eco.png),
[doc/layout_grade.png](doc/layout_grade.png), [doc/layout_lp.png](doc/layout_lp.png)
and [doc/layout_spare.png](doc/layout_spare.png), the last with the spare
clusters framed. [doc/layout_metal.png](doc/layout_metal.png) shows the cells
round the change of release 1.5 with its six rerouted nets drawn in colour
and its two spares framed. [doc/layout_compact.png](doc/layout_compact.png)
and [doc/layout_sram64.png](doc/layout_sram64.png) show the routed compact
derivative and release 1.7 by unit.

## Targets and results

Each column of the table below is headed by the release, its release commit
and the record of the release run that gave its figures. The columns of
releases 1.1 to 1.5 are in the release notes, section 11.10.

| Target | Limit | 1.0, 7887cb6 (`runs/release.rst`) | 1.6 (compact derivative), 1da6081 (`runs/release_1_6.rst`) | 1.7 (256x64 memories), 34064d8 (`runs/release_1_7.rst`) |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | slack >= 0 at 1.0 GHz | +45.2 ps (func), +3,842 ps (shift) | +32.9 ps (func), +3,569 ps (shift) | +40.5 ps (func), +3,620 ps (shift) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.0 ps (FF), +21.4 ps (SS) | +8.3 ps (FF), +20.7 ps (SS) | +7.9 ps (FF), +23.4 ps (SS) |
| ring_clk 200 MHz and the crossings | bounded and met | met, 77 crossings in 5 listed schemes | the same, crossings check passed | the same, crossings check passed |
| Port budgets (req 650 ps, res 450 ps, wr 400 ps, ring 2.0 ns) | from the mean clock arrival | met, port register skew 22.5 ps (limit 5% of the period or 30 ps) | met, 23.1 ps | met, 21.2 ps |
| Clock slew at the register pins | 60 ps at TT | 31.6 ps at TT, 52.7 ps worst tree pin at SS | 32.1 ps at TT, 55.1 ps at SS | 31.8 ps at TT, 53.0 ps at SS |
| Latency, delta and raw tiles | at most 11 cycles | 10 cycles (8 for one-beat waves) | the same | the same |
| Delta and raw throughput | 1 wave per cycle | 1.00 and 1.00 | the same | the same |
| Plane throughput, 8 evaluators | one wave per 16/E cycles | 0.5025 waves per cycle (1.005 of the goal) | the same | the same |
| SLVT share of cells | at most 35% | 5.3% | 6.6% | 6.0% |
| Starting utilization | 46% | 46.0% at the floorplan, 47.2% placed, 47.9% routed | aim 60%, at most the die of 55%: 57.9% at the floorplan with the spares (target 57.5%), 58.9% placed, 60.1% routed | release 1.6's outline: 58.1% at the floorplan with the spares, 59.4% placed, 60.3% routed |
| Outline | frozen die 248.238 x 166.320 um (41,286 to 41,287 um2) | die 41,286.9 um2, core 246.078 x 164.160 um | die 222.264 x 149.040 um, 33,126.2 um2 (at most 35,000), aspect 1.491 (1.47 to 1.53), held at 33,126 to 33,127 um2; ports and pin order of release 1.0 (frozen check passed) | release 1.6's die, core, pins and pin order (frozen check against release 1.6's routed layout passed: ports, pins, pin order, outline); the LEF equals release 1.6's but for its obstructions |
| Static IR drop per rail (3 mW per 256x128, 2 mW per 64x256 SRAM) | at most 3% | 0.61% VDD, 0.60% VSS | 0.87% VDD, 0.80% VSS | 0.57% VDD, 0.73% VSS (1.5 mW per 256x64), 83.9 mA at 0.70 V |
| Routing layers | signals and supply pins on M1 to M7 | nothing above M7, M7 supply straps at 12.8 um | the same | the same |
| Scan | 8 chains within 5%, ports east | 1,126 to 1,127 flops (0.1%), shift simulation passes | 1,134 to 1,135 flops (0.1%), passes; the 56 spare flops are tied low and in no chain | 1,134 to 1,135 flops (0.1%), passes; the 56 spare flops are tied low and in no chain |
| Cells | about 52,000 planned (limit 104,000) | 42,083 synthesized (41,999 logic cells by the sign-off's count), 50,771 placed | 40,916 synthesized, 51,535 placed, 420 of them spares | 41,822 synthesized, 52,426 placed, 420 of them spares; 13 SRAM macros (ten 256x64) |
| DRC, LVS, routing | clean | 0 markers beyond stock blocks, LVS clean, 0 router violations | the same | the same |
| Coverage and mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 95% of mutants | 100%, 100% and 95% (one control survivor); both planted faults of release 1.5 fail the bench | 100%, 100% and 95% (one control survivor); the three planted faults of release 1.7 and the two of release 1.5 fail the bench |
| Power on the workload | reported | 65.1 mW, 43.7 mW of it in the SRAMs, 3.9 mW in the clock network | 52.8 mW, 30.6 mW of it in the SRAMs, 3.9 mW in the clock network, 99.0 pJ per wave | 58.75 mW (goal 63.0), 37.6 mW of it in the SRAMs, 4.1 mW in the clock network, 110.1 pJ per wave |
| Spare cells | 36 to 58 identical clusters of 15 cells at a pitch of at most 25 um | none | 28 clusters, 420 cells, 59.6 um2, each tie-high cell on a net of its own | 28 clusters, 420 cells, each tie-high cell on a net of its own |

The sign-off figures equal the records in `runs/signoff.csv` (release 1.3 at
commit a12227a, `runs/lp_1_3.rst`; release 1.4 at commit 14204d6,
`runs/spare_1_4.rst`; release 1.5 at commit c5e2aeb, `runs/metal_1_5.rst`;
release 1.6 on the layout of commit d5beb1c, `runs/compact_1_6.rst`;
release 1.7 on the layout of commit cb231a5, `runs/sram64_1_7.rst`), and
the release run of release 1.7 gave every figure of the table again. Release
1.2.1 changed no layout, so it has
no column, but the bench figures of releases 1.0, 1.1 and 1.2 (coverage,
mutants, power and drop) come from its release run (`runs/release_1_2_1.rst`)
and equal the records taken with that bench at commit 2ddd399
(`runs/bench_1_2_1.rst`). The grade's power and drop are thus those of its
sign-off, on a workload with the ring clock at 5.04 ns as for release 1.1.
The grade's limits are those of the 1.0 GHz block with core_clk at 909 ps and
the SRAMs at 3.3 and 2.2 mW (`runs/grade_1100.rst`). SRAM timing and power
rest on the SRAMs' typical-only Liberty and are estimates.

## Status

The RTL is frozen at commit cc846cb, and the outline is fixed from its
synthesized area (specification, section 14.3). Later releases apply their
RTL changes from `eco/` to a copy. Release 1.1 is an ECO on the routed
database of release 1.0, and releases 1.2 and 1.3 are built anew from
synthesis in its outline and with its pins. Release 1.4 is laid out anew
from the synthesized netlist of release 1.3 with its spare cells, and release
1.5 is a metal-only change on the routed database of release 1.4.

Closed:

- `make release` on a clean checkout of commit 34064d8 with an empty home
  folder took 157 min 3 s in two lanes with no step failing
  (`runs/release_1_7.rst`): SIGNOFF PASS with and without `--release` for
  releases 1.0 to 1.7, every own check passing, the eight layouts rebuilt
  byte for byte, every hand-off matching its manifest and the planted faults
  of releases 1.5, 1.6 and 1.7 failing their benches. `signoff/pending` is
  empty. The release run of release 1.6 (commit 1da6081, 164 min 2 s) is in
  `runs/release_1_6.rst`.
- Release 1.4, the spare-cell base: 36 clusters, 540 spare cells, setup
  +38.2 ps, hold +9.0 ps, 51.72 mW, its spares kept out of the chains and
  checked on their tie nets (`runs/spare_1_4.rst`). Its LEF equals release
  1.0's.
- Release 1.5, the metal-only change: SIGNOFF PASS at commit c5e2aeb with
  the base layers, clock tree, pins and outline of release 1.4 held, no
  cell added, removed, resized or moved, 2 spares used, 6 nets rerouted
  (bound 14), masks V1, M2, V2, M3, V3 and M4, and both planted faults
  failing the bench (`runs/metal_1_5.rst`). Its LEF equals release 1.0's.
- Release 1.4's 960 tree buffers against 808: with its own placement and the
  spares removed the tree stage makes 858, so 102 come from the fixed
  clusters themselves and 50 from the new placement (`runs/metal_1_5.rst`).
- CI on a clean clone of commit e967957 with an empty home folder passed
  its 33 steps in two lanes in 1,011 s (on the release commit 34064d8, at a
  lower priority beside the release run, in 2,084 s).
- The surviving control mutant of release 1.0 (older_slot) is proved
  equivalent (`runs/formal_older_slot.rst`), and each endpoint under the
  timing exceptions is explained (`runs/exception_endpoints.rst`).
- Each finding of the design review has its test or run in place and passing.
- Release 1.6, the compact derivative: its outline derived from its own
  netlist at 60%, 57.5% and 55%, 24 floorplan trials through global route
  and eight through detailed routing, the chosen outline (57.5%, two return
  buffer macros in the west column and the third at the south edge, the
  south band capped at 26%) frozen in the sign-off configuration and the
  floorplan check, and SIGNOFF PASS at commit d5beb1c with every own check
  passing (`runs/compact_1_6.rst`). Its pins keep release 1.0's names,
  edges and order, its views match `runs/handoff_manifest_1_6.txt`, and each
  spare cluster's tie-high cell drives a net of its own, which a scratch
  fix wired with no cell added in the sign-off's count (`make
  compact-tie-high`).
- The derivative's bench times a CONFLICT_BEATS write to meet an addition,
  and `make compact-seeds` runs every bench entry at seeds 1 to 8 (86 of 88
  pass; see the open items).
- Releases 1.0 and 1.4 were rebuilt with the changed layout stages and gave
  their GDS byte for byte, and the manifests of releases 1.0 to 1.5 were
  recorded again at the new layout commit.
- Release 1.7, the derivative on 256x64 memories: each 256x128 bank built
  from two 256x64 macros by one RTL patch (`eco/sram64_rtl.patch`), the
  header's upper half enabled only on PLANE beats and header writes, the
  project's own model of the 256x64 (`make sram64-model-test`, its self-test
  failing a model that ORs a write), a floorplan of thirteen macros chosen
  from nine candidates through global route, and SIGNOFF PASS at commit
  cb231a5 with every own check passing: setup +40.5 ps, hold +7.9 ps, 58.75
  mW against the goal of 63.0, drop 0.57% and 0.73% (`runs/sram64_1_7.rst`).
  Its three planted faults fail the bench, which is release 1.6's, its
  frozen check holds release 1.6's ports, pins, pin order and outline, and
  its LEF equals release 1.6's but for its obstructions.
- Release 1.6's larger clock skew is traced: its crossbar gates clock flops
  spread from the south band up the channels, so the tree builder builds a
  deeper tree (12 levels, its log's CTS-0995); release 1.7's floorplan keeps
  more of the crossbar in the band, and its tree has 11 levels and 36.5 ps
  of skew (`runs/sram64_1_7.rst`, section 6).
- The manifests of releases 1.0 to 1.6 were recorded again at the commits
  that last changed their layout inputs, with every view's hash unchanged.

Open:

- Release 1.3 catches 19 of 20 control mutants. The survivor (mutant 98 of
  release 1.0) is covered by the proof of `make check-older-slot`, and the
  locked bench can gain no test.
- Release 1.3's saving is an estimate, because the SRAMs' Liberty charges the
  clock of a disabled macro. With an SRAM that gates its own clock, release
  1.1 would show about 8.4 mW of SRAM clock energy and the gates would save
  little.
- The static drop hot spots of releases 1.3 and 1.4 (0.659% and 0.650% on
  VDD) are rail ends beside a macro halo, fed from one side, with a strong
  clock buffer at the tip (`runs/spare_1_4.rst`). They were not removed.
- Release 1.4's clusters over the banks stand only in the channels, so a
  50 x 50 um region there holds two clusters, about half the fix that the
  base carries elsewhere.
- Why the tree builder splits its clusters more finely with the spare
  clusters in the core (192 nets of fanout 8 against 97) is not shown by its
  log.
- The outline misses the aim of 60% starting utilization: at 60% the
  candidate that meets the floorplan criteria leaves 2,800 detailed route
  violations over B0 and the best other 894, and without the band cap the
  band's M2 to M4 use exceeds release 1.0's (`runs/compact_1_6.rst`,
  section 3). The cap moves logic out of the band into the channels.
- Release 1.6 needs 762 more hold cells than release 1.4 (2,401 against
  1,639), most between registers behind clock gates, where its clock skew
  is 43.8 ps against 29.5 ps (cause under Closed; its layout is kept as
  signed off). Of its 1.07 mW more power, 1,281 more repair buffers take
  1.03 mW (`make compact-power`).
- Release 1.7 improves the two figures that release 1.6 left poor in their
  medians only: 25.9% of the crossbar south of the bank row (17.5%) and a
  request register median of 30.1 um (38.6 um), the largest distance
  unchanged (88.2 um). The candidate that improves both most misses the
  layer criterion. The release 1.7 request registers are now the latest
  flops, so its hold cells moved from the gated paths to the port inputs
  (2,408 against 2,401).
- Release 1.7's header enable from the mode table arrives at 483.3 ps on
  the first synthesis, over the 500 ps that the plan gives the header
  address with its setup, as the address path itself is; the layout closes.
  Its header's upper half holds stale gradients, or X in simulation before
  the first PLANE beat, on beats that do not use them.
- Release 1.7's power rests on the SRAMs' typical-only Liberty, which
  charges a 256x64 the clock energy of a 256x128; its supply current (83.9
  mA against 75.4 mA) is what a top must carry in release 1.6's slot.
- `+test=random` fails its drain bound at seeds 2 and 8 in the project's
  simulator, as the bench of release 1.0 does; the seed regression lists
  both as misses, each accepted only when the drain bound is its one error
  (`runs/seed_misses.rst`). In the sign-off's simulator the release 1.5
  and 1.6 benches miss a COUNT_EN change in the cycle before an addition at
  seed 11 (outside seeds 1 to 8).
- Releases 1.4 and 1.5 list their tie-high cells with no pin, so there the
  sign-off counts a wired tie-high cell as added. Release 1.6's base does
  not.
- No register read tells release 1.5 from release 1.4. A sequence with
  COUNT_EN at 0 and the return buffer filling does (integration notes,
  section 16).
- No drawn mutant lands on release 1.5's new term, and of its timed CTRL
  writes only those that leave a lasting difference catch a COUNT_EN read
  one cycle early. The release 1.1 check that a CONFLICT_BEATS write meets
  an addition fails at some seeds with the benches of releases 1.1 to 1.5
  (5 and 7 with those of 1.1, 1.3 and 1.4, 3 and 5 with that of 1.5, in the
  sign-off's simulator; test plan, section 4.4). Their sign-offs run
  `+test=stalls` at seed 1, and the benches stay as they were signed off.
- The change's first stage stops on a bit that synthesis reduced to an OR of
  its inputs and builds no term of its own for it; the base has none.
- In release 1.3 the tree builder balances the macro gates as leaf sinks
  before they are moved onto the SRAM taps. The tree stage of release 1.0 is
  unchanged.
- The function of release 1.0 has no `+test=stalls`, so its bench accepts a
  CONFLICT_BEATS or RB_HIGH_WATER count one cycle late.
- The grade's workload is 46 core cycles longer than that of release 1.1, and
  that idle time (about 2 nJ) is in its energy per wave.
- The SRAMs have a typical-only Liberty, so every timing and power figure that
  contains an SRAM is an estimate, derated by 10%.
- The hand-off constraints carry the clock arrival as numbers, so output
  slacks are 9.4 to 17.7 ps lower at SS. The models hold no path between the
  two clocks.
- No top level was built, so the keep-out, the GPU grid, the crossing and
  reset rules and the models were not tried in a top.
- The sign-off's DRC covers 85 of the die's 425 windows of 10 um, and its
  comparison with the RTL settles 10 of 29,215 compare points by random cycles.
- 1,683 hold cells remain in release 1.0, 614 at port inputs, 344 at the
  return buffer macros and 720 on scan shifts and paths between clock leaves.
- The planned clock structure (quadrant trunk and port bank branches) does not
  ship, and the comparison that decided it was not taken through sign-off.
- The bench finds the core cycle of a register access from reads of WAVES
  during a stream, because no port shows it.
- The ECO finds its taps and chain links by query, and its comparison with the
  patched RTL settles 13 of 29,413 compare points by random cycles.
- Duplicated text remains in the testbench tops, the formal harness, the
  layout readers in `scripts/`, the ECO's route stage, the synthesis
  scripts, the picture scripts and the make rules of each build, where the
  release 1.0 files may not change, and in the derivative's outline script,
  and the hand-off self-test of release 1.7, which repeats the moved-pin
  fault of `flow/grade.mk`.

## Building

The test command is `make ci` (run by `.ci/run`). It writes the patched
copies, then runs two lanes side by side: the function checks of the
sign-off on each release, the older_slot proof and the compact derivative's
seed regression with its self-test, and the builds. For release 1.0, the
grade, the low-power build and the compact derivative it runs synthesis,
placement with its checks (the derivative's floorplan check with its
self-test), equivalence and the early sign-off. For the spare-cell base,
which shares the low-power build's function and synthesis, it runs placement
with the placed check's self-test, equivalence and the early sign-off. For
release 1.5 it runs the lock, design and bench checks of its sign-off on the
patched copy. For release 1.7 it runs the lock, design and bench checks on
its patched copy, the test of its 256x64 model with that test's self-test,
its seed regression, and its synthesis, placement with its floorplan
check's self-test, equivalence and the early sign-off. The metal-only change
needs the routed base of release 1.4, which CI does not build, so its
layout, equivalence, timing, power, masks and every layout check are left to
`make signoff`, as are the routing, timing, power, drop, hand-off and
tie-high fix of the compact derivative and its floorplan trials, and the
routing, timing, power, drop, the planted faults, the frozen check against
release 1.6, the hand-off and the floorplan trials of release 1.7. The main
targets follow.

| Target | Result |
|---|---|
| `make synth`, `make synth-units`, `make equivalence` | `build/synth/sueca_dsr.v`, the cells of each unit, and the proof of the netlist against the RTL |
| `make layout`, `make backend` | placement (`build/layout/placed.def`), then clock tree, routing, ECO and `final.gds` |
| `make units`, `make report-hold-classes`, `make report-clock-groups` | cells and pictures by unit, hold cells by class, clock latency by register group |
| `make check-reset-x`, `make check-scan-shift`, `make check-older-slot`, `make check-exception-endpoints` | reset and scan shift simulations, the older_slot proof, the endpoints under the timing exceptions |
| `make signoff`, `make signoff-checks` | the whole sign-off and the own checks of every release, or the own checks alone |
| `make handoff`, `make check-handoff`, `make check-handoff-selftest`, `make handoff-record` | the release 1.0 views, their checks, and the copy of the manifest into `runs/` |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-checks`, `make eco-signoff`, `make eco-handoff`, `make eco-check-handoff`, `make eco-handoff-record`, `make eco-picture` | release 1.1 in `build/eco`, the ECO on the release 1.0 database, its sign-off, own checks, views and their checks, and `doc/layout_eco_changes.png` |
| `make grade-synth`, `make grade-place`, `make grade-layout`, `make grade-signoff`, `make grade-checks`, `make grade-handoff`, `make grade-check-handoff`, `make grade-handoff-record` | release 1.2 in `build/grade`, its sign-off, own checks, views and their checks against the pins of release 1.0 |
| `make grade-baseline`, `make grade-classes`, `make grade-power` | setup by path class at 909 ps, power by cell kind and threshold voltage, energy per wave |
| `make lp-src`, `make lp-synth`, `make lp-place`, `make lp-layout`, `make lp-signoff`, `make lp-checks`, `make lp-handoff`, `make lp-check-handoff`, `make lp-handoff-record` | release 1.3 in `build/lp`, its sign-off, own checks, views and their checks against the pins of release 1.0 |
| `make lp-power`, `make lp-gate-enables`, `make lp-hold-classes` | power of releases 1.1 and 1.3 by part, gate enables against their clocks, hold cells by class |
| `make spare-place`, `make spare-layout`, `make spare-equivalence`, `make spare-signoff`, `make spare-checks`, `make spare-handoff`, `make spare-check-handoff`, `make spare-handoff-record` | release 1.4 in `build/spare`, its sign-off, own checks, views and their checks against the pins of release 1.0 |
| `make spare-figures`, `make spare-power`, `make spare-hold-classes`, `make spare-drop` | spares by kind and reach, power and hold of releases 1.3 and 1.4, the static drop hot spots |
| `make metal-src`, `make metal-synth`, `make metal-layout`, `make metal-equivalence-rtl`, `make metal-signoff`, `make metal-checks`, `make metal-handoff`, `make metal-check-handoff`, `make metal-handoff-record` | release 1.5 in `build/metal`: the patched copy, its synthesis, the change on the routed base of release 1.4, its proof against the patched RTL, sign-off, own checks and views |
| `make metal-masks`, `make metal-rerouted`, `make metal-paths`, `make metal-power`, `make metal-drop`, `make spare-tree-cause` | the GDS layers changed against release 1.4, the rerouted nets, the change's paths, power and drop against release 1.4, and release 1.4's tree stage with and without its spares |
| `make compact-src`, `make compact-synth`, `make compact-place`, `make compact-layout`, `make compact-equivalence`, `make compact-signoff`, `make compact-checks`, `make compact-handoff`, `make compact-check-handoff`, `make compact-handoff-record` | release 1.6 in `build/compact`: the patched copy, its synthesis, layout, proof, sign-off, own checks and views, checked against release 1.0's pin names, edges and order |
| `make compact-trials`, `make compact-seeds`, `make compact-tie-high`, `make compact-figures`, `make compact-power`, `make compact-hold-classes`, `make compact-port-registers` | the outlines and floorplan trials, the seed regression, the tie-high fix in a scratch copy, the figures, power and hold cells beside release 1.4, and the distance from each port to its register |
| `make sram64-src`, `make sram64-synth`, `make sram64-place`, `make sram64-layout`, `make sram64-equivalence`, `make sram64-signoff`, `make sram64-checks`, `make sram64-handoff`, `make sram64-check-handoff`, `make sram64-handoff-record` | release 1.7 in `build/sram64`: the patched copy, its synthesis, layout, proof, sign-off, own checks and views, checked against release 1.6's abstract in all but its obstructions |
| `make sram64-check-abstract-selftest`, `make sram64-model-test`, `make sram64-seeds`, `make sram64-trials`, `make sram64-figures`, `make sram64-power`, `make sram64-macros`, `make sram64-hold-classes`, `make sram64-port-registers`, `make sram64-clock-trace` | the 256x64 model against the 256x128's, the seed regression, the floorplan trials, and the figures, power by macro, macros and halos, hold cells, port registers and clock trace beside release 1.6 |
| `make release`, `make ci` | sign-off, release bars and hand-off of all eight releases, two lanes side by side, timed, and the checks of every landing |

The build needs the installed sign-off command `signoff`, which is the
project's sign-off (configuration in `signoff/`), the ASAP7 platform of the
OpenROAD flow scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Yosys
with SymbiYosys (`sby`, for the proof) and `patch` and `rsync` (for the
patched copies). The tools for synthesis, layout, simulation and equivalence,
with their versions and the steps they run, are listed in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and power
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/test_plan.rst`: the testbench plan, with runs, clocks and register checks
- `doc/integration.rst`: integration notes for the shader core
- `doc/release.rst`: release notes of releases 1.5 to 1.0 and their history
- `eco/`: the RTL, model and testbench changes of releases 1.1, 1.3 and 1.5,
  and the testbench change of release 1.6, as patches (the release 1.1
  testbench patch as release 1.2.1 amends it)
- `runs/`: the run table and a record of each run that decided something
