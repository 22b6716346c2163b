.. ------------------------------------------------------------------
.. r31_routed_hold.rst  Runs 31 to 34: routed hold, straps after the tree
.. ------------------------------------------------------------------

=====================================================================
Runs 31 to 34: hold on extracted wires, straps drawn after the tree
=====================================================================

Run 28 signed ``jinju_hws_1ghz`` off, but left four figures worse than run 25 or missed: hold at FF at the ECO level (-0.2 ps), the ECO's drop bar (0.947% against 0.93%), the hot tile ``u_pktbuf_hi`` (0.735% against run 25's 0.721%) and the placed cells (74,255 against run 25's 72,908).
All four were taken on in the routing stage, after placement and the clock tree, which stay as they were.
Run 31 is the flow of commit 9a5dfd8 in a scratch checkout, with sign-off's ``slack``, ``electrical`` and ``clocks`` checks, the frozen design's drop run, and the hot-spot ECO's drop run at reaches of 10 and 20 um.
Run 32 is the flow with the settings of commits eddd119 and b6db51a in a scratch checkout, with the frozen design's and the ECO's drop runs and the hot-spot check.
Run 33 is a clean checkout of commit 8121e07 run as ``make signoff`` runs it: the flow, then the first level beside the hot-spot ECO, the ECO level beside the views, then the own checks and the drop maps.
Its routed design is the same as run 32's (the final DEF files compare equal).
Run 34 is ``.ci/run`` on clean checkouts.

1 Hold
======

The ECO level's miss was on ``u_cfg_ring.frame_data[23]`` to ``u_cfg_regs.wdata[23]``, from ``clk_ring`` into ``clk_core``, which only shift and capture time.
The flow had held it at +6 ps or more on estimated wires, and read it at +7.4 ps after global routing.
Read in the layout tool on run 28's routed database with sign-off's FF parasitics the path gives -0.09 ps, close to sign-off's +0.1 ps; with the layout tool's own extraction it gives -6.41 ps:

.. code-block:: text

   sign-off's SPEF:     u_cfg_regs.wdata[23]$_SDFFE_PP0P_/CLK   200.35   slack  -0.09
   layout tool's SPEF:  u_cfg_regs.wdata[23]$_SDFFE_PP0P_/CLK   208.64   slack  -6.41

The 8 ps lie on the ``clk_core`` port net before the trunk buffer (78.65 against 86.96 ps at the trunk's output), so they count against every path from ``clk_ring`` into ``clk_core`` alike, and the layout tool errs on the safe side there.
The routing stage now repairs hold on the extracted routed design, to 3 ps, with the changed nets routed again, and fails on any hold miss or router marker left (commits 38ead14 and 9a5dfd8).

Global routing's hold repair had padded every end that met its 6 ps narrowly.
A trial of its options on run 28's clock tree database, each taken back after it ran, gave:

.. table:: Hold repair after global routing, run 28's tree, FF

   ==========================================  ============  ===============
   Repair                                      Hold buffers  Worst hold (FF)
   ==========================================  ============  ===============
   6 ps, narrow ends padded (run 28)           1,786         +7.8 ps
   6 ps, only the ends that miss               138           +6.1 ps
   3 ps, only the ends that miss               51            +3.3 ps
   ==========================================  ============  ===============

The stage now takes on only the ends that miss.
The routed repair then adds 47 hold cells in run 31 and 13 in run 32.

2 Drop
======

Drawn in the floorplan, the left-out M5 pair at the row end of ``u_retire_cnt``'s pin channel had changed the routability-driven placement and the tree (run 29).
Global routing now draws it, once placement and the tree are fixed, by copying the drawn pair's straps, via stacks and patches one pitch over, at the four SRAMs whose last drawn pair stands more than a pitch from the row end (commit 9a5dfd8).
The placed DEF stays as it was in run 28.
A first version copied only the straps and vias, and detailed routing left 1,092 "Rect Only" markers on M3, where the via stacks' patches were missing; a second left one patch without its via, which the routing stage's supply check stopped.

The hot tile ``u_pktbuf_hi`` then read 0.750% after the ECO, worse than run 28, and doubling the ECO's reach gave only 0.744%.
The packet-buffer SRAMs read about 0.2% more drop than the cells around them, most of it between their M4 supply pins and the M5 straps at 2.7 um, which the ECO cannot add to.
Global routing now copies each M5 pair over the two packet buffers half a pitch over, with its vias to the pins and to M6 (commits eddd119 and 8121e07), and the ECO's reach is 20 um (commit b6db51a).

.. table:: Drop of the frozen design and after the hot-spot ECO, VDD unless named

   ============================================  ==========  ==========  ==========
   Figure                                        Run 28      Run 31      Run 32
   ============================================  ==========  ==========  ==========
   Frozen worst node                             1.156%      0.952%      0.952%
   Frozen ``u_pktbuf_hi``                        0.843%      0.841%      0.793%
   Frozen ``u_pktbuf_lo`` (VSS)                  n/a         0.729%      0.670%
   Frozen hot tiles                              4           3           3
   ECO strap segments, M6 and M7                 456, 635    273, 469    274, 505
   ECO worst node                                0.947%      0.874%      0.869%
   ECO ``u_pktbuf_hi``                           0.735%      0.750%      0.698%
   ECO ``u_pktbuf_lo`` (VSS)                     n/a         0.713%      0.668%
   Hot tiles left after the ECO                  1           1           0
   ============================================  ==========  ==========  ==========

Run 31's ECO column is at the former reach of 10 um; at 20 um it read 0.872%, 0.744% and 0.716% with 292 and 504 segments.
The frozen worst node of runs 31 and 32 is ``clkbuf_leaf_3_clk_core_trunk_out`` at (183.4, 3.5) um in the same pin channel, where run 28's was.

3 Size
======

.. table:: Placed cells without taps and fill, layout tool's count

   ====================================  ==========  ==========  ==========  ==========
   Figure                                Run 25      Run 28      Run 31      Run 32
   ====================================  ==========  ==========  ==========  ==========
   Placed cells                          72,917      74,264      72,638      72,563
   Hold cells                            3,311       3,457       1,847       1,821
   ====================================  ==========  ==========  ==========  ==========

Sign-off counts nine cells fewer than the layout tool (run 28: 74,255 against 74,264).

4 Sign-off
==========

Run 33 ran the flow from a clean checkout of commit 8121e07, then the first level beside the hot-spot ECO and its drop run, and the ECO level beside the views.
The ECO level's first run failed its slack check only on the rows ``jinju_hws_1ghz_eco:slack:hold/shift/FF`` and ``hold/capture/FF`` of ``signoff/pending``, since nothing failed under them any more; it was stopped, the rows of the mended misses left the list (commit 46c8034), and the level ran again.

.. code-block:: text

   fail pending/hold/shift/FF: nothing fails under the pending row jinju_hws_1ghz_eco:slack:hold/shift/FF: remove the row
   SIGNOFF PASS jinju_hws_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jinju_hws_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS hot_spots  no hot spot in build/signoff/jinju_hws_1ghz_eco/ir

.. table:: Sign-off figures, run 28 and run 33

   ==========================================  ======================  ======================
   Figure                                      Run 28                  Run 33
   ==========================================  ======================  ======================
   Setup at SS, func and bist                  +36.9 ps                +20.0 ps
   Setup at SS, shift and capture              +73.4 ps                +75.5 ps
   Hold at FF, ``jinju_hws_1ghz``              +0.1 ps                 +3.7 ps
   Hold at SS                                  +10.4 ps                +9.1 ps
   Setup at SS, ``jinju_hws_1ghz_eco``         +33.2 ps                +21.9 ps
   Hold at FF, ``jinju_hws_1ghz_eco``          -0.2 ps                 +3.7 ps
   Core skew, ``jinju_hws_1ghz_eco``           62.9 ps                 63.1 ps
   Core skew, sign-off and own check           64.2 ps, 64.1 ps        64.5 ps, 65.4 ps
   Port registers, sign-off and own check      20.9 ps, 21.3 ps        21.0 ps, 21.7 ps
   Frozen drop, VDD and VSS                    1.156%, 0.894%          0.952%, 0.837%
   Drop after the ECO, VDD and VSS             0.947%, 0.863%          0.869%, 0.837%
   Worst clock cell, own check                 1.14%                   0.95%
   Power, workload at TT                       30.05 mW                29.97 mW
   Placed cells, sign-off                      74,255                  72,554
   Cell area                                   11,578 um2              11,462 um2
   Coverage, lines and branches                99.7%, 98.9%            99.7%, 98.9%
   Mutants, all and control                    30 of 30, 19 of 20      30 of 30, 19 of 20
   SLVT share, own check                       1.44%                   1.52%
   Bench runs                                  53.5 s                  57.6 s
   ==========================================  ======================  ======================

Setup at SS fell by 16.9 ps, to ``u_retire.e0_valid`` from the completion port, with the routing stage's repairs changed; the paths were not traced further.
Every own check passes: scan shift (16 chains of 923 to 924 flops), scan capture (9,005 flops behind closed gates kept their bits), the clock gates' test enable, reset X in the RTL and the netlist, clock skew, clock drop, SLVT share and utilization (54.1%).
CI (run 34) passed on a clean checkout of commit 8121e07 in 18 min 2 s, with the placed slack at -6.5 ps in the layout tool as in run 28, while run 33's sign-off runs shared the machine, and on a clean checkout of commit 466e0e6, which adds only records, in 15 min 23 s.

5 Still open
============

- The size estimate of about 50,000 placed cells: 72,554, below run 25's 72,908.
- ``make release`` has not been run on release 2.0.
