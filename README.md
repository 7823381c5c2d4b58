# Sueca-DSR

Sueca-DSR is the depth/stencil attachment reader of one shader core of a
mobile GPU. It holds the current bin's compressed depth (FP32) and stencil
(8-bit) tiles, written by the depth/stencil test unit, and returns per-sample
values to fragment shaders: a 16-lane wave per cycle from delta and raw tiles,
one per two cycles from plane tiles with eight plane evaluators. It is one flat
block in ASAP7 at 1.0 GHz with about 42,000 synthesized cells (51,500 once
placed with its buffers and hold cells) and eight SRAM macros: five 256x128
for the header and payload banks and three 64x256 for the return buffer.

![Routed layout](doc/layout.png)

## Targets and results

The figures below come from the whole sign-off of the routed layout, recorded
in `runs/signoff.csv` at commit bddab94, and from the project's own checks on
that layout (`make signoff-checks`). The RTL is that of commit cc846cb, and
the layout that commit bddab94 rebuilds is byte for byte the one judged. SRAM
timing and power rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Limit | Measured |
|---|---|---|
| core_clk setup, SS 0.63 V 100 C, 30 ps uncertainty, 5% OCV | slack >= 0 at 1.0 GHz | +37.6 ps (func), +3,836 ps (shift) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +9.3 ps (FF), +24.0 ps (SS) |
| ring_clk 200 MHz and the crossings | bounded and met | met, 77 crossings in 5 listed schemes |
| Port budgets (req 650 ps, res 450 ps, wr 400 ps, ring 2.0 ns) | from the mean clock arrival | met, port register skew 23.3 ps (limit 5% of the period or 30 ps) |
| Clock slew at the register pins | 60 ps at TT | 32.0 ps at TT, 50.7 ps worst tree pin at SS |
| Latency, delta and raw tiles | at most 11 cycles | 10 cycles (8 for one-beat waves) |
| Delta and raw throughput | 1 wave per cycle | 1.00 and 1.00 |
| Plane throughput, 8 evaluators | one wave per 16/E cycles | 0.5025 waves per cycle (1.005 of the goal) |
| SLVT share of cells | at most 35% | 6.1% |
| Starting utilization | 46% | 46.0% at the floorplan, 47.2% placed, 48.5% routed |
| Outline | 1.5:1, long edges north and south | core 246.078 x 164.160 um, die 248.238 x 166.320 um |
| Static IR drop per rail (3 mW per 256x128, 2 mW per 64x256 SRAM) | at most 3% | 0.56% VDD, 0.67% VSS |
| Routing layers | signals and supply pins on M1 to M7 | nothing above M7, M7 supply straps at 12.8 um |
| Scan | 8 chains within 5%, ports east | 1,126 to 1,127 flops (0.1%), shift simulation passes |
| Cells | about 52,000 planned (ceiling 104,000) | 41,999 synthesized, 51,492 placed with buffers and hold cells |
| DRC, LVS, routing | clean | 0 markers beyond stock blocks, LVS clean, 0 router violations |
| Coverage and mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 95% of mutants |
| Power on the workload | reported | 65.1 mW, 43.7 mW of it in the SRAMs |

## Status

The RTL is frozen at commit cc846cb, and the outline is fixed from its
synthesized area (specification, section 14.3).

Closed:

- The whole sign-off gives SIGNOFF PASS on the routed layout in modes func
  and shift at SS, TT and FF, with its figures recorded in
  `runs/signoff.csv`. `make signoff` from a clean checkout of commit 509208c
  rebuilt the same layout and gave SIGNOFF PASS with the record matched
  (`runs/signoff_clean.rst`). The list of open items, `signoff/pending`, is empty.
- The own checks of `make signoff-checks` pass on the same layout: SLVT share,
  utilization, scan chains, M7 supply straps and drop sources, clock slew at
  every tree pin at each corner and mode, the scan shift simulation through
  every chain and the four-state reset simulation of the routed netlist.
- Every finding of the design review has its test or run in place and
  passing (`doc/design_review.rst`).

Open:

- The SRAMs have a typical-only Liberty, so every timing and power figure
  that contains an SRAM is an estimate, derated by 10%.
- The timing models of the hand-off leave out the crossing exceptions, so
  paths through them are modelled pessimistically, and they cover mode func
  only. The shipped constraints source the sign-off command's helper for the
  mean clock arrival.
- Port skew and clock insertion at the port registers are judged by the
  sign-off command's `clocks` check, so no own script repeats them.
- 2,300 hold cells remain, most at port inputs, whose outside delay may be
  0 ps, and at SRAM inputs, which need 50 ps of hold.
- The clock tree is the tree builder's from the north pin, with the SRAM
  clock pins hung on it one stage above the registers. No explicit trunk to
  the four quadrants and no separate branches for the port register banks
  were built, and ring_clk's registers sit on a subtree behind the clock mux.
  Skew, port skew and slew pass sign-off (42.7 ps, 23.3 ps, 32.0 ps).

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
| `make signoff` | the whole sign-off and the own checks |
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
- `runs/`: the run table and a record of each run that decided something
