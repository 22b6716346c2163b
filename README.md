# Jinju-HWS

Jinju-HWS is the multi-queue hardware work scheduler of a data-center inference accelerator, in ASAP7 at 900 MHz.
Host doorbells announce work on 64 queues, and the block fetches command packets over an AXI4 manager port, resolves fence-wait and event-signal dependencies across 512 events, walks each kernel's 3-D grid into workgroups, sends each workgroup to one of 48 compute cores with room for it, and retires kernels in queue order as their completions return.
It is one flat hardened level, `jinju_hws`, with nine SRAM macros.

![Floorplan: SRAMs named, standard cells coloured by unit, pins on their edges](runs/jinju_hws_floorplan.png)

The routed layout with its signal wiring is in [runs/jinju_hws_layout.png](runs/jinju_hws_layout.png).

The block **`jinju_hws` is signed off**: `make signoff` on a clean checkout of commit d188acb gave SIGNOFF PASS, with every own check passing (run 07).
The hot-spot ECO and the release are still open (see Status).
The RTL was frozen at commit a898d0b; its one change since, the retire unit's response-ring store, is proved equal to the frozen RTL (run 07).
The figures below come from run 07, `make signoff` on a clean checkout of commit d188acb, unless a row says otherwise.

## Targets and results

The table sets the specification's targets against what was measured.
"signoff" is the sign-off command's full run inside `make signoff` ([run records](runs/runs.rst)); "own" is one of the project's own checks, which `make signoff` runs on the same results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | +102.8 ps (func and bist), +353.6 ps (shift); every mode and corner met | signoff |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +5.9 ps (FF), +20.0 ps (SS) | signoff |
| Core-domain skew | <= 80 ps | 34.2 ps (sign-off reads 36.3 ps) | own |
| Port registers against the mean arrival | budgets of the ports | within 13.8 ps; every port budget met | own, signoff |
| Ring clock 200 MHz, asynchronous | crossings listed and bounded | 12 of 12 crossing items pass | signoff |
| Scan shift at 100 MHz, 16 balanced chains | within one flop | 16 chains of 902 to 903 flops; shift simulation passes | own |
| Memory BIST in netlist simulation | passes, and a fault raises `bist_fail` | both runs pass on RTL, synthesized and final netlists | signoff gatesim |
| SLVT share | <= 25% of instances | 0.49% | own |
| Static IR drop per rail | 3% at 1.25 times the virus power (2.4% at 1x) | 1.10% (7.7 mV, VDD) and 0.94% (VSS) at 25.96 mW | signoff |
| Drop at clock buffers and clock gates | 2% (1.6% at 1x) | 1.10%, 1.37% at 1.25 times | own |
| Dispatch and completion rate under the power virus | 1 per cycle each | 1.0 and 1.0 | signoff bench |
| Fence release | <= 12 cycles | 11 cycles | signoff bench |
| Utilization after scan insertion and global placement | 54% | 54.2% | own |
| Outline | 2:1 | die 252.18 x 126.09 um (31,797 um2), core 243.54 x 121.77 um | signoff |
| Size | about 50,000 placed instances | 78,502 without taps and fill (**missed**, see Status) | signoff |
| Coverage of lines and branches | >= 90% | 100% and 99.5% | signoff |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20 (seven survivors still need tests) | signoff |
| DRC, LVS, routing, antennas | clean | 0 router and 0 judged DRC violations, LVS passes | signoff |
| Hot spots cleared by an ECO on the routed database | none left, ECO signed off | **not yet run** on the run 07 database (see Status) | own |

Drop maps of the two rails under the power virus, with the bump feed points as crosses: [VDD](runs/jinju_hws_ir_vdd.png), [VSS](runs/jinju_hws_ir_vss.png).

## Status

Closed:

- The trial netlist: specification, reference model, full-size RTL, self-checking testbench (12 runs, also in the four-state simulator), constraints by mode, the flow through placement, the early IR look, CI and the run records.
- The first full pass: clock trees, routing, GDS, a full sign-off run in every mode and corner, the own checks, the hand-off views.
- The RTL freeze, at commit a898d0b, with the outline fixed at 54% utilization.
- The six cases of the second review of the plan, each with its test (Design review record, Section 3).
- Closure of the frozen design (run 07): the retire unit's ring store rewritten as a shift and proved equal to the frozen RTL, the command's own mutant check passing, hold repair at its cause (hold buffers from 7,459 to 2,848), the re-check trial directed and the bench at 19 s, the size and power figures in the specification, the floorplan picture, and SIGNOFF PASS from a clean checkout.

Open:

- **Size.** 78,502 placed cells without taps and fill against the estimate of about 50,000, at `NUM_CORES` = 48, the smallest accepted. The queue scheduler and the retire unit are two to three times their estimates, and registers and clock gates alone are 15,266 (Block specification, Section 7). The row stands in `signoff/pending`.
- **Surviving mutants.** Seven mutants of the command's draw survive every run (run 07 lists them); each still needs a better test.
- **Hot-spot ECO, hand-off after it, release 1.0.** The ECO's scripts, its sign-off configuration and the hot-spot check are in `eco/` and `signoff/jinju_hws_eco.toml`, and were tried on the routed database of run 05: its four hot tiles were cleared with no cell or signal wire changed, but the worst drop stayed at 0.80%, above the ECO's 0.75% bar, because the peaks lie in the SRAM pin channels below M5. On run 07's database the worst drop is 1.10%, beside an SRAM clock buffer, and the ECO has not been run on it. `make signoff` does not yet run the ECO level, and the views in `build/views` describe the frozen design's routed database.
- **SRAM timing and power are estimates.** The kit's SRAMs have a typical timing view only (derated by 10%) and no power model; each counts at the specified 1.5 mW.
- **Weaknesses.** The bench runs register set-up with no traffic at a quarter of the core clock to save time; traffic and the power virus keep 1.111 ns. The view models carry no derates. Hold repair at global route still adds about 1,600 buffers on scan links that the placement estimate had above the margin.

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
