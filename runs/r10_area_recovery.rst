.. ------------------------------------------------------------------
.. r10_area_recovery.rst  Area recovery in the scheduler and retire unit
.. ------------------------------------------------------------------

=================================================================
Run 10: area recovery in the queue scheduler and the retire unit
=================================================================

Release 1.0 missed one target, the size: 78,502 placed cells without taps and fill against the estimate of about 50,000.
Run 10 measures where the cells of the queue scheduler and the retire unit come from, changes the RTL of both units where the breakdown shows cells that serve no function, and freezes the RTL again.

1 Where the cells are
=====================

``make unit-cells`` synthesizes each unit alone with the flow's libraries, bars and register policy, and ``scripts/cell_breakdown.py`` sorts the cells of the flat netlist by what they implement.
A register's own cone is the set of cells whose every load lies in that cone or on the register's D pin; a cell in it with a reset input counts as reset gating, the rest as the load enable and next state.
The kit's scan flop has only an inverted output, so a register whose true value is needed takes an output inverter.
The table below gives both units at release 1.0 (commit b6d8507).

.. table:: Cells of the two units at release 1.0, each synthesized alone

   ============================================  ==============  ==============
   Class                                         ``hws_qsched``  ``hws_retire``
   ============================================  ==============  ==============
   Registers                                     3,791           5,011
   Clock gates                                   70              175
   Output inverters on the registers' QN         3,276           3,617
   Reset gating in a register's own cone         2,052           2,197
   Load enable and next state, own cone          6,285           4,262
   Read multiplexers over the arrays             2,561           2,058
   Comparators                                   3               24
   Other (decoders, arithmetic, control)         3,254           2,718
   Total                                         21,292          20,062
   ============================================  ==============  ==============

The widest banks decide what to change.
In the retire unit, the per-slot table (128 slots of a 7-bit next pointer, a 6-bit queue and a 9-bit event, 2,816 bits) had one gate per slot that opened for the slot's own append and for the append that links behind it, so every bit kept a hold multiplexer and a reset gate, 2,816 cells of own cone, and the multiplexer's feedback needed an output inverter per bit.
The tail pointers (448 bits, one gate per pair of queues) and the response ring (96 bits, one gate per half) had the same shape.
In the scheduler, one gate per queue opened for five kinds of event, so the read index, wait event, held slot, error code and control bits (2,240 bits) all kept hold multiplexers and resets.
The per-queue comparators of the pending flag and the wake match (about 2,100 cells), the configuration status read (about 1,000) and the round-robin picks serve the function and stay.

Release 1.0's placed design by origin is in the Block specification, Section 7: 53,740 cells of logic, 15,266 registers, latches and clock gates, 4,031 repair buffers, 2,848 hold buffers, 1,377 clock-tree cells, 1,196 port buffers and 44 lockup latches and tie cells.
Registers and logic of the two units are two fifths of it.

2 Changes
=========

Each bank now sits behind a gate that opens only for the events that write it, so every gated edge loads the bank and no bit needs a hold multiplexer, and data registers whose every reader is qualified by a reset valid bit lose their reset (Block specification, Section 5.2).
The registers that the round-robin masks load from every cycle, ``pick_queue`` and ``ctx_recheck_queue``, keep their reset.
No function, queue, slot, core or check was cut, and no port changed.
No state was moved from flops into a memory, since that is a change of the architecture that needs a port schedule of the macro at the full rate, a new pass through the fence-release budget and a review, and this release does not attempt it.

.. table:: Changes and their gains, each unit alone

   ========================================================================  ===========
   Change                                                                    Cells saved
   ========================================================================  ===========
   Retire: slot table behind a fill gate and a link gate per slot, no reset  5,344
   Retire: a tail gate per queue, a gate per response-ring entry, no reset   about 1,000
   on the write-back entries, write registers and pipeline data
   Scheduler: wait event behind its own gate per queue, no reset             1,095 to 1,221
   Scheduler: held slot behind its own gate per queue, no reset              941 to 1,027
   Scheduler: read index behind its own gate (source multiplexer only)       750 to 949
   Scheduler: watch entries behind a take gate and a slot gate, no reset     677 to 867
   Scheduler: error code, control bits, fetch output and spare registers,    about 1,200
   re-check, check in flight and pick behind their own gates
   ========================================================================  ===========

The scheduler's gains are the cells that reverting each change alone adds back, measured against two near-equal bases; synthesis is not additive, so a single gain carries about 150 cells of uncertainty.
A clock gate on ``choice_onehot`` (+12 cells), a gate of its own for the skip flag (+21) and one for the launch register (+65) were tried and dropped.

.. table:: Cells of the two units after the changes, each synthesized alone

   ============================================  ==============  ==============
   Class                                         ``hws_qsched``  ``hws_retire``
   ============================================  ==============  ==============
   Registers                                     3,785           5,011
   Clock gates                                   399             349
   Output inverters on the registers' QN         1,264           735
   Reset gating in a register's own cone         1,071           693
   Load enable and next state, own cone          5,263           2,553
   Read multiplexers over the arrays             2,417           2,073
   Comparators                                   59              25
   Other (decoders, arithmetic, control)         2,736           1,813
   Total                                         16,994          13,252
   ============================================  ==============  ==============

The scheduler loses six registers, because the re-check tag was always equal to the re-check's queue register and is now taken from it.
The whole block synthesized flat goes from 69,196 cells to 58,439 (14,438 and 14,432 registers).

Each change ran through the locked bench before it was kept: the 12 runs in sign-off's simulator (``--only lock,design,bench``, figures equal to release 1.0: dispatch and completion 1.0 per cycle, fence release 11 cycles), the same 12 runs from X in the four-state simulator (``make bench-four-state``), every unit bench, and the check that no control output is unknown after reset (``make own-reset-x``).
``make bench-four-state`` was seen to fail on a bad input: with the reset taken off ``pick_queue`` and ``pick_mask``, the ``workload`` and ``fence`` runs fail.
The scheduler was also run in lockstep beside release 1.0's scheduler, every output compared each cycle (data outputs while their valid is set): 0 mismatches over 279,928 cycles of the 12 runs and 45,768 of its unit bench.

The fetch request data of the scheduler and the retire unit's release, free-slot and fence-write data are unknown after reset until first loaded, while their valid outputs are low.
In test mode every gate is open, so the banks without a hold multiplexer load on every capture edge.

3 The new freeze
================

The command's checks on the RTL of commit 3e7089a (``--only lock,design,bench,coverage,mutants``, four jobs):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 730 s

Coverage is 100% of 1,682 lines and 100% of 763 branches (release 1.0: 100% and 99.5%).
The mutant check caught 28 of 30 in the whole draw and 17 of 20 in the control draw (93% and 85%, against 85% and 70%).
Five mutants survive.

.. table:: Surviving mutants

   ======  ==============================================================  ==============================================
   Number  Change                                                          Outcome
   ======  ==============================================================  ==============================================
   0       ``take_byte`` at 1 in the ring node's command bit               proved to change no output while ``clk_core``
                                                                           rises twice per ``clk_ring`` period
                                                                           (``tests/mutants``, case ``cfg_ring_take_byte``)
   94      doorbell valid register at 1                                    proved to change no output (case
                                                                           ``doorbell_valid_high``)
   16      test enable at 0 on one tail-pointer clock gate                 changes only test mode; listed, caught by a
                                                                           scan shift through the RTL
   96      one slot's link gate opens without an append                    listed; caught by a run that leaves a queue's
                                                                           tail pointer stale while its slot is reused as
                                                                           a middle entry of another queue's list
   112     the dependency tracker's ring access reads the even bank's      listed; caught by a ring access to an odd event
           busy flag for an odd event                                      on the cycle of an increment write to it
   ======  ==============================================================  ==============================================

The bench is locked during this work, so the three listed survivors stand in ``signoff/pending`` with the case that would catch each.

4 Outline and floorplan
=======================

The floorplan sizes the core from each netlist at 54% after global placement, and the outline was fixed again from the first placement of the frozen RTL: 438 rows of 4,380 sites, a core of 236.52 x 118.26 um and a die of 245.16 x 122.58 um (30,052 um\ :sup:`2`, 5.5% smaller than release 1.0's), at 54.2% after global placement (``make own-utilization``).
SRAM positions are derived in um from the macros and their pin channels (Block specification, Section 8).

Left free, the placer put the retire unit's logic in the north-west, about 130 um from its memories and the completion pins, and release 1.0's ring region was nearly empty because the placer keeps every cell that is not a member out of any region, whatever its type.
Four fences now hold the ring node, the retire unit, the occupancy array with the dispatch registers, and the scheduler, and are released before detailed placement.
The table gives global placement before and after, each on its own RTL, and the variants tried on the release 1.0 RTL while the fences were laid out are listed after it.

.. table:: Global placement, release 1.0 and release 1.1

   =======================================  ========================  =================================
   Figure                                   Release 1.0               Release 1.1
   =======================================  ========================  =================================
   Wire length (half perimeter)             487,535 um                498,940 um
   Worst setup at SS at global placement    +47.4 ps (retire unit)    +40.7 ps (parser to u_kdesc_lo)
   Retire logic to its memories             about 130 um              beside them (fence)
   =======================================  ========================  =================================

On the release 1.0 RTL the same floorplan scripts gave 582,041 um of wire at global placement against 487,535 um, because the larger scheduler's fence became a band across the north around the packet buffers.
Without the scheduler fence it was 533,740 um, but setup fell to -12.4 ps after repair, and a doorbell fence raised congestion to 1,417 gcells.
On the release 1.1 RTL the wire length at global placement is 2.3% above release 1.0's.
The doorbell slice still settles about 100 um west of its pins, which the specification states.

The bump pattern keeps every pad on the die and picks its origin so that no SRAM and no clock port lies at a rail's farthest point: two rows of five bumps, where release 1.0 had 15 bumps with two SRAMs at farthest points.

5 Clock tree
============

Every clock cell now stands within 1.0 um of an M5 strap pair's via stacks (Block specification, Section 10).
On the frozen RTL 785 of 2,022 clock cells moved, 0.91 um on average.
The clock-cell placement first treated every region as closed to other cells, which had pushed an SRAM clock buffer 53 um away once the fences' groups were released; it now skips regions without a group.

With the fences the tree builder reported that the rows had little room left, and reached some leaves beside the south port buffers by a shorter path: core skew 75.1 ps and port registers 41.1 ps from the mean at SS, against the specification's 80 and 30 ps (own check failing).
Limits of 30, 50 and 70 ps on the tree's skew gave the same tree.
After the tree, each leaf whose registers arrive more than 20 ps ahead of the mean now takes BUFx4 cells at its input: 39 leaves take one each, the core skew is 70.9 ps and the port registers lie within 26.0 ps (own check passing).
That costs setup: the early leaves had lent time to the dispatch outputs, and the worst setup at the global-route gate fell from +62.6 to +36.9 ps.
The 399 and 349 clock gates of the two units are balanced by the tree builder with the rest.

6 Timing
========

Sign-off's worst setup slack at SS fell from +102.8 ps in release 1.0 to +63.0 ps, and hold at FF from +5.9 to +3.1 ps.
The worst setup paths now run in the scheduler, from the re-check's wait register to the fence-release register (``recheck_wait`` to ``after_fence``, +63.0 ps), and in the parser's slot allocation (+66.3 ps).
``make eco-timing`` writes the hand-off view's timing reports on the frozen and the ECO database, one session per mode and corner, each with its own extraction (slack in ps, frozen / ECO):

.. code-block:: text

   Mode   Corner  Setup WNS      Hold WNS     Pick loop setup  Pick loop hold  disp_* setup     disp_* hold
   func   ss      35.4 / 35.4    11.4 / 11.5  101.9 / 102.7    21.8 / 22.7     91.2 / 98.6      56.8 / 64.0
   func   tt      161.7 / 168.1  12.0 / 12.0  397.3 / 397.9    20.5 / 21.2     173.9 / 175.9    40.0 / 41.9
   func   ff      215.7 / 214.4  4.4 / 4.6    563.7 / 564.2    13.1 / 13.1     217.2 / 216.6    26.9 / 26.1
   shift  ss      209.4 / 209.4  11.4 / 12.2  8992.7 / 8993.5  21.8 / 22.7     8980.3 / 8987.8  56.8 / 64.0
   shift  tt      267.1 / 267.1  12.0 / 12.0  9287.3 / 9288.0  20.5 / 21.2     9062.9 / 9065.0  40.0 / 41.9
   shift  ff      297.5 / 297.5  4.4 / 4.6    9453.7 / 9454.2  13.1 / 13.1     9106.2 / 9105.6  26.9 / 26.1
   bist   ss      35.4 / 35.4    11.4 / 11.5  101.9 / 102.7    21.8 / 22.7     91.2 / 98.6      56.8 / 64.0
   bist   tt      161.7 / 168.1  12.0 / 12.0  397.3 / 397.9    20.5 / 21.2     173.9 / 175.9    40.0 / 41.9
   bist   ff      215.7 / 214.4  4.4 / 4.6    563.7 / 564.2    13.1 / 13.1     217.2 / 216.6    26.9 / 26.1

In release 1.0 (run 08) the same reports gave, at func SS, a setup WNS of +90.9 ps, the pick loop +93.1 ps setup and +38.0 ps hold, and the ``disp_*`` outputs +114.5 ps setup and +70.5 ps hold.
At func SS the pick loop now has +101.9 ps of setup slack, 8.8 ps more than in release 1.0, and +21.8 ps of hold.
The ``disp_*`` outputs fell to +91.2 ps of setup and +56.8 ps of hold, and the worst setup path of these reports to +35.4 ps.
That margin was traded for the smaller block and for the skew limit.
The delay buffers of Section 5 take back the time that the early leaves had lent to the dispatch outputs, and the fences pack the scheduler's and the array's cells into denser rows.
The ECO's straps move no figure of the table by more than 7.4 ps, and none of them down by more than 1.3 ps.
These reports come from the layout tool with one RC model, and sign-off's figures remain the judged ones.

7 Power and drop
================

The power virus measures 26.50 mW on the release 1.1 layout against 25.96 mW in release 1.0, with the SRAMs at 13.99 against 13.88 mW.
Sign-off's power run splits the two releases as the table below gives.
Release 1.0's split comes from the same power run on its frozen layout, rebuilt from commit b6d8507 in this session, whose total equals its record (25.958 mW).

.. table:: Power of the power virus by group, sign-off's power run, in mW

   =================  ===========  ===========
   Group              Release 1.0  Release 1.1
   =================  ===========  ===========
   Clock network      3.95         4.32
   Registers          5.73         5.75
   Logic              2.39         2.44
   SRAMs              13.88        13.99
   Total              25.96        26.50
   =================  ===========  ===========

Two thirds of the rise lies in the clock network, which now holds 872 clock gates against 369 and the delay cells of the early leaves, while the registers, nearly as many as before, draw the same.

The worst drop of the frozen layout is 0.83% on VDD and 0.755% on VSS, against 1.10% and 0.94% in release 1.0.
Placing every clock cell where a strap pair feeds it (Section 5) took the worst nodes off the SRAM clock buffers, and the new bump pattern brings every SRAM nearer its rail's bumps.
The worst VDD node is now ``clkbuf_0__015915_``, a clock buffer after one of the retire unit's slot gates, at the end of a row beside ``u_retire_rec``, where the drop along the row's M1 and M2 rails climbs from 0.60% to 0.82% over its last 6 um.

8 Hot-spot ECO
==============

The frozen map of release 1.1 has a lower 99th percentile of 0.741% (VSS), so the hot-spot bar for SRAM and array nodes is 0.66% (Block specification, Section 12), and the ECO's own drop bar is the map's worst node, 0.826%, rounded up to 0.83%.
Both were set from the frozen map before the ECO ran.
Three tiles are hot, all on VDD: ``u_pktbuf_hi`` at 0.716%, ``u_pktbuf_lo`` at 0.678% and ``u_retire_rec`` at 0.664%.

Run 10's ECO added straps over the supply pins of the three SRAMs only: 4 M6 segments (32.7 um), 65 M7 segments (621.8 um) and 263 vias.
``u_pktbuf_hi`` fell to 0.667%, still above the bar, so the hot-spot check failed with one hot tile while sign-off passed at the ECO level.
The build of run 10 was lost with the machine's build cache, and the lines below come from sign-off's power and drop checks on the same ECO database, rebuilt from commit 1b05949's scripts:

.. code-block:: text

   hot   9,10     94.320  102.160  104.320  112.160   0.667  0.551  u_pktbuf_hi.u_ram VDD 0.667% over 0.66%
   FAIL hot_spots  1 hot-spot tiles in build/signoff/eco_ir/ir

To find where the drop lies, a what-if analysis ran the layout tool's grid solver on the frozen database with the power virus's instance powers and feed points of sign-off's power run, with one layer's resistance at a thousandth at a time.
It reproduced sign-off's figures for the frozen and the ECO database (0.716% and 0.667% at ``u_pktbuf_hi``) and is not part of the repository.

.. table:: ``u_pktbuf_hi`` on VDD, frozen database, with one layer's resistance taken out, in percent of the supply

   ==============================  ==========
   Layer taken out                 Drop
   ==============================  ==========
   None                            0.716
   V4 (SRAM pins to M5)            0.668
   M4 (SRAM supply pins)           0.654
   V5                              0.701
   M5                              0.433
   M6                              0.395
   M7 and V6                       0.350
   M8 and V7                       0.353
   M9 and V8                       0.283
   ==============================  ==========

The drop is spread over the whole grid from the node out to the bump, 26 to 33 um away, and not held in the vias at the SRAM.
Over the packet buffers M6 carries their signal wiring (401 pieces of M6 signal wire over ``u_pktbuf_hi``), so few M6 straps fit there, and M8 and M9 are already at the limits of the technology LEF: 1.5 um straps 1.0 um apart, the spacing that it asks of metal over 1 um wide on a long parallel run, with a maximum width of 2 um.
In the same analysis, straps across each hot tile and 10 um around it on both rails gave 0.666%, and the hot rail's straps at the grid's three offsets over the box from the hot tile to its nearest bump gave 0.660%, at the bar.
A 40 um reach around each tile on both rails gave 0.657% with 6.3 mm of straps over a third of the die.
The ECO therefore takes the hot rail's straps over the whole box from each hot tile to the nearest bump of that rail, every 0.45 um across where signal wiring leaves room, and a kept piece cuts the other net's sites where they overlap (commit e135072).
In the what-if analysis this gave 0.626% at ``u_pktbuf_hi``, and sign-off's slack, electrical, frozen, grid and DRC checks passed on that database before the release run (setup +63.0 ps, hold +3.2 ps).

.. table:: The ECO of release 1.1 on the frozen database

   ========================================  ==============================  ==============================
   Figure                                    Run 10                          Run 11
   ========================================  ==============================  ==============================
   Strap segments, M6                        4 (32.7 um)                     166 (643.1 um)
   Strap segments, M7                        65 (621.8 um)                   470 (3,315.8 um)
   Vias from M5, M6 and M7 up                12, 148, 103                    201, 1,273, 536
   Nets rerouted, cells added                0, 0                            0, 0
   Hot-spot tiles after the ECO              1                               0
   ``u_pktbuf_hi`` node, VDD, after          0.667                           0.626
   Worst drop after, VDD and VSS             0.824, 0.755                    0.798, 0.756
   ========================================  ==============================  ==============================

9 Runs and release 1.1
======================

Run 10 was ``make signoff`` of commit 1b05949 from a clean checkout with the locked files copied in.
It gave SIGNOFF PASS at ``jinju_hws`` (28 checks passed) and at ``jinju_hws_eco`` (29 passed), and every own check of the frozen level passed, but the hot-spot check failed on the ECO level with one hot tile (Section 8), so the target exited non-zero.
Its build and log were lost with the machine's build cache, and its record stayed in the checkout.

Run 11 was ``make signoff`` of commit e135072, which holds the ECO of Section 8, from a clean checkout, in 69 min:

.. code-block:: text

   SIGNOFF PASS jinju_hws: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan_shift  16 chains of 901 to 902 flops pass the pattern after their length, 966 shifts
   PASS reset_x_rtl  0 of 11 control outputs unknown over 400 core cycles after reset
   PASS reset_x_netlist  0 of 11 control outputs unknown over 400 core cycles after reset
   PASS clock_skew  worst core skew 70.9 ps (ss, 14309 registers), limit 80; port registers within 26.0 ps ...
   PASS clock_drop  worst clock-cell drop 0.83% of 0.70 V (1.03% at 1.25x power) over 2022 clock cells ...
   PASS slvt_share  0.82% SLVT (562 of 68830 instances, 152 masters), limit 25% ...
   PASS utilization  54.2% (67694 cells 10620 um2, macros 4552 um2, core 27971 um2), target 54% +- 2 ...
   SIGNOFF PASS jinju_hws_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS hot_spots  no hot spot in build/signoff/jinju_hws_eco/ir

Commit bb15d8f adds run 11's record, the drop maps and the ECO picture, and changes no other file.
``make release`` on that commit, in the same checkout and build, ran the release bars of the ECO level against the record in 40 min, and is release 1.1:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 177 s
   PASS  ir           2 of 2 items passed, 1723 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  mutants      2 of 2 items passed, 2405 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jinju_hws_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS hot_spots  no hot spot in build/signoff/release/ir

``.ci/run`` on a clean checkout of commit bb15d8f with an empty environment passed in 7 min 28 s.

The table sets release 1.0 (run 09, commit b6d8507) against release 1.1 (run 11).
Release 1.0's record keeps sign-off's setup slack at SS per mode and its hold slack at FF and SS only, and release 1.1's slacks are those of the frozen level, with the ECO level's where they differ.

.. table:: Release 1.0 against release 1.1

   =========================================  ===================  ===========================
   Figure                                     Release 1.0          Release 1.1
   =========================================  ===================  ===========================
   Placed cells without taps and fill         78,502               68,821
   Logic from synthesis                       53,740               42,804
   Registers, latches and clock gates         15,266               15,762
   Registers at synthesis                     14,438               14,432
   Clock gates                                369                  872
   Timing and design repair buffers           4,031                4,570
   Hold buffers                               2,848                3,279
   Clock tree                                 1,377                1,150
   Port buffers, lockup latches and ties      1,240                1,256
   Standard-cell area                         11,800.9 um2         10,929.5 um2
   Die                                        31,797 um2           30,052 um2
   Utilization after global placement         54.2%                54.2%
   Setup WNS at SS, func and bist             +102.8 ps            +63.0 ps
   Setup WNS at SS, shift                     +353.6 ps            +211.9 ps
   Setup WNS at TT, func and bist             not recorded         +184.2 ps (ECO +184.6 ps)
   Setup WNS at TT, shift                     not recorded         +268.3 ps
   Setup WNS at FF, func and bist             not recorded         +227.1 ps (ECO +227.0 ps)
   Setup WNS at FF, shift                     not recorded         +298.3 ps
   Hold WNS at FF                             +5.9 ps              +3.1 ps (ECO +3.2 ps)
   Hold WNS at SS                             +20.0 ps             +11.9 ps (ECO +12.5 ps)
   Hold WNS at TT                             not recorded         +14.0 ps
   Core skew, own check and sign-off          34.2 and 36.3 ps     70.9 and 69.1 ps
   Port registers from the mean               within 13.8 ps       within 26.0 ps
   Power of the power virus                   25.96 mW             26.50 mW
   Drop of the frozen layout, VDD and VSS     1.10% and 0.94%      0.83% and 0.76%
   Drop after the ECO, VDD and VSS            1.094% and 0.943%    0.798% and 0.756%
   Hot-spot tiles before and after the ECO    2 and 0              3 and 0
   DRC violations and LVS                     0, passes            0, passes
   =========================================  ===================  ===========================

Release 1.0's clock gates are counted from its units: 245 in the two rebuilt units (Section 1) and 124 in the others, which did not change.

10 Not checked, or open
=======================

- The size misses the estimate of about 50,000 after this third attempt, with 68,821 placed cells, and the row stays in ``signoff/pending`` with its cause.
- Setup margin was traded for the smaller block and the skew limit (Section 6).
- Mutants 16, 96 and 112 survive and are listed with the case that would catch each, since the locked bench takes no new test during this release.
- The SRAM timing views are typical only and the SRAM power is the specified 1.5 mW per macro, so paths and drops at the macros are estimates.
- In test mode the gated banks load on every capture edge.
- The doorbell slice sits about 100 um from its pins.
- No per-queue or per-slot state was moved into a memory (Section 2), so the registers themselves stay the largest part of the size.
- The what-if drop analysis of Section 8 is not part of the repository, and sign-off's power and drop runs give every judged figure.
