.. ------------------------------------------------------------------
.. r27_release_order.rst  Runs 27 to 30: release order, skew, outline
.. ------------------------------------------------------------------

=====================================================================
Runs 27 to 30: launch in release order, the tree's early leaves
=====================================================================

The launch port picked among released queues that wait for launch space by queue number, and the layout of the repaired RTL had 90.2 ps of core skew against 80 ps.
Both were mended together (commits d2b7aa6, 0d160ee and 201e79c) and laid out again.
Run 27 is ``make signoff`` of a clean checkout of commit 201e79c, stopped during the first sign-off level when CI failed on its floorplan.
Run 28 is ``make signoff`` of a clean checkout of commit 5a28cb5, with the outline derived again.
Once the flow, the hot-spot ECO and the views were built, its first level was left running and the ECO level was started beside it, and restarted on commit 1055b90, which only adds a row to ``signoff/pending``; the own checks and drop maps followed the first level.
Run 29 is the flow of commit 7826f04, stopped at its first drop run, and run 30 is ``.ci/run`` on clean checkouts.

1 Launch order
==============

Queue 42 released about 220 cycles before queue 4, both held and both waiting for launch space, reached the dispatch port two cycles after queue 4.
The launch port took the lowest group of eight and the lowest queue within it among all released queues that waited.
Now each edge on which held kernels begin to wait takes the next value of a 6-bit count, each such queue keeps it in six flops behind a clock gate of its own, and only the kernels with the oldest value still waiting are loaded, lowest queue first.
The watch list and a re-check load at once only when their kernel is the only one that begins to wait on that edge, so kernels released together keep queue order too.
A waiting parser request keeps the value that the next release takes, in place of the 64-bit mask of the queues ahead of it.

The unit bench ``tb/unit/hws_release_order_tb.sv`` was written from the rule, for every release path and every pair of paths, four queues released out of number order, releases on one edge and a waiting parser request:

.. code-block:: text

   before (commit a5f5620):  hws_release_order_tb: 35 passed, 29 failed
   after  (commit d2b7aa6):  hws_release_order_tb: 64 passed, 0 failed

The first version took the watch list's share of the count from the 64-bit unblock vector, so the wake compare ran through a 64-input OR into the count and the parser's mark, 11.4 ps short at placement:

.. code-block:: text

   Startpoint: u_dep.wake_value[48]$_SDFFE_PP0P_
   Endpoint: u_qsched.parser_mark[5]$_SDFFE_PP0P_
                                -11.40   slack (VIOLATED)

Each watch entry now notes at its take whether its queue already holds a kernel, and the count takes the entries' hits (commit 0d160ee); placement then read -2.0 ps, on an MBIST path.
The term for a kernel that begins to wait at a met fence check can never be set, because the parser holds the fence in its back stage until the check answers, so the dispatch behind it is parsed only afterwards and counts at the end of its parse.

Synthesis grew from 61,846 to 63,202 cells, 14,435 to 14,777 registers and 13,813.9 to 14,036.5 um2.
Alone, the scheduler grows from 20,786 to 22,772 cells, of which 342 registers, 64 clock gates and 305 compare cells.

2 Core skew
===========

On run 25's placement the tree builder drew a tree of 84.8 ps, and neither ``-max_skew 61`` nor ``-may_skew 0`` changed it.
The repaired RTL's placement gave a tree of 59.5 ps, but the own check read 85.4 ps at the end of the clock tree stage.
Probes of the register arrivals through the stage (SS, late) showed where the spread came from:

.. table:: Arrival spread through the clock tree stage, release-order RTL on the kept outline

   ===================================  ========  ========  ========
   Point in the stage                   Earliest  Latest    Spread
   ===================================  ========  ========  ========
   Tree built, SRAMs on, constraints    252.6 ps  332.6 ps  80.0 ps
   Clock cells moved to strap feeds     248.0 ps  337.4 ps  89.5 ps
   Buffers before early cells, pass 1   254.0 ps  337.4 ps  83.5 ps
   Buffers before early cells, pass 2   271.0 ps  337.4 ps  66.4 ps
   ===================================  ========  ========  ========

The early end is the scheduler's per-queue clock gates, each with two or three registers, and a few register leaves, which the tree builder hangs straight off its third level, and the move to the strap feeds adds about 7 ps.
Registers behind clock gates cannot move to another leaf, so after that move a leaf buffer or clock gate whose registers arrive more than 30 ps ahead of the mean now gets a BUFx4 of its own in front of it, in two passes, and the new buffers go to strap feeds too (commit 201e79c).
Sizing up the late leaves behind large clock gates was tried in the same passes and dropped, because the larger input loads the gate and delays its other leaves (the latest register moved from 337.4 to 344.8 ps in the first pass).
A limit of 28 ps in three passes gave 62.8 ps against 64.9 ps for 41 more buffers.

3 Run 27 and the outline
========================

Run 27's flow on commit 201e79c gave a core skew of 54.6 ps and port registers within 26.5 ps of the mean after routing, and setup of +40.0 ps in the layout tool.
CI on commit c2e97cd then failed its floorplan check:

.. code-block:: text

   FAIL  utilization        56.4% of a 236.5 x 118.3 um core, target 54% +- 2

The release-order RTL took utilization after global placement from 55.5% to 56.3% on release 1.1's outline, and the Block specification, Section 8, keeps that outline only within 54 +- 2%.
Run 27 was stopped during its first sign-off level, and the outline was derived again at 54% from this netlist and frozen: 447 rows of 4,470 sites, a die of 250.02 x 125.01 um inside the slot of 252.18 x 126.09 um (commit 5a28cb5).
On the new floorplan the core skew stayed at 68.8 ps, but the port registers lay 35.4 ps from the mean, on a leaf of ``u_disp.desc_reg`` bits whose mean was within the 30 ps limit.
A leaf buffer or clock gate whose earliest port register arrives more than 20 ps ahead of the mean now gets a buffer too; 15 ps was tried and gave +13.4 ps of setup in the layout tool against +32.3 ps.

4 Run 28, ``make signoff``
==========================

The flow of the clean checkout of commit 5a28cb5 gave, in the layout tool, -6.5 ps of setup after placement (an MBIST path), a tree of 69.8 ps before the post-tree steps, 74 buffers before early leaves and gates, 1,652 hold buffers with +6.1 ps of hold, and +32.3 ps of setup after routing with no router violation left.
Before routing, ``make cts-skew`` read 61.1 ps of core skew and port registers within 19.0 ps.
At ``jinju_hws_1ghz`` the verdict is:

.. code-block:: text

   SIGNOFF PASS jinju_hws_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures at ``jinju_hws_1ghz``, runs 25 and 28

   ==============================  ===================  ===================  ===================
   Figure                          Run 25               Run 28               Limit
   ==============================  ===================  ===================  ===================
   Setup at SS, func and bist      +32.3 ps             +36.9 ps             >= 0
   Setup at SS, shift and capture  +108.7 ps            +73.4 ps             >= 0
   Hold at FF / SS                 +5.9 / +15.0 ps      +0.1 / +10.4 ps      >= 0
   Core skew (sign-off)            88.1 ps              64.2 ps              80 ps (goal)
   Port registers (sign-off, SS)   35.5 ps              20.9 ps              50 ps
   Clock slew at registers, TT     49.9 ps              53.8 ps              60 ps
   Power, workload at TT           29.80 mW             30.05 mW           
   Drop VDD (frozen map)           0.89%                1.16%                2.4%
   Placed cells                    72,908               74,255               about 50,000
   Logic cells (sign-off's count)  61,708               63,069             
   Cell area                       11,323 um2           11,578 um2         
   Die area                        30,052 um2           31,255 um2           31,797 um2
   Coverage, lines / branches      99.7% / 98.9%        99.7% / 98.9%        90%
   Mutants, all / control          30 of 30 / 19 of 20  30 of 30 / 19 of 20  26 of 30 / 14 of 20
   Fence release (bench)           12 cycles            12 cycles            12 cycles
   ==============================  ===================  ===================  ===================

The own checks scan shift (16 chains of 923 to 924 flops), scan capture (9,005 flops behind 869 closed gates kept their bits), gate test enable, reset X on the RTL and the netlist, SLVT share (1.44%), utilization (54.1%) and clock skew pass:

.. code-block:: text

   PASS clock_skew  worst core skew 64.1 ps (ss, 14654 registers), limit 80; port registers within 21.3 ps of the mean (ss, 628 registers, worst u_disp.core_reg[1]$_SDFF_PP0_), limit 30
   PASS clock_drop  worst clock-cell drop 1.14% of 0.70 V (1.42% at 1.25x power) over 2120 clock cells, limit 1.6%

5 Run 28, hot-spot ECO
======================

Run 28's frozen map has four hot tiles and its worst node at 1.156% on VDD:

.. code-block:: text

   VDD  tiles 288, worst 1.156%, 99th percentile 0.936%, median 0.491%
   VSS  tiles 288, worst 0.894%, 99th percentile 0.831%, median 0.372%
   hot   5,0    FILLER_11_1060 VDD 0.727% over 0.71%
   hot   9,10   u_pktbuf_hi.u_ram VDD 0.843% over 0.71%; u_pktbuf_lo.u_ram VSS 0.730% over 0.71%
   hot   17,1   u_retire_rec.u_ram VDD 0.748% over 0.71%
   hot   18,1   u_retire_cnt.u_ram VDD 0.716% over 0.71%

The ECO added 456 M6 and 635 M7 strap segments, rerouted no net and added no cell, and leaves one tile:

.. code-block:: text

   hot   9,10   u_pktbuf_hi.u_ram VDD 0.735% over 0.71%; u_pktbuf_lo.u_ram VSS 0.718% over 0.71%
   FAIL hot_spots  1 hot-spot tiles in build/signoff/jinju_hws_1ghz_eco/ir

The worst node after the ECO is 0.947% on VDD against the ECO's bar of 0.93%, at the east end of rows 4 and 5 in the pin channel of ``u_retire_cnt`` (187.4, 3.5 um).
Only every other M5 pair is drawn within 10 um of an SRAM's pin edge, and on the derived outline the channel spans the whole gap to ``u_retire_rec``, so those rails hang 4.4 um from their one feed at 182.8 um, with two clock cells beside it.
Along the row the drop climbs from 0.755% at the feed to 0.923% 1.2 um east of it and 0.947% at the end; the ECO, on M6 and M7 only, took the feed from 0.967% to 0.755% and cannot reach the rails.
Two further attempts missed the bar:

.. table:: Attempts on the ECO's drop bar, run 28's frozen database

   =================================================  ============  ==========================
   Attempt                                            Worst node    Hot tile ``u_pktbuf_hi``
   =================================================  ============  ==========================
   The ECO as it stands                               0.947%        0.735%
   Straps to the two nearest bumps of each hot rail   0.939%        0.727%
   The left-out M5 pair drawn (run 29)                not reached   not reached
   =================================================  ============  ==========================

Run 29 (commit 7826f04) drew the left-out pair wherever the last drawn pair stood more than one pitch from the row end, at four SRAMs.
Its flow was stopped at the frozen design's drop run, because the new straps changed the routability-driven placement: the own check read 88.5 ps of core skew and port registers 51.8 ps from the mean, setup fell to +23.6 ps and the hold buffers rose to 1,979. The change was reverted.
The ECO level also misses hold at FF in shift and capture by 0.2 ps:

.. code-block:: text

   fail hold/shift/FF: -0.000207 ns (at least 0), u_cfg_ring.frame_data[23]$_DFFE_PP_/QN to u_cfg_regs.wdata[23]$_SDFFE_PP0P_/D; 1 of 31293 endpoints miss, by 0.000207 ns in all

Only shift and capture time ``clk_ring`` against ``clk_core``.
At ``jinju_hws_1ghz`` the path has +0.1 ps, where the flow held every path at +6 ps or more by its own reading (worst +7.4 ps after global routing), and the ECO's straps add 0.3 ps to its capture clock, which reaches the register through two leaf buffers at 200.6 ps against the ring register's 159.8 ps at FF.
A trial that set the ``clk_ring`` root delay after the buffers in front of early leaves stopped after global routing with -2010.3 ps of setup in the layout tool, which was not followed up.
Both misses stand in ``signoff/pending``; the hold rows were added after the level ran.
The ECO level's verdict, with the drop bar's row in ``signoff/pending`` when it ran, is:

.. code-block:: text

   SIGNOFF FAIL jinju_hws_1ghz_eco (not signed off): 27 passed; failed: slack; open: goals; not applicable: antenna, rebuilt, levels, faults, record

6 Run 30, CI
============

``.ci/run`` on a clean checkout of commit c2e97cd (the kept outline) failed its floorplan check at 56.4% utilization, which started the outline's derivation.
On a clean checkout of commit 1055b90 it passed in 14 min 4 s (exit 0), with the placed slack at -6.5 ps and the floorplan check at 54.1%, and on one of commit 0b5bc08, which adds only records, in 12 min 23 s (exit 0).

7 Not met or not run
====================

- The ECO's drop bar (0.947% against 0.93%) and the hot-spot tile (0.735% against 0.71%), both worse than run 25 on the former outline.
- The size estimate: 74,255 placed cells (run 25: 72,908), since the release order adds 1,356 cells in synthesis.
- Hold at FF in shift and capture: +0.1 ps at ``jinju_hws_1ghz`` and -0.2 ps at the ECO level, on a ``clk_ring`` to ``clk_core`` path (Section 5).
- ``make release`` was not run.
