# Jinju-HWS

Jinju-HWS is the multi-queue hardware work scheduler of a data-center inference accelerator, in ASAP7.
Host doorbells announce work on 64 queues, and the block fetches command packets over an AXI4 manager port, resolves fence-wait and event-signal dependencies across 512 events, walks each kernel's 3-D grid into workgroups, sends each workgroup to one of 48 compute cores with room for it, and retires kernels in queue order as their completions return.
It is one flat hardened level, `jinju_hws`, with nine SRAM macros.

![Floorplan of release 2.0's first full pass: SRAMs named, fences outlined, standard cells coloured by unit, pins on their edges](runs/jinju_hws_floorplan.png)

**Release 1.2 (commit 131372c) is the signed release**, at 900 MHz.
**main holds release 2.0 in progress**, a 1.0 GHz speed grade for a chip that pairs the block with HBM3E at 8.0 Gb/s a pin (Block specification, Section 1).
Release 2.0 is implemented again from the RTL at `clk_core` 1.000 ns, and every other target of the specification stands.
Its RTL was frozen at commit 981a922 and repaired at commit 247f75c, where the queue scheduler keeps a held kernel until it is launched, launches kernels in order and drops a stopped queue's waiting fetches (Block specification, Section 13).
The layout and sign-off figures below are still those of the RTL before the repair: its first full pass, `make signoff` of a clean checkout of commit e60927e (run 20), met setup in every mode at SS with +56.6 ps and hold at FF with +5.7 ps, and passed DRC, LVS, routing, electrical, clocks, drop, crossings and equivalence.
The repaired RTL passes the bench (16 of 16, with the `events` run) and coverage through `signoff`, and places at +35.7 ps at SS in the layout tool; its full pass has not been recorded yet.
Release 2.0 is **not signed off**: the port registers' window misses the own check, one hot tile is left after the hot-spot ECO, and the size estimate stays missed.
Each of these stands in `signoff/pending`, and the list under Status gives them.
The release 2.0 figures below come from runs 18 to 20 on commits 981a922 (RTL) to e60927e (flow) and run 23 on commit 2c24e60 (hot-spot bars), and `.ci/run` passed on clean checkouts of commit c442e3a in 5 min 32 s (run 21) and of commit d05920a in 6 min 3 s.

The picture above and the routed layout in [runs/jinju_hws_layout.png](runs/jinju_hws_layout.png) are release 2.0's routed layout of run 20, and the drop maps [runs/jinju_hws_ir_vdd.png](runs/jinju_hws_ir_vdd.png) and [runs/jinju_hws_ir_vss.png](runs/jinju_hws_ir_vss.png) are its frozen level's.
The layout after release 2.0's hot-spot ECO of run 23 is in [runs/jinju_hws_eco_layout.png](runs/jinju_hws_eco_layout.png) with its drop maps beside it, and release 1.2's functional ECO's new cells and changed nets in [runs/jinju_hws_feco_layout.png](runs/jinju_hws_feco_layout.png).

## Releases

Each release below was signed off from a clean checkout of its commit ([run records](runs/runs.rst)).

| Release | Commit | Clock | Levels | Setup at SS (func) | Hold FF / SS | Drop VDD / VSS | Placed cells | Runs |
|---|---|---|---|---|---|---|---|---|
| 1.0 | b6d8507 | 900 MHz | `jinju_hws`, `jinju_hws_eco` | +102.8 ps | +5.9 / +20.0 ps | 1.09% / 0.94% | 78,502 | 07 to 09 |
| 1.1 | bb15d8f | 900 MHz | `jinju_hws`, `jinju_hws_eco` | +63.0 ps | +3.2 / +12.5 ps | 0.80% / 0.76% | 68,821 | 10, 11 |
| 1.2 | 131372c | 900 MHz | `jinju_hws`, `jinju_hws_eco`, `jinju_hws_feco` | +64.8 ps | +3.2 / +9.9 ps | 0.80% / 0.76% | 68,733 | 12, 13 |
| 2.0 | main, in progress (RTL 981a922) | 1.0 GHz | `jinju_hws_1ghz`, `jinju_hws_1ghz_eco` | +56.6 ps (not signed off) | +5.7 / +16.3 ps | 0.92% / 0.82% | 70,261 | 14 to 23 |

An earlier release is rebuilt from a checkout of its commit on its own, since that checkout holds the bench, the model and the limits that the release was signed against.
With no lock beside the checkout, sign-off's lock check reads not applicable, and `make signoff` and `make release` then rebuild and judge the release as before.
Run 15 tried this on commit 131372c: `signoff run --only lock,design,bench` gave lock not applicable, design 14 of 14 and bench 16 of 16 at both `jinju_hws_feco` and `jinju_hws`.

## Targets and results

The table sets the specification's targets against release 1.2 as signed (run 12, at 1.111 ns) and against release 2.0's first full pass (run 20, at 1.000 ns, from a clean checkout of commit e60927e) unless another run is named.
"signoff" is the sign-off command, "own" one of the project's own checks.

| Target | Limit | Release 1.2 (run 12) | Release 2.0 (run 20) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns (1.2), 1.000 ns (2.0), slack >= 0 | +64.8 ps (func, bist), +203.3 ps (shift, capture) | +56.6 ps (func, bist), +75.0 ps (shift, capture); placed +12.6 ps in the layout tool (run 18) | signoff |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +3.2 ps (FF), +9.9 ps (SS) | +5.7 ps (FF), +16.3 ps (SS); +6.0 ps in the layout tool after the tree | signoff |
| Core-domain skew | <= 80 ps (2.0 builds to 70 ps) | 74.7 ps (sign-off 72.0 ps) | 71.8 ps (sign-off 71.4 ps), over the 70 ps build target | own, signoff |
| Port registers against the mean arrival | 30 ps (2.0 builds to 25 ps) | within 26.6 ps (sign-off 28.6 ps) | within 36.4 ps (**missed**; sign-off 36.3 ps against its 50 ps) | own, signoff |
| Scan shift and capture at 100 MHz, 16 balanced chains | within one flop | 901 to 902 flops; 7,979 flops behind closed gates kept their bits | 897 to 898 flops; 8,467 flops behind closed gates kept their bits | own |
| Memory BIST in netlist simulation | passes, and a fault raises `bist_fail` | passes | passes on both netlists | signoff |
| SLVT share | <= 25% of instances | 0.82% | 1.52% | own |
| Static IR drop per rail | 3% at 1.25 times the virus power | 0.80% VDD, 0.76% VSS at 26.52 mW | 0.92% VDD, 0.82% VSS at 29.58 mW, with each SRAM at 1.667 mW; 0.86% and 0.82% after the hot-spot ECO, one hot tile left (run 23) | signoff, own |
| Dispatch and completion rate under the power virus | 1 per cycle each | 1.0 and 1.0 | 1.0 and 1.0 | signoff bench |
| Fence release | <= 12 cycles, every release without contention | 11 cycles (from the watch list only) | 11 from the watch list and 12 by the announced re-check, with five queues blocked, at 0.997, 1.000 and 1.111 ns | signoff bench |
| Outline | 2:1, inside the chip's slot of 252.18 x 126.09 um | die 245.16 x 122.58 um | the same outline; utilization 54.7% after global placement | signoff, own |
| Size | about 50,000 placed instances | 68,733 without taps and fill (**missed**) | 70,261 without taps and fill (**missed**) | signoff |
| Coverage, mutants | 90%; 85% and 70% | 100% and 100%; 100% and 95% | **not scored**: both stop at the `events` run's locked case | signoff |
| DRC, LVS, routing, antennas | clean | clean | clean (the kit has no antenna rules) | signoff |

The rest of release 1.2's figures, with those of releases 1.0 and 1.1, are in the run records of runs 09, 11 and 12.

## Status

Closed:

- Releases 1.0, 1.1 and 1.2 (runs 01 to 13).
- Release 1.2 folded into the source tree: its RTL, bench, scan benches, documents and capture constraints are the files themselves, and the 1.x levels and the stages that patched 1.x databases have left `make signoff`, `make release` and CI (the commits after 3b399dd).
- The levels of release 2.0, `jinju_hws_1ghz` and `jinju_hws_1ghz_eco`, with the modes `func`, `shift`, `capture` and `bist`, their locked limits, every constraint at 1,000 ps and each SRAM at 1.667 mW.
- The bench made fit for 1.0 GHz and locked (run 16), and the unit benches on the new RTL (run 18).
- The recipe for rebuilding an earlier release (run 15).
- Release 1.2's routed block timed at 1.0 ns, and the RTL plan against the 810 ps stage budget with its area budget (run 14).
- **The RTL for 1.0 GHz** (run 18): the long paths of run 14's groups rewritten with explicit levels, the pick loop with both winner masks out of it, the port-edge reset flops placed beside their ports, and the announced re-check. Placed timing is +12.6 ps at SS in the layout tool against the -30 ps that the layout needed, with no endpoint below 0 (184 below 0 in run 14).
- **Fence release within 12 cycles** by the re-check too: the fifth of five blocked queues is released in 12 cycles, against 17 before, at all three bench periods (run 18).
- **Setup and hold at 1.0 GHz** after routing, in every mode and corner (run 20), with hold at FF repaired to +6.0 ps in the layout tool's reading and no delay cell after the clock tree.
- **The first full pass**: `make signoff` of a clean checkout ran both levels, the own checks, the hot-spot ECO and the views to the end (run 20). Every miss is in `signoff/pending`.
- **RTL freeze of release 2.0** at commit 981a922, and the queue scheduler's repair at commit 247f75c: a held kernel is kept until launched, kernels reach the grid in launch order, and a stopped queue's fetches that wait in the scheduler are dropped with the read index rewound. The unit bench `hws_front_order_tb` gives 0 of 6 on the frozen RTL and 6 of 6 on the repaired one.
- **The `events` run** on the updated locked bench, which bounds the timed re-check release alone at 12 cycles; its exemption and those of coverage, the mutant check and both netlists have left `signoff/pending`.
- **The reset exceptions** name the four port-edge reset flops with the reason they are safe (their D input stays 0 for two edges after the release), and the removal cut covers only the eight clear pins of the synchronizers and those flops.
- The doorbell slice within 20 um of its pins (5.1 um), with the floorplan check holding it there.

Open:

- **The full pass of the repaired RTL** (commit 247f75c) through layout, both sign-off levels, the hot-spot ECO and the views, and sign-off's mutant check on it.
- **Port registers' window.** 36.4 ps against 30 ps in the own check (sign-off's reading 36.3 ps passes its 50 ps), set by a leaf of `u_disp.desc_reg` bits beside the south pins that the tree builder drives early; three attempts after the tree missed it (run 22). Core skew is 71.8 ps, inside 80 ps but over the 70 ps that release 2.0 builds to. The row `clock_skew` stands in `signoff/pending`.
- **Hot-spot ECO.** The bars now come from run 20's frozen map (weak-node bar 0.71%, ECO drop bar 0.93%; Block specification, Section 12). The ECO of run 23 clears three of the four hot tiles and brings the worst node from 0.922% to 0.861%, within its 0.93% goal, but `u_pktbuf_hi` stays at 0.718% against 0.71%, so the hot-spot check fails on one tile; the row `hot_spots` stands in `signoff/pending`.
- **Size.** 70,261 placed cells without taps and fill against the estimate of about 50,000; the row stands in `signoff/pending`.
- **SRAM timing and power are estimates.** The kit's SRAMs have a typical timing view only (derated by 10%) and no power model; each counts at 1.667 mW.
- **Bench time.** The bench's runs took 29.3 s in run 20, against the 40 s that sign-off asks for, but have taken 43 to 56 s on a loaded machine.
- **Weaknesses.** The view models carry no derates; the integration notes, Section 2, state the 0.95 and 1.05 that the chip's timing must apply to them. The capture run checks only the flops behind closed gates. The layout tool reads full-adder chains about 20 ps slower and the core-side outputs 26 to 34 ps slower than sign-off's timer (run 14). Leaf moves after the tree reach only ungated registers. The floorplan check runs in CI but not in `make signoff`. Held kernels of several queues that wait for launch space at the same time go in queue-number order, not in the order of their release (Interface Specification, Section 4.1). A read that already waits in the AXI4 read-address slice when its queue stops is still issued, however long `m_axi_arready` stays low.

## Building

The project needs the tools listed in [tools/README.rst](tools/README.rst) for synthesis, place and route, simulation and equivalence, with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Verilator, KLayout, Python 3.11, and the `signoff` command, which is the project's sign-off and judges every result.
Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make -j 2 ci` | the test command: bench, design rules, coverage and mutants through `signoff`, every unit bench, the flow through placement with its stage checks, the placed slack and the placed endpoints by path group, the broken inputs that must stop those checks, equivalence of the placed netlist with the RTL, the early runs of both levels and the floorplan check |
| `make` | the flow from synthesis to the merged GDS and the pictures, the hot-spot ECO on the routed database (after a power and IR run of `signoff` on it for the drop map), and the hand-off views from the ECO's database in `build/views` (GDS, LEF, Liberty for SS, TT and FF, SPEF, netlist, SDC and timing reports for each of the four modes, drop maps of both rails, scan-chain order) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow to one stage; a stage reruns only when the content of its inputs changes |
| `make signoff` | `make`, then the full `signoff` run of `jinju_hws_1ghz` with the own checks and the drop maps, and that of `jinju_hws_1ghz_eco` with the hot-spot check; each run records its figures in `runs/signoff.csv` |
| `make release` | the release run of `jinju_hws_1ghz_eco` (`signoff run ... --release`), which compares its figures with the committed record, and the hot-spot check |
| `make own-checks` | the own checks alone, on the results in `build` |
| `make placed-endpoints`, `make cts-skew` | the placed (or any stage's) endpoints by run 14's path groups, and the clock tree's skew before routing |
| `make -j 2 endpoint-timing endpoint-tables ENDPOINTS_RELEASE=DIR` | the endpoint timing of a released routed database at this tree's constraints and at its own, in the layout tool and in OpenROAD, with the tables of run 14; `DIR` is a checkout of the release's commit with its build folder |
| `make eco`, `make signoff-eco`, `make eco-timing` | the hot-spot ECO alone, its sign-off and the hot-spot check, and the timing reports of both databases side by side |

Continuous integration runs `.ci/run`, which installs what it needs and calls `make -j 2 ci`.

## Documents

- [Block specification](doc/specification.rst): units, pipelines and budgets, clocks and resets, memories, size, floorplan, power grid, clock tree, test, power virus and hot-spot ECO, and verification, for the 1.0 GHz grade.
- [Interface specification](doc/interface.rst): ports, formats, registers, ordering, resets.
- [Design review record](doc/design_review.rst) and [integration notes](doc/integration.rst).
- [Run records](runs/runs.rst).
