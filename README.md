# Jinju-HWS

Jinju-HWS is the multi-queue hardware work scheduler of a data-center inference accelerator, in ASAP7.
Host doorbells announce work on 64 queues, and the block fetches command packets over an AXI4 manager port, resolves fence-wait and event-signal dependencies across 512 events, walks each kernel's 3-D grid into workgroups, sends each workgroup to one of 48 compute cores with room for it, and retires kernels in queue order as their completions return.
It is one flat hardened level, `jinju_hws`, with nine SRAM macros.

![Floorplan of release 1.2: SRAMs named, fences outlined, standard cells coloured by unit, pins on their edges](runs/jinju_hws_floorplan.png)

**Release 1.2 (commit 131372c) is the signed release**, at 900 MHz.
**main holds release 2.0 in progress**, a 1.0 GHz speed grade for a chip that pairs the block with HBM3E at 8.0 Gb/s a pin (Block specification, Section 1).
Release 2.0 is implemented again from the RTL at `clk_core` 1.000 ns, and every other target of the specification stands.
So far main holds release 1.2 folded into the source tree, the bench made fit for 1.0 GHz, the levels `jinju_hws_1ghz` and `jinju_hws_1ghz_eco`, and the timing of release 1.2's routed block at 1.0 ns with the RTL plan drawn from it.
No RTL has changed for speed yet, so the placed design misses setup at 1.0 GHz and nothing of release 2.0 is signed off.
`.ci/run` passed on a clean checkout of commit adb4d1a in 6 min 32 s (run 17); the release 2.0 figures below come from runs 14 to 17 on commits 2877362 to adb4d1a.

The picture above and the routed layout in [runs/jinju_hws_layout.png](runs/jinju_hws_layout.png) are release 1.2's frozen layout of run 12; the layout after the hot-spot ECO is in [runs/jinju_hws_eco_layout.png](runs/jinju_hws_eco_layout.png), and the functional ECO's new cells and changed nets in [runs/jinju_hws_feco_layout.png](runs/jinju_hws_feco_layout.png).

## Releases

Each release below was signed off from a clean checkout of its commit ([run records](runs/runs.rst)).

| Release | Commit | Clock | Levels | Setup at SS (func) | Hold FF / SS | Drop VDD / VSS | Placed cells | Runs |
|---|---|---|---|---|---|---|---|---|
| 1.0 | b6d8507 | 900 MHz | `jinju_hws`, `jinju_hws_eco` | +102.8 ps | +5.9 / +20.0 ps | 1.09% / 0.94% | 78,502 | 07 to 09 |
| 1.1 | bb15d8f | 900 MHz | `jinju_hws`, `jinju_hws_eco` | +63.0 ps | +3.2 / +12.5 ps | 0.80% / 0.76% | 68,821 | 10, 11 |
| 1.2 | 131372c | 900 MHz | `jinju_hws`, `jinju_hws_eco`, `jinju_hws_feco` | +64.8 ps | +3.2 / +9.9 ps | 0.80% / 0.76% | 68,733 | 12, 13 |
| 2.0 | main, in progress | 1.0 GHz | `jinju_hws_1ghz`, `jinju_hws_1ghz_eco` | not routed; placed -75.8 ps | not routed | not routed | not routed | 14 to 17 |

An earlier release is rebuilt from a checkout of its commit on its own, since that checkout holds the bench, the model and the limits that the release was signed against.
With no lock beside the checkout, sign-off's lock check reads not applicable, and `make signoff` and `make release` then rebuild and judge the release as before.
Run 15 tried this on commit 131372c: `signoff run --only lock,design,bench` gave lock not applicable, design 14 of 14 and bench 16 of 16 at both `jinju_hws_feco` and `jinju_hws`.

## Targets and results

The table sets the specification's targets against release 1.2 as signed (run 12, at 1.111 ns) and against what release 2.0 has measured so far.
"signoff" is the sign-off command, "own" one of the project's own checks.

| Target | Limit | Release 1.2 (run 12) | Release 2.0 so far | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns (1.2), 1.000 ns (2.0), slack >= 0 | +64.8 ps (func, bist), +203.3 ps (shift, capture) | release 1.2's routed block at 1.0 ns: -46.2 ps, 173 endpoints below 0 (run 14); placed at 1.0 ns: -75.8 ps, TNS -137.8 ps (run 16, **missed** until the RTL changes) | signoff, run 14 |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +3.2 ps (FF), +9.9 ps (SS) | not routed | signoff |
| Core-domain skew | <= 80 ps (2.0 builds to 70 ps) | 74.7 ps (sign-off 72.0 ps) | not built | own, signoff |
| Port registers against the mean arrival | 30 ps (2.0 builds to 25 ps) | within 26.6 ps (sign-off 28.6 ps) | not built | own, signoff |
| Scan shift and capture at 100 MHz, 16 balanced chains | within one flop | 901 to 902 flops; 7,979 flops behind closed gates kept their bits | 16 chains of 901 to 902 flops at placement (run 16) | own |
| Memory BIST in netlist simulation | passes, and a fault raises `bist_fail` | passes | RTL runs pass (run 16) | signoff |
| SLVT share | <= 25% of instances | 0.82% | not routed | own |
| Static IR drop per rail | 3% at 1.25 times the virus power | 0.80% VDD, 0.76% VSS at 26.52 mW | not routed; SRAMs now count 1.667 mW each | signoff |
| Dispatch and completion rate under the power virus | 1 per cycle each | 1.0 and 1.0 | 1.0 and 1.0 at 1.000 ns (run 16) | signoff bench |
| Fence release | <= 12 cycles, every release without contention | 11 cycles (from the watch list only) | 17 cycles on a re-check with five queues blocked (**missed**, run 16); 11 from the watch list | signoff bench |
| Outline | 2:1, inside the chip's slot of 252.18 x 126.09 um | die 245.16 x 122.58 um | the same outline; utilization 54.4% after global placement (run 16) | signoff, own |
| Size | about 50,000 placed instances | 68,733 without taps and fill (**missed**) | not routed | signoff |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% and 100%; 100% and 95% | 99.94% and 99.74%; 30 of 30 and 19 of 20, the survivor proved to change no output (run 16) | signoff |
| DRC, LVS, routing, antennas | clean | clean | not routed | signoff |

The rest of release 1.2's figures, with those of releases 1.0 and 1.1, are in the run records of runs 09, 11 and 12.

## Status

Closed:

- Releases 1.0, 1.1 and 1.2 (runs 01 to 13).
- Release 1.2 folded into the source tree: its RTL, bench, scan benches, documents and capture constraints are the files themselves, and the 1.x levels and the stages that patched 1.x databases have left `make signoff`, `make release` and CI (the commits after 3b399dd).
- The levels of release 2.0, `jinju_hws_1ghz` and `jinju_hws_1ghz_eco`, with the modes `func`, `shift`, `capture` and `bist`, their locked limits, every constraint at 1,000 ps and each SRAM at 1.667 mW.
- The bench made fit for 1.0 GHz: each run has its own core period, and the `resets` case that outlasted the event-clearing sweep at 1.000 ns now counts core cycles (run 16).
- The unit benches brought up to the folded RTL's ports and crossing (run 16).
- The recipe for rebuilding an earlier release (run 15).
- Release 1.2's routed block timed at 1.0 ns, and the RTL plan against the 810 ps stage budget with its area budget (run 14).
- The floorplan check holds width and height to the chip's slot.

Open:

- **Setup at 1.0 GHz.** Release 1.2's RTL misses it: -75.8 ps after placement (run 16), -46.2 ps on release 1.2's routed block at 1.0 ns (run 14). The RTL changes of run 14's plan come next, and the layout goes on only once placed timing reaches -30 ps.
- **Fence release by a re-check.** With five queues blocked on five events, the fifth, which the four-entry watch list does not hold, is released by a re-check 17 cycles after the completion, against the 12-cycle bound (run 16). The row stands in `signoff/pending`, and the RTL fix comes with the changes for speed.
- **Size.** 68,733 placed cells without taps and fill in release 1.2 against the estimate of about 50,000, after the third attempt; the row stands in `signoff/pending`.
- **Release 2.0's layout, sign-off, hot-spot ECO and views** have not been run. The hot-spot ECO level keeps release 1.2's drop bar of 0.83% until the 1.0 GHz frozen map has been read.
- **Clock tree.** `flow/cts_post.tcl` still adds delay cells after the tree to pull early leaves back, which release 2.0's tree must not need (Block specification, Section 10).
- **SRAM timing and power are estimates.** The kit's SRAMs have a typical timing view only (derated by 10%) and no power model; each counts at 1.667 mW.
- **Bench time.** The bench's runs take 32 s together on an idle machine but 43 to 56 s on a loaded one, against the 40 s that sign-off asks for; the `resets` run's phase at a 100 ns core clock takes about 6 s of it.
- **Weaknesses.** The view models carry no derates. The doorbell slice sits about 100 um from its pins. The capture run checks only the flops behind closed gates. The layout tool reads full-adder chains about 20 ps slower and the core-side outputs 26 to 34 ps slower than sign-off's timer (run 14), and the plan's -30 ps target is judged by the layout tool.

## Building

The project needs the tools listed in [tools/README.rst](tools/README.rst) for synthesis, place and route, simulation and equivalence, with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Verilator, KLayout, Python 3.11, and the `signoff` command, which is the project's sign-off and judges every result.
Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make -j 2 ci` | the test command: bench, design rules, coverage and mutants through `signoff`, every unit bench, the flow through placement with its stage checks and the placed slack, the broken inputs that must stop those checks, equivalence of the placed netlist with the RTL, the early runs of both levels and the floorplan check |
| `make` | the flow from synthesis to the merged GDS and the pictures, the hot-spot ECO on the routed database (after a power and IR run of `signoff` on it for the drop map), and the hand-off views from the ECO's database in `build/views` (GDS, LEF, Liberty for SS, TT and FF, SPEF, netlist, SDC and timing reports for each of the four modes, drop maps of both rails, scan-chain order) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow to one stage; a stage reruns only when the content of its inputs changes |
| `make signoff` | `make`, then the full `signoff` run of `jinju_hws_1ghz` with the own checks and the drop maps, and that of `jinju_hws_1ghz_eco` with the hot-spot check; each run records its figures in `runs/signoff.csv` |
| `make release` | the release run of `jinju_hws_1ghz_eco` (`signoff run ... --release`), which compares its figures with the committed record, and the hot-spot check |
| `make own-checks` | the own checks alone, on the results in `build` |
| `make -j 2 endpoint-timing endpoint-tables ENDPOINTS_RELEASE=DIR` | the endpoint timing of a released routed database at this tree's constraints and at its own, in the layout tool and in OpenROAD, with the tables of run 14; `DIR` is a checkout of the release's commit with its build folder |
| `make eco`, `make signoff-eco`, `make eco-timing` | the hot-spot ECO alone, its sign-off and the hot-spot check, and the timing reports of both databases side by side |

Continuous integration runs `.ci/run`, which installs what it needs and calls `make -j 2 ci`.

## Documents

- [Block specification](doc/specification.rst): units, pipelines and budgets, clocks and resets, memories, size, floorplan, power grid, clock tree, test, power virus and hot-spot ECO, and verification, for the 1.0 GHz grade.
- [Interface specification](doc/interface.rst): ports, formats, registers, ordering, resets.
- [Design review record](doc/design_review.rst) and [integration notes](doc/integration.rst).
- [Run records](runs/runs.rst).
