# Jinju-HWS

Jinju-HWS is the multi-queue hardware work scheduler of a data-center inference accelerator, in ASAP7.
Host doorbells announce work on 64 queues, and the block fetches command packets over an AXI4 manager port, resolves fence-wait and event-signal dependencies across 512 events, walks each kernel's 3-D grid into workgroups, sends each workgroup to one of 48 compute cores with room for it, and retires kernels in queue order as their completions return.
It is one flat hardened level, `jinju_hws`, with nine SRAM macros.

![Floorplan of release 2.0's full pass of run 33: SRAMs named, fences outlined, standard cells coloured by unit, pins on their edges](runs/jinju_hws_floorplan.png)

**Release 1.2 (commit 131372c) is the signed release**, at 900 MHz.
**main holds release 2.0 in progress**, a 1.0 GHz speed grade for a chip that pairs the block with HBM3E at 8.0 Gb/s a pin (Block specification, Section 1).
Release 2.0 is implemented again from the RTL at `clk_core` 1.000 ns, and every other target of the specification stands.
Its RTL was frozen at commit 981a922 and changed twice since: at commit 247f75c the queue scheduler keeps a held kernel until it is launched, launches kernels in order and drops a stopped queue's waiting fetches, and at commits d2b7aa6 and 0d160ee it launches held kernels in the order of their queues' release (Block specification, Section 13).
That RTL took utilization over the 54 +- 2% within which release 1.2's outline was kept, so the outline was derived again at 54% inside the chip's slot (die 250.02 x 125.01 um, commit 5a28cb5).
Since commits 38ead14 to 8121e07 the routing stage draws M5 straps that placement and the clock tree do not see, pads hold at global routing only where it misses, and repairs hold again on the extracted routed design (Block specification, Sections 9 and 10).
The full pass of that design, a clean checkout of commit 8121e07 run as `make signoff` runs it, with the ECO level run again on commit 46c8034, which only removes rows from `signoff/pending` (run 33), gives **SIGNOFF PASS at `jinju_hws_1ghz`** with setup in every mode at SS (+20.0 ps), hold at FF (+3.7 ps), the core skew goal met (64.5 ps), coverage of 99.7% and 98.9% and 30 of 30 and 19 of 20 mutants caught, and it passes DRC, LVS, routing, electrical, clocks, drop, crossings and equivalence.
Its hot-spot ECO level, `jinju_hws_1ghz_eco`, from which the views come, gives **SIGNOFF PASS** too: 29 checks pass, among them frozen 16 of 16, setup +21.9 ps, hold at FF +3.7 ps, the core skew goal (63.1 ps) and the ECO's drop goal (0.869% against 0.93%).
The hot-spot check passes after the ECO, with no hot tile left (`u_pktbuf_hi` 0.698% against 0.71%).
Release 2.0 is **not signed off**: no release run has been made, and the size estimate stays missed (72,554 placed cells against about 50,000), which stands in `signoff/pending`; the list under Status gives what is open.
The release 2.0 figures below come from run 33 unless another run is named, and `.ci/run` passed on clean checkouts of commit 8121e07 in 18 min 2 s, beside the sign-off runs of run 33, and of commit 466e0e6, which adds only records, in 15 min 23 s (run 34).

The picture above and the routed layout in [runs/jinju_hws_layout.png](runs/jinju_hws_layout.png) are release 2.0's routed layout of run 33, and the drop maps [runs/jinju_hws_ir_vdd.png](runs/jinju_hws_ir_vdd.png) and [runs/jinju_hws_ir_vss.png](runs/jinju_hws_ir_vss.png) are its frozen level's.
The layout after release 2.0's hot-spot ECO of run 33 is in [runs/jinju_hws_eco_layout.png](runs/jinju_hws_eco_layout.png) with its drop maps beside it, and release 1.2's functional ECO's new cells and changed nets in [runs/jinju_hws_feco_layout.png](runs/jinju_hws_feco_layout.png).

## Releases

Each release below was signed off from a clean checkout of its commit ([run records](runs/runs.rst)).

| Release | Commit | Clock | Levels | Setup at SS (func) | Hold FF / SS | Drop VDD / VSS | Placed cells | Runs |
|---|---|---|---|---|---|---|---|---|
| 1.0 | b6d8507 | 900 MHz | `jinju_hws`, `jinju_hws_eco` | +102.8 ps | +5.9 / +20.0 ps | 1.09% / 0.94% | 78,502 | 07 to 09 |
| 1.1 | bb15d8f | 900 MHz | `jinju_hws`, `jinju_hws_eco` | +63.0 ps | +3.2 / +12.5 ps | 0.80% / 0.76% | 68,821 | 10, 11 |
| 1.2 | 131372c | 900 MHz | `jinju_hws`, `jinju_hws_eco`, `jinju_hws_feco` | +64.8 ps | +3.2 / +9.9 ps | 0.80% / 0.76% | 68,733 | 12, 13 |
| 2.0 | main, in progress (RTL 0d160ee, outline 5a28cb5, layout 8121e07) | 1.0 GHz | `jinju_hws_1ghz`, `jinju_hws_1ghz_eco` | +20.0 ps (not released) | +3.7 ps / +9.1 ps | 0.95% / 0.84% | 72,554 | 14 to 34 |

An earlier release is rebuilt from a checkout of its commit on its own, since that checkout holds the bench, the model and the limits that the release was signed against.
With no lock beside the checkout, sign-off's lock check reads not applicable, and `make signoff` and `make release` then rebuild and judge the release as before.
Run 15 tried this on commit 131372c: `signoff run --only lock,design,bench` gave lock not applicable, design 14 of 14 and bench 16 of 16 at both `jinju_hws_feco` and `jinju_hws`.

## Targets and results

The table sets the specification's targets against release 1.2 as signed (run 12, at 1.111 ns) and against release 2.0's full pass on the release-order RTL, the derived outline and the routing stage of commit 8121e07 (run 33, at 1.000 ns, from a clean checkout) unless another run is named.
"signoff" is the sign-off command, "own" one of the project's own checks.

| Target | Limit | Release 1.2 (run 12) | Release 2.0 (run 33) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns (1.2), 1.000 ns (2.0), slack >= 0 | +64.8 ps (func, bist), +203.3 ps (shift, capture) | +20.0 ps (func, bist), +75.5 ps (shift, capture); placed -6.5 ps in the layout tool | signoff |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +3.2 ps (FF), +9.9 ps (SS) | +3.7 ps (FF), +9.1 ps (SS); +3.7 ps (FF) and +10.0 ps (SS) after the hot-spot ECO; +3.2 ps in the layout tool on the extracted routed design | signoff |
| Core-domain skew | <= 80 ps (2.0 builds to 70 ps) | 74.7 ps (sign-off 72.0 ps) | 65.4 ps (sign-off 64.5 ps); 90.2 ps in run 25 | own, signoff |
| Port registers against the mean arrival | 30 ps (2.0 builds to 25 ps) | within 26.6 ps (sign-off 28.6 ps) | within 21.7 ps (sign-off 21.0 ps against its 50 ps); 36.1 ps in run 25 | own, signoff |
| Scan shift and capture at 100 MHz, 16 balanced chains | within one flop | 901 to 902 flops; 7,979 flops behind closed gates kept their bits | 923 to 924 flops; 9,005 flops behind closed gates kept their bits | own |
| Memory BIST in netlist simulation | passes, and a fault raises `bist_fail` | passes | passes on both netlists | signoff |
| SLVT share | <= 25% of instances | 0.82% | 1.52% | own |
| Static IR drop per rail | 3% at 1.25 times the virus power | 0.80% VDD, 0.76% VSS at 26.52 mW | 0.95% VDD, 0.84% VSS at 29.97 mW, with each SRAM at 1.667 mW; 0.869% and 0.837% after the hot-spot ECO, against its bar of 0.93%, no hot tile left | signoff, own |
| Dispatch and completion rate under the power virus | 1 per cycle each | 1.0 and 1.0 | 1.0 and 1.0 | signoff bench |
| Fence release | <= 12 cycles, every release without contention | 11 cycles (from the watch list only) | 11 from the watch list and 12 by the announced re-check, with five queues blocked, at 0.997, 1.000 and 1.111 ns | signoff bench |
| Outline | 2:1, inside the chip's slot of 252.18 x 126.09 um | die 245.16 x 122.58 um | die 250.02 x 125.01 um, derived again at 54% for the release-order RTL; utilization 54.1% after placement | signoff, own |
| Size | about 50,000 placed instances | 68,733 without taps and fill (**missed**) | 72,554 without taps and fill (**missed**; run 25: 72,908, run 28: 74,255) | signoff |
| Coverage, mutants | 90%; 85% and 70% | 100% and 100%; 100% and 95% | 99.7% and 98.9%; 100% and 95% with the extra testbench (99.5%, 98.1%, 86.7% and 80.0% with the top-level bench alone) | signoff |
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
- The doorbell slice within 20 um of its pins (6.1 um in run 28), with its fence kept through the placement's legalization and the floorplan check holding it there.
- **The full pass of the repaired RTL** (run 25): SIGNOFF PASS at `jinju_hws_1ghz`, 28 checks passed, with coverage and the mutant check scored on both testbenches; the extra testbench `tb/extra/jinju_hws_extra_tb.sv` catches the seven survivors that the top-level bench left, and the eighth, `u_doorbell.doorbell_valid` stuck at 1, changes no output (`tests/mutants/doorbell_valid_high.case`).
- **Specification corrections**: fence-release contention, ring drops in a core reset, the watch-list entry rule, launch order, stops, the register rules and the core reset's edges (Interface Specification, Sections 4 to 7; Block specification, Sections 2 and 5).
- **Launch in release order** (commits d2b7aa6 and 0d160ee): held kernels that wait for launch space go in the order of their queues' release, and those released in the same cycle in queue-number order, whichever path released them. The unit bench `hws_release_order_tb` gives 35 of 64 on the RTL before and 64 of 64 after.
- **Clock skew** (commits 201e79c and 5a28cb5): after the clock cells reach their strap feeds, every leaf buffer or clock gate whose registers arrive more than 30 ps early, or whose earliest port register arrives more than 20 ps early, gets a clock buffer of its own. In run 28 the own check read a core skew of 64.1 ps and port registers within 21.3 ps of the mean (run 25: 90.2 and 36.1 ps), and sign-off's goal on the core skew passed at both levels (64.2 ps); run 33 reads 65.4 ps in the own check and 64.5 ps in sign-off.
- **Outline derived again** at 54% for the release-order RTL (commit 5a28cb5), which took utilization to 56.3% on release 1.2's outline: die 250.02 x 125.01 um inside the slot, utilization 54.1% after placement.
- **The full pass of the release-order RTL** (run 28): SIGNOFF PASS at `jinju_hws_1ghz`, 28 checks passed.
- **Hold on extracted wires** (commits 38ead14 and 9a5dfd8): after detailed routing, hold is repaired again on the extracted design to 3 ps with the changed nets routed again, and the stage fails on any hold miss or router marker left. Sign-off reads hold at FF at +3.7 ps at `jinju_hws_1ghz` and +3.7 ps at `jinju_hws_1ghz_eco` (run 28: +0.1 ps and -0.2 ps on a `clk_ring` to `clk_core` path). The layout tool's extraction reads those paths up to 6 ps worse than sign-off's, on the safe side.
- **Hold cells and size** (commit 38ead14): global routing's hold repair takes on only the ends that miss its margin instead of padding every end that meets it narrowly, which took 1,786 hold buffers on run 28's tree. Run 33 has 1,821 hold cells (run 28: 3,457) and 72,554 placed cells (run 28: 74,255, run 25: 72,908); the size estimate stays missed (Open).
- **Drop at the ECO level and the hot tile** (commits 9a5dfd8, eddd119, b6db51a and 8121e07): global routing draws the left-out M5 pair at the row end of four pin channels and M5 pairs at half pitch over the two packet buffers, after placement and the tree, and the hot-spot ECO reaches 20 um around a hot tile. The frozen map's worst node falls from 1.156% to 0.952%, and after the ECO the worst node reads 0.869% against the bar of 0.93% and the hot-spot check passes with no tile left, `u_pktbuf_hi` at 0.698% (run 25: 0.721%, run 28: 0.735%). Placement and the clock tree are the same as in run 28.
- **The full pass of the routing-stage changes** (run 33): SIGNOFF PASS at `jinju_hws_1ghz`, 28 checks passed, and SIGNOFF PASS at `jinju_hws_1ghz_eco`, 29 checks passed, with the hot-spot check passing.

Open:

- **Release run.** `make release` has not been run on release 2.0.
- **Size.** 72,554 placed cells without taps and fill against the estimate of about 50,000 (run 25: 72,908, run 28: 74,255); the launch in release order adds 1,356 cells in synthesis, mostly the 384 flops of the per-queue release values, their 64 clock gates and compares, and 14,777 registers, each a scan flop, hold the count up. The row stands in `signoff/pending`.
- **SRAM timing and power are estimates.** The kit's SRAMs have a typical timing view only (derated by 10%) and no power model; each counts at 1.667 mW.
- **Bench time.** The top-level bench's runs took 57.6 s in run 33 (run 28: 53.5 s) against the 40 s that sign-off asks for, on a machine loaded with the other sign-off level, and the extra testbench adds about 10 s.
- **Weaknesses.** The view models carry no derates; the integration notes, Section 2, state the 0.95 and 1.05 that the chip's timing must apply to them. The capture run checks only the flops behind closed gates. The layout tool reads full-adder chains about 20 ps slower and the core-side outputs 26 to 34 ps slower than sign-off's timer (run 14). Leaf moves after the tree reach only ungated registers. The floorplan check runs in CI but not in `make signoff`. A read that already waits in the AXI4 read-address slice when its queue stops is still issued, however long `m_axi_arready` stays low. The launch port's term for a kernel that begins to wait at a met fence check can never be set, because the parser keeps the fence until the check answers and the dispatch behind it counts at the end of its parse; its 64-bit AND and OR stand in the netlist. Setup at SS reads +20.0 ps in run 33 against +36.9 ps in run 28, since the routing stage's repairs changed; the paths were not traced further. The layout tool's extraction reads the `clk_core` port net about 8 ps slower than sign-off's.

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
