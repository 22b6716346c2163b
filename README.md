# Jinju-HWS

Jinju-HWS is the multi-queue hardware work scheduler of a data-center inference accelerator, in ASAP7 at 900 MHz.
Host doorbells announce work on 64 queues, and the block fetches command packets over an AXI4 manager port, resolves fence-wait and event-signal dependencies across 512 events, walks each kernel's 3-D grid into workgroups, sends each workgroup to one of 48 compute cores with room for it, and retires kernels in queue order as their completions return.
It is one flat hardened level, `jinju_hws`, with nine SRAM macros.

![Routed layout, signal wiring on M2 to M7](runs/jinju_hws_layout.png)

The design is **not signed off**: the last full sign-off run ended SIGNOFF OPEN, with every check passed but the mutant check, which the sign-off command cannot run on this design (see Status).
The RTL is frozen at commit a898d0b.
The figures below come from that run, run from a clean checkout of commit 5957d50, unless a row says otherwise.

## Targets and results

The table sets the specification's targets against what was measured.
"signoff" is the full run of `make signoff` (run 05 in [the run records](runs/runs.rst)); "own" is one of the project's own checks, which `make signoff` runs on the same results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | +63.1 ps (func), +167.0 ps (shift); every mode and corner met | signoff |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +5.1 ps | signoff |
| Core-domain skew | <= 80 ps | 32.9 ps (sign-off reads 33.4 ps) | own |
| Port registers against the mean arrival | budgets of the ports | within 13.4 ps; every port budget met | own, signoff |
| Ring clock 200 MHz, asynchronous | crossings listed and bounded | 12 of 12 crossing items pass | signoff |
| Scan shift at 100 MHz, 16 balanced chains | within one flop | 16 chains of 902 to 903 flops; shift simulation passes | own |
| Memory BIST in netlist simulation | passes, and a fault raises `bist_fail` | both runs pass on RTL, synthesized and final netlists | signoff gatesim |
| SLVT share | <= 25% of instances | 0.39% | own |
| Static IR drop per rail | 3% at 1.25 times the virus power (2.4% at 1x) | 0.80% (5.6 mV) at 26.3 mW | signoff |
| Drop at clock buffers and clock gates | 2% (1.6% at 1x) | 0.80%, 1.00% at 1.25 times | own |
| Dispatch and completion rate under the power virus | 1 per cycle each | 1.0 and 1.0 | signoff bench |
| Fence release | <= 12 cycles | 11 cycles | signoff bench |
| Utilization after scan insertion and global placement | 54% | 54.0% | own |
| Outline | 2:1 | die 252.18 x 126.09 um (31,797 um2), core 243.54 x 121.77 um | signoff |
| Size | about 50,000 placed instances | 82,022 without taps and fill (**missed**, see Status) | signoff |
| Coverage of lines and branches | >= 90% | 100% and 99.5% | signoff |
| Mutants | 26 of 30 and 14 of 20 caught | **not run by the command** (tool); 20 of 20 hand mutants caught | own, run 06 |
| DRC, LVS, routing, antennas | clean | 0 router and 0 judged DRC violations, LVS passes | signoff |

Drop maps of the two rails under the power virus, with the bump feed points as crosses: [VDD](runs/jinju_hws_ir_vdd.png), [VSS](runs/jinju_hws_ir_vss.png).

## Status

Closed:

- The trial netlist: specification, reference model, full-size RTL, self-checking testbench (12 runs, also in the four-state simulator), constraints by mode, the flow through placement, the early IR look, CI and the run records.
- The first full pass: clock trees, routing, GDS, a full sign-off run in every mode and corner, the own checks, the hand-off views, and coverage of 100% of lines and 99.5% of branches.
- The RTL freeze, at commit a898d0b, with the outline fixed at 54.0% utilization.
- The six cases of the second review of the plan, each with its test (Design review record, Section 3).

Open:

- **Mutant check (tool).** Sign-off's re-read of the RTL fails run `test=errors` with no mutant on, because it writes one indexed store of the retire unit as a part-select with a negative base, which the bench's simulator reads as zero. The row stands in `signoff/pending`; the project's own 20 hand mutants stand in for it, all caught (run 06).
- **Size.** The placed design holds about 82,000 cells without taps and fill, against the estimate of 50,000, at the smallest legal core count of 48. The registers (14,438) and the hold buffers (about 6,100) account for most of it; `NUM_CORES` stays at 48.
- **Hot-spot ECO and hand-off after it.** The drop map shows no hot spot above the limits (worst 0.80% against 2.4%), and no ECO has been run yet. The views in `build/views` describe the frozen design's routed database.
- **SRAM timing and power are estimates.** The kit's SRAMs have a typical timing view only (derated by 10%) and no power model; each counts at the specified 1.5 mW.

## Building

The project needs the tools listed in [tools/README.rst](tools/README.rst) for synthesis, place and route, simulation and equivalence, with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Verilator, KLayout, Python 3.11, and the `signoff` command, which is the project's sign-off and judges every result.
Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, design rules, coverage and mutants through `signoff`, every unit bench, the flow through placement with its stage checks, the broken inputs that must stop those checks, equivalence of the placed netlist with the RTL, the early constraint check and the floorplan check |
| `make` | the flow from synthesis to the merged GDS, and the hand-off views in `build/views` (GDS, LEF, Liberty for SS, TT and FF, SPEF, netlist, SDC for each mode) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow to one stage; a stage reruns only when the content of its inputs changes |
| `make signoff` | `make`, then a full `signoff` run with its figures in `runs/signoff.csv`, the own checks and the drop maps |
| `make own-checks` | the own checks alone, on the results in `build` |

Continuous integration runs `.ci/run`, which installs what it needs and calls `make ci`.

## Documents

- [Block specification](doc/specification.rst): units, pipelines and budgets, clocks and resets, memories, size, floorplan, power grid, clock tree, test.
- [Interface specification](doc/interface.rst): ports, formats, registers, ordering, resets.
- [Design review record](doc/design_review.rst) and [integration notes](doc/integration.rst).
- [Run records](runs/runs.rst).
