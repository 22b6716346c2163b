# Jinju-HWS

Jinju-HWS is the multi-queue hardware work scheduler of a data-center inference accelerator, in ASAP7 at 900 MHz.
Host doorbells announce work on 64 queues, and the block fetches command packets over an AXI4 manager port, resolves fence-wait and event-signal dependencies across 512 events, walks each kernel's 3-D grid into workgroups, sends each workgroup to one of 48 compute cores with room for it, and retires kernels in queue order as their completions return.
It is one flat hardened level, `jinju_hws`, with nine SRAM macros.

![Floorplan: SRAMs named, fences outlined, standard cells coloured by unit, pins on their edges](runs/jinju_hws_floorplan.png)

The routed layout with its signal wiring is in [runs/jinju_hws_layout.png](runs/jinju_hws_layout.png), and the layout after the hot-spot ECO in [runs/jinju_hws_eco_layout.png](runs/jinju_hws_eco_layout.png).

**Release 1.1 is commit bb15d8f.** Release 1.1 is the area and power recovery of release 1.0: the queue scheduler and the retire unit were rebuilt, the RTL frozen again, and the smaller block laid out in a new outline with a new floorplan, clock-cell placement and bump pattern (runs 10 and 11).
Run 11's `make signoff` of commit e135072 from a clean checkout gave SIGNOFF PASS at `jinju_hws` (28 checks passed) and at `jinju_hws_eco` (29 passed), with every own check and the hot-spot check passing.
Commit bb15d8f adds that run's record, and `make release` on it gave SIGNOFF PASS at `jinju_hws_eco` (30 passed, record 22 of 22) with the hot-spot check passing.
**Release 1.0 is commit b6d8507** (run 09) and stays buildable: `git checkout b6d8507`, copy in the locked files, and run `make signoff` and `make release`.
The block has two sign-off levels: `jinju_hws`, the frozen routed design, and `jinju_hws_eco`, the same database after a metal-only ECO that clears the power virus's hot spots; the hand-off views come from the second.
The figures below come from run 11 (commit e135072, recorded in bb15d8f, [run records](runs/runs.rst), [record of runs 10 and 11](runs/r10_area_recovery.rst)), and release 1.0's from run 09.

## Targets and results

The table sets the specification's targets against what run 11 measured at both levels of release 1.1, with release 1.0 (run 09) beside them.
"signoff" is the sign-off command's full run inside `make signoff`; "own" is one of the project's own checks, which `make signoff` runs on the same results.

| Target | Limit | 1.1 `jinju_hws` | 1.1 `jinju_hws_eco` | 1.0 (both levels) | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | +63.0 ps (func, bist), +211.9 ps (shift) | +63.0 ps (func, bist), +211.9 ps (shift) | +102.8 ps (func, bist), +353.6 ps (shift) | signoff |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +3.1 ps (FF), +11.9 ps (SS) | +3.2 ps (FF), +12.5 ps (SS) | +5.9 ps (FF), +20.0 ps (SS) | signoff |
| Core-domain skew | <= 80 ps | 70.9 ps (sign-off 69.1 ps) | sign-off 69.5 ps | 34.2 ps (sign-off 36.3 ps) | own, signoff |
| Port registers against the mean arrival | 30 ps, and the ports' budgets | within 26.0 ps (sign-off 26.8 ps) | every port budget met | within 13.8 ps | own, signoff |
| Ring clock 200 MHz, asynchronous | crossings listed and bounded | 12 of 12 | the same | 12 of 12 | signoff |
| Scan shift at 100 MHz, 16 balanced chains | within one flop | 901 to 902 flops | netlist unchanged | 902 to 903 flops | own |
| Memory BIST in netlist simulation | passes, and a fault raises `bist_fail` | passes | the same | passes | signoff gatesim |
| SLVT share | <= 25% of instances | 0.82% | unchanged | 0.49% | own |
| Static IR drop per rail | 3% at 1.25 times the virus power (2.4% at 1x) | 0.83% VDD, 0.76% VSS at 26.50 mW | 0.80% VDD, 0.76% VSS at 26.50 mW | 1.10% VDD, 0.94% VSS at 25.96 mW | signoff |
| ECO drop bar | the frozen map's worst drop, 0.83% (Block specification, Section 12) | | 0.80%, met | 1.6% | signoff goal |
| Hot spots (SRAM and array nodes over 0.66%, any node or clock cell over 1.6%) | none after the ECO | 3 tiles (packet buffers, retire record memory) | none (worst SRAM node 0.644%) | 2, then 0 (bar 0.58%) | own |
| Drop at clock buffers and clock gates | 2% (1.6% at 1x) | 0.83% (1.03% at 1.25x) | | 1.10% | own |
| ECO changes nothing but supply metal | no cell, pin or M1 to M4 shape changed | | 0 changes in 16 items | 0 changes | signoff frozen |
| Dispatch and completion rate under the power virus | 1 per cycle each | 1.0 and 1.0 | the same | 1.0 and 1.0 | signoff bench |
| Fence release | <= 12 cycles | 11 cycles | the same | 11 cycles | signoff bench |
| Utilization after scan insertion and global placement | 54% | 54.2% | the same | 54.2% | own |
| Outline | 2:1 | die 245.16 x 122.58 um (30,052 um2), core 236.52 x 118.26 um | the same | die 252.18 x 126.09 um (31,797 um2) | signoff |
| Size | about 50,000 placed instances | 68,821 without taps and fill (**missed**, see Status) | the same | 78,502 | signoff |
| Coverage of lines and branches | >= 90% | 100% and 100% | the same | 100% and 99.5% | signoff |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 (survivors 0 and 94 proved, 16, 96 and 112 listed) | the same | 29 of 30 and 19 of 20 | signoff |
| DRC, LVS, routing, antennas | clean | clean | clean | clean | signoff |

Drop maps of the two rails under the power virus, with the bump feed points as crosses and a scale in mV and percent of the supply, before the ECO: [VDD](runs/jinju_hws_ir_vdd.png), [VSS](runs/jinju_hws_ir_vss.png); after it: [VDD](runs/jinju_hws_eco_ir_vdd.png), [VSS](runs/jinju_hws_eco_ir_vss.png).

## Status

Closed:

- The trial netlist, the first full pass, the RTL freeze of release 1.0, the six review cases, closure (run 07), the mutant survivors of release 1.0, and the hot-spot ECO and release 1.0 (runs 01 to 09).
- Area recovery (run 10): the size breakdown of the queue scheduler and the retire unit by what their cells implement, both units rebuilt so that each bank loads behind its own clock gate with no hold multiplexer and data that reset valid bits qualify take no reset (scheduler 21,292 to 16,994 cells alone, retire unit 20,062 to 13,252), the locked bench passing unchanged in the sign-off simulator and from X, and a new RTL freeze (commit 3e7089a) with coverage at 100% and the mutant check passing.
- The outline re-derived at 54% and frozen again (30,052 um2, 5.5% smaller), SRAM positions in um, four fences that put the scheduler, retire unit, occupancy array and ring node where the data flow puts them, and a bump pattern with no SRAM or clock port at a rail's farthest point.
- Every clock cell within 1.0 um of an M5 strap pair: the worst drop moved off the SRAM clock buffers, which were release 1.0's worst nodes.
- The hot-spot ECO of release 1.1 (run 11): bars set from the new frozen map before the ECO ran (0.66% for SRAM and array nodes, 0.83% for the ECO's own drop), and the hot rail's M6 and M7 straps laid over the box from each hot tile to its nearest bump, which clears all three hot tiles (`u_pktbuf_hi` 0.716% to 0.626%).
- The scan-chain order among the views (`jinju_hws_scan_chains.txt`, checked against the flow's report) and drop maps with a colour scale.

Open:

- **Size.** 68,821 placed cells without taps and fill against the estimate of about 50,000, after the third attempt (release 1.0: 78,502). Registers, latches and clock gates are 15,762, nearly all with an output inverter, since the kit's scan flop has only an inverted output. The occupancy array's counters and comparators are 16,495 cells alone, and hold and repair buffers are 7,849. The row stands in `signoff/pending`.
- **Setup margin.** The worst setup slack at SS is +63.0 ps against release 1.0's +102.8 ps. The pick loop keeps more margin than in release 1.0 (+101.9 against +93.1 ps in the layout tool's reports), and the time went to the fences' denser rows and to the delay buffers that bring the early clock leaves back to the mean (Block specification, Section 10).
- **Mutant survivors 16, 96 and 112** wait for tests that the locked bench cannot take during this release; each is listed with the case that would catch it.
- **SRAM timing and power are estimates.** The kit's SRAMs have a typical timing view only (derated by 10%) and no power model; each counts at the specified 1.5 mW.
- **Slow core clock with ring resets.** With `clk_core` slower than about 45 ns, a ring reset during a register access can hand the next ring frame the old access's acknowledge; the integration notes state the clock ratio the block needs.
- **Weaknesses.** The bench runs register set-up at a quarter of the core clock, and the view models carry no derates. In test mode the gated banks load on every capture edge. The doorbell slice sits about 100 um from its pins.

## Building

The project needs the tools listed in [tools/README.rst](tools/README.rst) for synthesis, place and route, simulation and equivalence, with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Verilator, KLayout, Python 3.11, and the `signoff` command, which is the project's sign-off and judges every result.
Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make -j 2 ci` | the test command: bench, design rules, coverage and mutants through `signoff`, every unit bench, the flow through placement with its stage checks, the broken inputs that must stop those checks, equivalence of the placed netlist with the RTL, the early constraint check and the floorplan check |
| `make` | the flow from synthesis to the merged GDS and the pictures, the hot-spot ECO on the routed database (after a power and IR run of `signoff` on it for the drop map), and the hand-off views from the ECO's database in `build/views` (GDS, LEF, Liberty for SS, TT and FF, SPEF, netlist, SDC and timing reports for each mode, drop maps of both rails) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow to one stage; a stage reruns only when the content of its inputs changes |
| `make signoff` | `make`, then a full `signoff` run of `jinju_hws` with the own checks and the drop maps, and a full run of `jinju_hws_eco` with the hot-spot check; both runs record their figures in `runs/signoff.csv` |
| `make release` | the release run of `jinju_hws_eco` (`signoff run ... --release`), which compares its figures with the committed record, and the hot-spot check |
| `make own-checks` | the own checks alone, on the results in `build` |
| `make equivalence-rtl-freeze` | proves the synthesized netlist of the present RTL equal to the RTL of the freeze commit |
| `make eco`, `make signoff-eco`, `make eco-timing` | the hot-spot ECO alone, its sign-off with `signoff/jinju_hws_eco.toml` and the hot-spot check, and the timing reports of both databases side by side |

Continuous integration runs `.ci/run`, which installs what it needs and calls `make -j 2 ci`.

## Documents

- [Block specification](doc/specification.rst): units, pipelines and budgets, clocks and resets, memories, size, floorplan, power grid, clock tree, test, power virus and hot-spot ECO.
- [Interface specification](doc/interface.rst): ports, formats, registers, ordering, resets.
- [Design review record](doc/design_review.rst) and [integration notes](doc/integration.rst).
- [Run records](runs/runs.rst).
