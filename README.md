# Jinju-HWS

Jinju-HWS is the multi-queue hardware work scheduler of a data-center inference accelerator, in ASAP7 at 900 MHz.
Host doorbells announce work on 64 queues, and the block fetches command packets over an AXI4 manager port, resolves fence-wait and event-signal dependencies across 512 events, walks each kernel's 3-D grid into workgroups, sends each workgroup to one of 48 compute cores with room for it, and retires kernels in queue order as their completions return.
It is one flat hardened level, `jinju_hws`, with nine SRAM macros.

![Floorplan: SRAMs named, fences outlined, standard cells coloured by unit, pins on their edges](runs/jinju_hws_floorplan.png)

The routed layout with its signal wiring is in [runs/jinju_hws_layout.png](runs/jinju_hws_layout.png), the layout after the hot-spot ECO in [runs/jinju_hws_eco_layout.png](runs/jinju_hws_eco_layout.png), and the functional ECO's new cells and changed nets in [runs/jinju_hws_feco_layout.png](runs/jinju_hws_feco_layout.png).

**Release 1.2** is the functional ECO of release 1.1's routed block: every clock gate takes its test enable from `scan_en`, sign-off times the scan `capture` mode, and the ring crossing's request is a toggle that the register file echoes, so that register access works at any `clk_core` period up to 100 ns (Block specification, Section 5, in the patched copy; [run record](runs/r12_functional_eco.rst)).
The frozen design's files are unchanged; the RTL, bench, document and constraint changes are patches in `eco/feco` that make applies to a copy in `build/feco/src`, and the ECO is a script on the hot-spot ECO's database that places only its new cells and routes only the nets it changes.
**Release 1.2 is commit 131372c.** Run 12's `make signoff` of commit b72eb83 from a clean checkout gave SIGNOFF PASS at `jinju_hws` (28 checks passed), `jinju_hws_eco` (29 passed) and `jinju_hws_feco` (29 passed), with every own check of the frozen level and of the ECO level and the hot-spot checks passing.
Commit 131372c adds that run's record and documents and changes no design file, and `make release` on it gave SIGNOFF PASS at `jinju_hws_feco` (30 passed, record 22 of 22) with the hot-spot check passing (run 13).
`.ci/run` on a clean checkout of commit 131372c with an empty environment passed in 17 min 8 s, beside the release run.
**Release 1.1 is commit bb15d8f** and **release 1.0 is commit b6d8507**; each stays buildable with `git checkout`, the locked files copied in, `make signoff` and `make release`.
The block has three sign-off levels: `jinju_hws`, the frozen routed design; `jinju_hws_eco`, the same database after a metal-only ECO that clears the power virus's hot spots; and `jinju_hws_feco`, the functional ECO on that database, from which the hand-off views come.
The figures below come from run 12 (commit b72eb83, [run records](runs/runs.rst)).

## Targets and results

The table sets the specification's targets against what run 12 measured at the functional ECO's level (release 1.2) and at the two levels of release 1.1, which run 12 measured again with the same results as run 11.
"signoff" is the sign-off command's full run inside `make signoff`; "own" is one of the project's own checks, which `make signoff` runs on the same results.

| Target | Limit | 1.2 `jinju_hws_feco` | 1.1 `jinju_hws` | 1.1 `jinju_hws_eco` | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | +64.8 ps (func, bist), +203.3 ps (shift, capture) | +63.0 ps (func, bist), +211.9 ps (shift) | +63.0 ps (func, bist), +211.9 ps (shift) | signoff |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +3.2 ps (FF), +9.9 ps (SS), every mode | +3.1 ps (FF), +11.9 ps (SS) | +3.2 ps (FF), +12.5 ps (SS) | signoff |
| Scan capture, both clocks on the same edges | timed in every corner | setup +203.3 ps, hold +3.2 ps | not timed | not timed | signoff |
| Core-domain skew | <= 80 ps | 74.7 ps (sign-off 72.0 ps) | 70.9 ps (sign-off 69.1 ps) | sign-off 69.5 ps | own, signoff |
| Port registers against the mean arrival | 30 ps, and the ports' budgets | within 26.6 ps (sign-off 28.6 ps) | within 26.0 ps (sign-off 26.8 ps) | every port budget met | own, signoff |
| Ring clock 200 MHz, asynchronous | crossings listed and bounded | 14 of 14 | 12 of 12 | the same | signoff |
| Register access at a slow core clock | any `clk_core` period up to 100 ns | passes at 1.111, 10 and 100 ns, with ring resets in every cycle | fails above about 45 ns | the same | signoff bench |
| Scan shift at 100 MHz, 16 balanced chains | within one flop | 901 to 902 flops | 901 to 902 flops | netlist unchanged | own |
| Clock gates at a capture edge | a bank whose enable is low keeps its value | 7,979 flops behind 764 closed gates kept their bits | 3,901 of 8,177 changed | the same | own |
| Memory BIST in netlist simulation | passes, and a fault raises `bist_fail` | passes | passes | the same | signoff gatesim |
| SLVT share | <= 25% of instances | 0.82% | 0.82% | unchanged | own |
| Static IR drop per rail | 3% at 1.25 times the virus power (2.4% at 1x) | 0.80% VDD, 0.76% VSS at 26.52 mW | 0.83% VDD, 0.76% VSS at 26.50 mW | 0.80% VDD, 0.76% VSS at 26.50 mW | signoff |
| ECO drop bar | the frozen map's worst drop, 0.83% (Block specification, Section 12) | 0.799%, met | | 0.798%, met | signoff goal |
| Hot spots (SRAM and array nodes over 0.66%, any node or clock cell over 1.6%) | none after the ECO | none | 3 tiles | none | own |
| Drop at clock buffers and clock gates | 2% (1.6% at 1x) | 0.80% (1.00% at 1.25x) | 0.83% (1.03% at 1.25x) | | own |
| ECO extent | no start cell moved or resized; at most 600 cells added and removed, 1,500 nets rerouted | 432 added, 520 removed, 0 resized, 0 moved, 1,302 nets rerouted | | 0 changes in 16 items | signoff frozen, goals |
| Dispatch and completion rate under the power virus | 1 per cycle each | 1.0 and 1.0 | 1.0 and 1.0 | the same | signoff bench |
| Fence release | <= 12 cycles | 11 cycles | 11 cycles | the same | signoff bench |
| Utilization after scan insertion and global placement | 54% | 54.2% (the start's global placement) | 54.2% | the same | own |
| Outline | 2:1 | die 245.16 x 122.58 um (30,052 um2), core 236.52 x 118.26 um | the same | the same | signoff |
| Size | about 50,000 placed instances | 68,733 without taps and fill (**missed**, see Status) | 68,821 (**missed**) | the same | signoff |
| Coverage of lines and branches | >= 90% | 100% and 100% | 100% and 100% | the same | signoff |
| Mutants | 26 of 30 and 14 of 20 caught | 100% and 95% | 28 of 30 and 17 of 20 (16, 96 and 112 listed) | the same | signoff |
| DRC, LVS, routing, antennas | clean | clean | clean | clean | signoff |

Drop maps of the two rails under the power virus, with the bump feed points as crosses and a scale in mV and percent of the supply, before the hot-spot ECO: [VDD](runs/jinju_hws_ir_vdd.png), [VSS](runs/jinju_hws_ir_vss.png); after it: [VDD](runs/jinju_hws_eco_ir_vdd.png), [VSS](runs/jinju_hws_eco_ir_vss.png); after the functional ECO: [VDD](runs/jinju_hws_feco_ir_vdd.png), [VSS](runs/jinju_hws_feco_ir_vss.png).

## Status

Closed:

- The trial netlist, the first full pass, the RTL freeze of release 1.0, the six review cases, closure (run 07), the mutant survivors of release 1.0, and the hot-spot ECO and release 1.0 (runs 01 to 09).
- Area recovery and release 1.1 (runs 10 and 11): the queue scheduler and the retire unit rebuilt with a clock gate per bank, a new RTL freeze (commit 3e7089a), outline, fences and bump pattern, clock cells within reach of the M5 straps, and a hot-spot ECO that clears all three hot tiles.
- The functional ECO and release 1.2 (run 12): the design review record of its faults and review findings (F1 to F3, B1 to B5), the patched documents, RTL, bench and constraints in `eco/feco`, tests of mutants 0, 96 and 112 in the patched bench and an own RTL check that catches mutant 16, the netlist capture run (which fails on release 1.1's netlist), and the ECO as make stages on the hot-spot ECO's database: the netlist patch with its list of cells, repair of the new nets, legalization, routing of the changed nets with the rest held, hold repair, fill and GDS.
- The size by unit of the placed design against the estimate (Block specification, Section 7), from `scripts/placed_cells_by_unit.py --units`.

Open:

- **Size.** 68,733 placed cells without taps and fill against the estimate of about 50,000, after the third attempt. Registers, latches and clock gates are 15,762 at release 1.1, nearly all with an output inverter, since the kit's scan flop has only an inverted output; the occupancy array's counters and comparators and the hold and repair buffers make up much of the rest. The row stands in `signoff/pending`.
- **Mutant survivors 16, 96 and 112 of the frozen levels.** The locked bench of the two frozen levels cannot take a test; the ECO level's bench and own checks catch all three.
- **Early run of the ECO level.** CI's early run on the synthesized patched netlist judges whether exceptions match a path although the netlist's chains are not stitched, which its help says it leaves out; the row stands in `signoff/pending` with a `tool:` reason, and the full run of the level judges the same exceptions.
- **SRAM timing and power are estimates.** The kit's SRAMs have a typical timing view only (derated by 10%) and no power model; each counts at the specified 1.5 mW.
- **Weaknesses.** The bench runs register set-up at a quarter of the core clock, and the view models carry no derates. The doorbell slice sits about 100 um from its pins. The capture run checks only the flops behind closed gates, since no model predicts what the others capture. Two of the ECO's new gates found no site with a free M2 track for each pin, and the router reached them once two held nets over one of them were freed.

## Building

The project needs the tools listed in [tools/README.rst](tools/README.rst) for synthesis, place and route, simulation and equivalence, with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Verilator, KLayout, Python 3.11, and the `signoff` command, which is the project's sign-off and judges every result.
Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make -j 2 ci` | the test command: bench, design rules, coverage and mutants through `signoff`, every unit bench, the flow through placement with its stage checks, the broken inputs that must stop those checks, equivalence of the placed netlist with the RTL, the early constraint check and the floorplan check |
| `make` | the flow from synthesis to the merged GDS and the pictures, the hot-spot ECO on the routed database (after a power and IR run of `signoff` on it for the drop map), the functional ECO on the hot-spot ECO's database, and the hand-off views from the functional ECO's database in `build/views` (GDS, LEF, Liberty for SS, TT and FF, SPEF, netlist, SDC and timing reports for each of the four modes, drop maps of both rails, scan-chain order) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow to one stage; a stage reruns only when the content of its inputs changes |
| `make signoff` | `make`, then full `signoff` runs of the three levels in two chains: `jinju_hws` with the own checks and the drop maps followed by `jinju_hws_eco` with the hot-spot check, and `jinju_hws_feco` with every own check at its level, the hot-spot check and its drop maps; each run records its figures in `runs/signoff.csv` |
| `make release` | the release run of `jinju_hws_feco` (`signoff run ... --release`), which compares its figures with the committed record, and the hot-spot check |
| `make own-checks` | the own checks alone, on the results in `build` |
| `make equivalence-rtl-freeze` | proves the synthesized netlist of the present RTL equal to the RTL of the freeze commit |
| `make eco`, `make signoff-eco`, `make eco-timing` | the hot-spot ECO alone, its sign-off with `signoff/jinju_hws_eco.toml` and the hot-spot check, and the timing reports of both databases side by side |
| `make feco-src`, `feco-synth`, `feco-patch`, `feco`, `signoff-feco` | the functional ECO: the patched copy, its synthesis, the patch of the database, the layout stages to GDS, and its sign-off with `signoff/jinju_hws_feco.toml` and its own checks |
| `make feco-except` | rewrites the frozen check's exceptions (`signoff/jinju_hws_feco_except.toml`) from the patch list; the ECO level's sign-off stops while the two differ |

Continuous integration runs `.ci/run`, which installs what it needs and calls `make -j 2 ci`.

## Documents

- [Block specification](doc/specification.rst): units, pipelines and budgets, clocks and resets, memories, size, floorplan, power grid, clock tree, test, power virus and hot-spot ECO, as frozen; the functional ECO's changes to it, to the interface specification and to the integration notes are the patch `eco/feco/30_doc.patch`, applied in `build/feco/src/doc`.
- [Interface specification](doc/interface.rst): ports, formats, registers, ordering, resets.
- [Design review record](doc/design_review.rst) and [integration notes](doc/integration.rst).
- [Run records](runs/runs.rst).
