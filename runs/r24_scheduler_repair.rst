.. ------------------------------------------------------------------
.. r24_scheduler_repair.rst  Runs 24 to 26: scheduler repair, full pass
.. ------------------------------------------------------------------

========================================================================
Runs 24 to 26: the scheduler repair and its full pass at 1.0 GHz
========================================================================

Three faults of the queue scheduler against the Interface Specification were repaired after the RTL freeze (commit 247f75c), and the reset exceptions were given their true reason (commit c99383c).
Run 24 is ``make signoff`` of a clean checkout of commit 643fb2e, which stopped at the views and was resumed with the scan view's fix, and whose placement failed the floorplan check in CI.
Run 25 is ``make signoff`` of a clean checkout of commit 6efd407 with ``build/`` empty, restarted after the flow on commit 38efa30, which adds the extra testbench (flow stages are reused by content, and 38efa30 changes none of their inputs).
Run 26 is ``.ci/run`` on clean checkouts.

1 The repair
============

.. table:: Faults and repairs

   ==============================  ===================================================  ==============================================
   Fault                           Cause                                                Repair
   ==============================  ===================================================  ==============================================
   A held kernel lost              A released queue whose kernel waited for launch      No fetch while the queue holds a kernel
                                   space still fetched; its next fence blocked it
                                   again and the next hold overwrote the held slot
   A released kernel overtakes     The watch list, the re-check and released queues     Released queues that wait go first, the watch
   an earlier one                  loaded ahead of a waiting parser request             list and re-check load directly only when
                                                                                        nothing waits, and a parser request that has
                                                                                        waited goes ahead of later releases
   A stopped queue still fetches   Requests waiting for a packet slot in the output,    Requests of a stopped queue are dropped where
                                   spare and pick registers were issued when a slot     they wait, one a cycle, with the packet count
                                   freed                                                and the read index rewound
   ==============================  ===================================================  ==============================================

The unit bench ``hws_front_order_tb`` gives 0 of 6 on the frozen RTL and 6 of 6 on the repaired one, for example:

.. code-block:: text

   queue 3 launches 132 133, expected 131 132 133
   watch list, release 0 after the hold: grid took 3a0 3a1 3a2 3af 3a3, expected 3a0 3a1 3a2 3a3 3af
   queue 5 read of packet 1 left 155 cycles after the stop, expected none after 16

Synthesis grew from 59,764 to 61,846 cells, 14,369 to 14,435 registers and 13,628.3 to 13,813.9 um2, and placement gave +35.7 ps at SS in the layout tool, against +12.6 ps in run 18.
A first version formed the drop's flags through the dropped queue's number and gave a 24-cell path of +15.5 ps from ``u_qsched.out_queue`` to the skip flags; each source's flags are now formed from its own queue number.

2 Run 24
========

The clean checkout rebuilt the block and ran the hot-spot ECO, and the views stopped:

.. code-block:: text

   views_scan: chain 9: net _002486_ after member 713 has 0 scan loads ()
   [ERROR FLW-0950] views_scan: the chains of build/eco/jinju_hws_eco.odb and build/flow/reports/asap7/jinju_hws/base/scan_chains.txt do not agree

The chain was whole: repair had rebuffered the scan output of ``u_retire.inc_stage_event[8]`` into a tree whose branch to the next member passes a ``CKINVDCx20``, which the trace did not pass (commit d651190).
Resumed, the views were built and ``jinju_hws_1ghz`` passed 16 checks up to ``ir`` and ``coverage``, slack 84 of 84 among them, before the run was stopped.
CI on commit d651190 (run 26) failed the floorplan check on the same placement:

.. code-block:: text

   FAIL  fences             5 fences: doorbell 86% of 21 unit cells inside, 60% filled

Legalization, with the port registers' padding and the doorbell group already released, moved three slice registers one row toward their pins or 53 nm west, and a fence one row taller still lost two.
The doorbell group is now kept through the placement's legalization, its fence counts the registers' padding (five rows in place of four) and is released before the clock tree (commit 6efd407).
With that placement, legalization after the tree's hold repair left +4.4 ps against the stage's 5 ps floor, so the stage now runs one more hold round when that happens (+6.04 ps, 1,524 hold buffers, 1,413 before the extra round).

3 Run 25, ``make signoff``
==========================

At ``jinju_hws_1ghz`` the verdict is:

.. code-block:: text

   SIGNOFF PASS jinju_hws_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures at ``jinju_hws_1ghz``, runs 20 and 25

   ==============================  ===============  ===================  ===================
   Figure                          Run 20 (frozen)  Run 25 (repaired)    Limit
   ==============================  ===============  ===================  ===================
   Setup at SS, func and bist      +56.6 ps         +32.3 ps             >= 0
   Setup at SS, shift and capture  +75.0 ps         +108.7 ps            >= 0
   Hold at FF / SS                 +5.7 / +16.3 ps  +5.9 / +15.0 ps      >= 0
   Core skew (sign-off)            71.4 ps          88.1 ps
   Port registers (sign-off, SS)   36.3 ps          35.5 ps              50 ps
   Clock slew at registers, TT     50.7 ps          49.9 ps              60 ps
   Power, workload at TT           29.58 mW         29.80 mW
   Drop VDD (frozen map)           0.92%            0.89%                2.4%
   Placed cells                    70,261           72,908               about 50,000
   Logic cells (sign-off's count)  59,630           61,708
   Cell area                       11,075 um2       11,323 um2
   Coverage, lines / branches      not scored       99.7% / 98.9%        90%
   Mutants, all / control          not scored       30 of 30 / 19 of 20  26 of 30 / 14 of 20
   Fence release (bench)           12 cycles        12 cycles            12 cycles
   ==============================  ===============  ===================  ===================

Coverage and the mutants count both testbenches; the top-level bench alone, which binds at a release, gives 99.5% and 98.1% and 26 of 30 and 16 of 20.
The one survivor, ``u_doorbell.doorbell_valid`` stuck at 1, changes no output by the proof case ``tests/mutants/doorbell_valid_high.case``.
The locked bench alone left seven more survivors, in the drop's skip update, the re-check compare, the watched mask and the announce take; the extra testbench ``tb/extra/jinju_hws_extra_tb.sv`` catches each of them (commit 38efa30).

The own checks scan shift, scan capture, gate test enable, reset X on the RTL and on the netlist, clock drop (0.89%, 1.11% at 1.25 times the power) and SLVT share (1.20%) pass, and ``clock_skew`` fails:

.. code-block:: text

   FAIL clock_skew  worst core skew 90.2 ps (ss, 14312 registers), limit 80; port registers within 36.1 ps of the mean (ss, 628 registers, worst u_disp.desc_reg[18]$_SDFF_PP0_), limit 30

The core skew is over the specification's 80 ps in this layout (71.8 ps in run 20), and no attempt on it was made after this run; the row ``clock_skew`` in ``signoff/pending`` gives the figures.
Setup at SS in func and bist fell from +56.6 to +32.3 ps, and the placed cells rose by 2,647, of which about 2,100 come from synthesis and 111 from the extra hold round.

4 Run 25, hot-spot ECO
======================

The bars stay those of run 20's frozen map (weak-node bar 0.71%, ECO drop bar 0.93%; Block specification, Section 12).
Run 25's frozen map is a little lower than run 20's and has five hot tiles, the fifth at ``u_kdesc_lo``:

.. code-block:: text

   VDD  tiles 253, worst 0.887%, 99th percentile 0.847%, median 0.461%
   VSS  tiles 253, worst 0.883%, 99th percentile 0.788%, median 0.363%
   hot   2,1   u_kdesc_lo.u_ram VSS 0.731% over 0.71%
   hot   8,10  u_pktbuf_lo.u_ram VDD 0.763% over 0.71%; u_pktbuf_lo.u_ram VSS 0.712% over 0.71%
   hot   9,10  u_pktbuf_hi.u_ram VDD 0.802% over 0.71%
   hot   16,1  u_retire_rec.u_ram VDD 0.734% over 0.71%
   hot   18,1  u_retire_cnt.u_ram VDD 0.734% over 0.71%

The ECO added 600 M6 and 721 M7 strap segments with 12,370 vias, rerouted no net and added no cell.
On the ECO level's sign-off the worst node is 0.77% on VDD and 0.79% on VSS, within the 0.93% goal, and the hot-spot check leaves one tile:

.. code-block:: text

   hot   9,10  u_pktbuf_hi.u_ram VDD 0.721% over 0.71%
   FAIL hot_spots  1 hot-spot tiles in build/signoff/jinju_hws_1ghz_eco/ir

This is the tile that run 23 left at 0.718%.
The ECO level's verdict, after 105 minutes, is:

.. code-block:: text

   SIGNOFF PASS jinju_hws_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its setup is +33.1 ps at SS and its hold +5.9 ps at FF, the frozen table holds (16 of 16) and the goals pass (5 of 5); ``make signoff`` took 229 min 47 s in all, with the flow stages of the first start reused.

5 Run 26, CI
============

``.ci/run`` on a clean checkout of commit d651190 failed the floorplan check (section 2), after the mutant check had passed with the top-level bench alone (26 of 30 and 16 of 20).
On commit 38efa30 it ran in 12 min 36 s with the extra testbench in the mutant check, and placement gave +7.2 ps at SS in the layout tool.
On commit e06b8c8 it passed in 16 min 5 s with exit status 0.
