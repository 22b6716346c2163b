.. ------------------------------------------------------------------
.. r19_first_signoff_1ghz.rst  Runs 19 to 23: first route and sign-off at 1.0 GHz
.. ------------------------------------------------------------------

======================================================
Runs 19 to 23: the first route and sign-off at 1.0 GHz
======================================================

Run 19 took run 18's placement through the clock tree and routing to GDS and ran sign-off on it as a trial, to find what a full pass would stop on.
Run 20 is ``make signoff`` of a clean checkout of commit e60927e with ``build/`` empty, which rebuilt the block from synthesis to GDS, the hot-spot ECO and the views, and ran both levels.
Both runs have the RTL of commit 981a922, so run 20 is the first full pass of release 2.0's frozen RTL.
Run 21 is ``.ci/run`` on a clean checkout of commit c442e3a beside the lock with an empty environment, which passed in 5 min 32 s and printed the placed table by path group, run 22 is three attempts on the port registers' window after run 20, and run 23 the hot-spot ECO again with the bars from run 20's map.

1 Run 19, the trial
===================

The trial routed a copy of run 18's build with the clock tree of the flow at that time, in which port registers moved to leaves up to 45 um away.
Global routing ended with 166 tracks over the adjusted capacity on 160 gcell edges, every one with free tracks (0.2% of the die above 100%), and detailed routing ended with no violation after six iterations.
The whole flow from placement to GDS took under three minutes, and sign-off 44 minutes at four jobs.
Sign-off (``signoff run signoff/jinju_hws_1ghz.toml -j 4``) gave setup +33.4 ps at SS and hold +5.2 ps at FF, DRC, LVS, routing, electrical, crossings and equivalence clean, and found two faults of the project:

.. code-block:: text

   ERROR power   error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=1.000, ...
   FAIL  clocks  fail slew/func/TT: 81.383 ps (at most 60), u_disp.core_reg[5]$_SDFF_PP0_/CLK; 74 of 14374 pins over

The power and drop checks name their workload by the bench run's plusargs, and since every run carries its period (run 16) the workload is ``test=workload,period_ns=1.000``; both configurations now say so.
The clock slew came from registers that the leaf moves hung on leaves far away, so the reach went back to 30 um and a leaf takes at most two moved registers (commit e60927e).
The other failures were coverage, mutants and the events run on both netlists, all caused by the events run's locked case (run 18).

2 Run 20, ``make signoff`` from a clean checkout
================================================

``make signoff`` took 125 min 24 s on 15 cores, with the flow at eight threads and sign-off at four jobs.
At ``jinju_hws_1ghz`` the verdict is:

.. code-block:: text

   SIGNOFF FAIL jinju_hws_1ghz (not signed off): 24 passed; failed: coverage, mutants, gatesim; open: bench;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failed checks and the open one are the events run's locked case, which fails on the RTL and on both netlists and stops coverage and the mutant check before they score anything.
The checkout predates the pending rows of coverage, mutants and gatesim, which commit aa8991d added, so they show as failed here.
Every other check passed, among them slack in all four modes at SS, TT and FF (84 of 84), clocks (32 of 32), electrical, DRC, LVS, routing, power, drop, crossings, equivalence and the goals.

.. table:: Sign-off figures at ``jinju_hws_1ghz``, run 20

   ===================================  =================  =======================================
   Figure                               Run 20             Limit
   ===================================  =================  =======================================
   Setup at SS, func and bist           +56.6 ps           >= 0
   Setup at SS, shift and capture       +75.0 ps           >= 0
   Hold at FF / SS                      +5.7 / +16.3 ps    >= 0
   Core skew (sign-off)                 71.4 ps            80 ps
   Port registers (sign-off, SS)        36.3 ps            50 ps
   Clock slew at registers, TT          50.7 ps            60 ps
   Power, workload at TT                29.58 mW
   Drop VDD / VSS                       0.92% / 0.82%      2.4%
   Placed cells                         70,261
   Logic cells (sign-off's count)       59,630             about 50,000 (pending)
   Cell area                            11,075 um2
   Utilization after routing            56.3%
   DRC and router violations            0 and 0            0
   Fence release                        12 cycles          12
   ===================================  =================  =======================================

The worst setup path at SS runs from ``cmpl_data[0]`` through its port buffer and three hold buffers into ``u_retire.e0_slot[0]``.
Global routing read +47.4 ps before detailed routing, with 86 tracks over the adjusted capacity on 85 gcell edges that all had free tracks, and the clock tree stage added 1,531 hold buffers: 507 in the retire unit, 324 in the scheduler, 169 in the fetch unit, 145 in the parser and 386 elsewhere.

The own checks gave:

.. code-block:: text

   PASS scan_shift        16 chains of 897 to 898 flops pass the pattern after their length, 962 shifts
   PASS scan_capture      8467 flops behind 819 gates with ENA 0 kept their bits, 5894 others captured
   PASS gate_test_enable  873 gates pass 12 shift edges and follow their enables at 2 capture edges
   PASS reset_x_rtl       0 of 11 control outputs unknown over 400 core cycles after reset
   PASS reset_x_netlist   0 of 11 control outputs unknown over 400 core cycles after reset
   FAIL clock_skew        worst core skew 71.8 ps (ss, 14246 registers), limit 80; port registers within
                          36.4 ps of the mean (ss, 628 registers, worst u_disp.desc_reg[62]$_SDFF_PP0_), limit 30
   PASS clock_drop        worst clock-cell drop 0.90% of 0.70 V (1.13% at 1.25x power), limit 1.6%
   PASS slvt_share        1.52% SLVT (1068 of 70270 instances, 152 masters), limit 25%
   PASS utilization       54.7% (69630 cells 10747 um2, macros 4552 um2, core 27971 um2), target 54% +- 2

The port registers' window fails.
The registers that set it are bits of ``u_disp.desc_reg`` beside the south pins, most of them on one ungated leaf (``clkbuf_leaf_49``, 27 registers) that the tree builder drives about 26 ps ahead of the mean (36 ps in the check's reading).
The leaf moves after the tree take at most two registers into each nearby later leaf, and only two such leaves lie within 30 um, so most of the group stays.
Sign-off's own port-skew check reads the same group at 36.3 ps and passes it against its 50 ps.
The core skew of 71.8 ps is inside the specification's 80 ps but over the 70 ps that release 2.0 builds to.
The row ``clock_skew`` is on the pending list with both figures.

The hot-spot ECO ran on the routed database with release 1.2's bars, since the 1.0 GHz frozen map had not been read before it.
That map has seven tiles over release 1.2's SRAM bar of 0.66%, at ``u_pktbuf_hi`` (0.812%), ``u_pktbuf_lo``, ``u_retire_rec``, ``u_retire_cnt``, ``u_kdesc_lo``, ``u_event_even`` and one standard-cell tile, and the ECO laid 557 M6 and 772 M7 strap segments with no net rerouted and no cell added.
Setting both bars from the new map is the next work, as the Block specification, Section 12 asks.
At ``jinju_hws_1ghz_eco`` the verdict is:

.. code-block:: text

   SIGNOFF FAIL jinju_hws_1ghz_eco (not signed off): 24 passed; failed: coverage, mutants, gatesim, goals;
   open: bench; not applicable: antenna, rebuilt, levels, faults, record
           fail ir_drop_pct: 0.859 (at most 0.83)
   FAIL hot_spots  2 hot-spot tiles in build/signoff/jinju_hws_1ghz_eco/ir

The frozen check passed 16 of 16, with no change to ports, logic, netlist, placement, clock tree, pins or the layers up to M4, and setup (+58.1 ps), hold (+5.2 ps at FF), clocks, DRC and LVS passed as at the frozen level.
The drop goal of 0.83% and the two hot tiles left are judged against release 1.2's bars, and both stand on the pending list until the bars come from the new map.

3 Run 22: three attempts on the port registers' window
=======================================================

After run 20 the clock tree stage was run three more times on the same placement, each time with one change to ``flow/cts_post.tcl`` and read with ``make cts-skew`` (SS, placement parasitics, clock wires on M5).

.. table:: Attempts on the port registers' window, before routing

   ==========================================================  ==========  ==============
   Change after the tree                                       Core skew   Port registers
   ==========================================================  ==========  ==============
   Registers moved to nearby later leaves (commit e60927e)     67.3 ps     36.2 ps
   Also clock gates whose registers are early fed from later   81.6 ps     52.4 ps
   tree nets (115 gates moved)
   Instead whole early leaves fed from later tree nets         93.0 ps     42.6 ps
   (42 leaves moved)
   ==========================================================  ==========  ==============

Feeding a gate or a leaf from another tree net changes the load and the wire of that net as well, so the branches it already drove move too, and both attempts spread the arrivals further.
Before them, the tree builder's own options (``-max_skew`` 60 and 70, ``-max_slew 45``, ``-sink_clustering_max_diameter 30``, ``-load_ratio 0.45``) gave the same tree or a core skew of 80 to 85 ps.
Neither change was kept, and the window stays on the pending list with the first figure.

4 Run 23: the hot-spot bars from the 1.0 GHz map
================================================

Run 20's frozen map (``build/signoff/frozen_ir``) gives the bars of the Block specification, Section 12: the lower 99th percentile of its tiles is 0.797% (VSS), so the weak-node bar is 0.71%, and its worst node is 0.922% (VDD), so the ECO's own drop bar is 0.93% (commit 2c24e60).
With these bars the frozen map has four hot tiles, at the two packet buffers and the two retire memories.
``make eco views signoff-eco`` on run 20's build at that commit laid 348 M6 and 584 M7 strap segments (3,423 and 6,514 um) with 8,846 vias, rerouted no net and added no cell.

.. table:: Drop of the ECO level before and after the ECO with the new bars, in percent of the supply

   ================================  ==============  ==============
   Figure                            Before          After
   ================================  ==============  ==============
   Worst node, VDD / VSS             0.922 / 0.825   0.861 / 0.824
   ``u_pktbuf_hi`` VDD               0.812           0.718
   ``u_pktbuf_lo`` VDD / VSS         0.768 / 0.715   0.666 / 0.696
   ``u_retire_rec`` VDD              0.737           0.570
   ``u_retire_cnt`` VDD              0.737           0.507
   Hot tiles                         4               1
   ================================  ==============  ==============

At ``jinju_hws_1ghz_eco`` the run gave:

.. code-block:: text

   SIGNOFF FAIL jinju_hws_1ghz_eco (not signed off): 24 passed; failed: goals; open: bench, coverage, mutants, gatesim
           fail pending/ir_drop_pct: nothing fails under the pending row jinju_hws_1ghz_eco:goals:ir_drop_pct: remove the row
   FAIL hot_spots  1 hot-spot tile in build/signoff/jinju_hws_1ghz_eco/ir

The drop goal itself passes (0.861% against 0.93%), and the goals check failed only on the pending row of the old bar, which has left the list since, so the level's remaining misses are the ``events`` case's four rows.
Setup is +58.7 ps at SS and hold +5.3 ps at FF, and the frozen check passes 16 of 16.
``u_pktbuf_hi`` stays 0.008% over the bar, as in release 1.1, where the M6 over the macro carries its signal wiring.
A trial with the reach around a hot tile doubled to 20 um added 28 M7 segments and brought it only to 0.715%, so it was not kept.

5 Not checked, or open
======================

- Coverage and mutants were not scored by sign-off (pending list). With the events run left out of a scratch copy of ``design.json``, sign-off's coverage gave 99.94% of lines and 99.49% of branches and its mutant check 27 of 30 and 15 of 20 caught; that copy is not the project's bench and its figures sign off nothing. Its survivors were numbers 2, 26, 30, 95, 96, 99, 108 and 110: the re-check compare tree (2, 96, 108), the ``watched`` update (26), the announcement (99, 110), ``cmpl_open`` held at 1 (30) and ``doorbell_valid`` held at 1 (95, which the proof case ``doorbell_valid_high`` shows to change no output). None of them was classified further.
- The clock tree misses its own targets for the port registers and the core (above).
- Run 20's hot-spot ECO ran with release 1.2's bars; run 23 ran it again with the bars from run 20's map and leaves one tile, ``u_pktbuf_hi`` at 0.718% against 0.71%.
- The floorplan check is not part of ``make signoff``. Run after it on run 20's placement (``make check-floorplan``), it passed every item, with the doorbell slice 5.1 um from its pins, and its case ``check_floorplan_doorbell_far`` failed there as it must, at 30.1 um.
