.. ------------------------------------------------------------------
.. r12_functional_eco.rst  Runs 12 and 13: the functional ECO
.. ------------------------------------------------------------------

==================================================
Runs 12 and 13: functional ECO and release 1.2
==================================================

Release 1.2 changes three things in release 1.1's routed block, as a functional ECO on the hot-spot ECO's database.
Every clock gate takes its test enable from ``scan_en`` instead of ``test_mode`` (F1), sign-off times a ``capture`` mode with both clocks on the same edges (F2), and the ring crossing's request becomes a toggle that the register file echoes, cleared only by the core reset, so that it works at any ``clk_core`` period up to 100 ns (F3).
The frozen design's RTL, bench, model, constraints and scripts are unchanged; the RTL, bench, document and constraint changes are patches in ``eco/feco`` that make applies to a copy in ``build/feco/src``.
The ECO has its own sign-off level, ``jinju_hws_feco``.

1 Patched RTL and bench
=======================

The RTL patch touches the ring node and the register file (F3), and renames the clock-gate test input of six units to ``scan_en`` (F1).
The reset synchronizers keep ``test_mode``.
Synthesis of the patched RTL gives 58,548 cells against 58,439, with one register fewer (``u_cfg_regs.abandoned``).

The bench patch folds the new cases into the ``ring`` and ``resets`` runs: register accesses at ``clk_core`` periods of 1.111, 10 and 100 ns, a ring reset in every ring cycle of an access at each period followed by a frame to the node, core resets in the middle of an access, accesses in the first cycle after each reset, and 24 random trials of the resets at their new minimum lengths, alone and together.
The ``events`` run gains the cases for mutants 96 and 112, and the ``ring`` run's slow-clock frames catch mutant 0.
The sign-off bench check of the ECO level passed all twelve runs in 49 s, with coverage and the mutant check passing (``make feco-bench``).
On release 1.1's RTL the new cases fail as they should, for example the frame behind a ring reset at a 100 ns core clock was answered with the previous access's data:

.. code-block:: text

   response 000000300001485310098000 to the read of event 9

Mutant 16 (the test enable of one retire-unit clock gate tied low) changes nothing that reaches a port after the shift phase and its reset, so no bench run catches it.
The own check ``own-gate-test-enable`` catches it on the RTL: every one of the 872 gates must pass the clock in shift and follow its enable at capture.

.. code-block:: text

   FAIL gate_test_enable 872 gates: 12 shift edges blocked        (mutant 16)
   PASS gate_test_enable  872 gates pass 12 shift edges and follow their enables at 2 capture edges

The scan bench gains a capture run on the netlist: it shifts a pattern in, gives one capture edge with ``test_mode`` high and ``scan_en`` low, shifts out, and expects every flop behind a gate whose enable is low to keep its bit.
On release 1.1's netlist it fails, which ``make check-scan-capture-case`` shows:

.. code-block:: text

   PASS scan_capture_case  3901 of 8177 flops behind gates with ENA 0 changed at the capture edge

2 Patch of the database
=======================

No tool computes a functional patch.
``eco/feco_netlist_diff.py`` compares release 1.1's synthesized netlist with the patched one register by register.
A structural comparison marked about 8,000 registers all over the block as changed, because synthesis maps the whole flat block a little differently after any change, so the script compares each register's input cone as a function: exactly where a cone has 20 leaves or fewer, and on 6,144 random values otherwise.
It finds changes only in ``u_cfg_ring`` and ``u_cfg_regs``:

.. code-block:: text

   registers  14432 before, 14431 after
   removed    1
   added      0
   renamed    2
   changed    174 registers, 0 other endpoints
   test enable from scan_en  872 clock gates
   cells to copy  307, nets of the database reused  262

``eco/feco_patch.tcl`` copies the 174 cones into the hot-spot ECO's database, finds every leaf by query, sweeps the gates that no longer drive anything, removes the register that the patch drops and renames the two whose kind changed.
Hold buffers that stand alone in front of a changed register's pin stay there (63 pins), because a pin's hold need comes with its clock and not with its cone.
For F1 it re-roots the gates' part of the ``test_mode`` buffer tree on ``scan_en`` and moves the five loads that come from the reset synchronizers' forcing back to ``test_mode``, so four nets change (``port_buffer_net6707``, ``net654``, ``net1060`` and ``net1065``) and every one of the 872 gates' SE pins traces to ``scan_en``.
The removed register leaves chain 8 two flops short, so ``u_doorbell.ready_reg`` moves from the end of chain 15 to the end of chain 8, and the chains stay at 901 and 902 flops with no new lockup latch.
Every cell added, removed, renamed or moved is listed with its reason in ``build/feco/patch_list.txt``, and ``signoff/jinju_hws_feco_except.toml`` is written from that list.

.. code-block:: text

   feco: cells added 307, removed 518, renamed 2, pins moved 4; nets changed 1177

3 Repair, placement and routing
===============================

The first complete pass missed setup at SS by 105.5 ps in the layout tool's report, on a start path from ``u_cfg_regs.address[10]`` to ``ack_data_out[29]``.
None of its cells was new.
An AND5 gate of that path had gained a new load 77 um away, and the new cones come from synthesis unbuffered, one gate driving 77 pins.
``eco/feco_repair.tcl`` therefore isolates every start net's far new loads (over 10 um from the driver) behind a BUFx4 beside the driver, so that the start path sees one pin more and not the new wire, and then repairs design rules and setup on the new cones alone, with every start cell locked and dont_touch (201 nets isolated, 123 buffers, 24 new cells sized).

``eco/feco_place.tcl`` removes fillers in a window round each new cell and legalizes the new cells with every start cell locked.
A new cell must also find a site where the held wiring leaves each M1 pin a free M2 track.
Two AO332 gates found none in any window and at either drive strength; they are placed on their nearest site, and the two held nets whose M2 wiring crosses the one that needed it are routed again with the changed nets.
The largest displacement is 15.5 um.

``eco/feco_route_scratch.tcl`` reads the placed DEF in a scratch session, makes every other net special with its routed shapes, and routes the 784 changed nets; ``eco/feco_route.tcl`` splices their wiring into the placed database and compares every held net's wiring with the start.

.. code-block:: text

   feco_route_scratch: 784 nets to route, 72343 nets held with 1494528 shapes
   feco_route_scratch: 0 router violations left
   feco_route: 72343 of 72343 held nets routed as before, 0 differ, supply nets the same

4 Hold and the final database
=============================

Hold is timed on the extracted routed patch in all four modes at FF and SS, and no endpoint fails (worst +4.6 ps at FF, as in release 1.1 by the same report).
A setup repair on the extracted wiring of the changed nets finds nothing to add, so the second round of placement and routing, which would take its buffers, has no cell to place.
Fill goes back into the free sites, and the held-net comparison from the patch to the final database again finds 72,343 of 72,343 nets unchanged.

5 Sign-off, run 12
==================

Run 12 was ``make signoff`` of commit b72eb83 from a clean checkout with the locked files copied in, in 125 min, with a CI run beside it for part of that time.
The first attempt of it was stopped after the layout stages, because a check of the trial database found that the ECO's hand-off netlist still held taps and fillers, which have no simulation model, so the scan shift and capture runs could not compile; commit b72eb83 writes it without them, as the frozen design's netlist is written.
``make signoff`` runs the three levels in two chains, since three whole runs at once do not fit in the machine's memory: the frozen level followed by the hot-spot ECO, beside the functional ECO.

.. code-block:: text

   SIGNOFF PASS jinju_hws: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jinju_hws_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS hot_spots  no hot spot in build/signoff/jinju_hws_eco/ir
   SIGNOFF PASS jinju_hws_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan_shift  16 chains of 901 to 902 flops pass the pattern after their length, 966 shifts
   PASS reset_x_rtl  0 of 11 control outputs unknown over 400 core cycles after reset
   PASS reset_x_netlist  0 of 11 control outputs unknown over 400 core cycles after reset
   PASS clock_skew  worst core skew 74.7 ps (ss, 14308 registers), limit 80; port registers within 26.6 ps ...
   PASS clock_drop  worst clock-cell drop 0.80% of 0.70 V (1.00% at 1.25x power) over 2022 clock cells ...
   PASS slvt_share  0.82% SLVT (566 of 68742 instances, 158 masters), limit 25% ...
   PASS utilization  54.2% (67694 cells 10620 um2, macros 4552 um2, core 27971 um2), target 54% +- 2 ...
   PASS scan_capture  7979 flops behind 764 gates with ENA 0 kept their bits, 6448 others captured
   PASS gate_test_enable  872 gates pass 12 shift edges and follow their enables at 2 capture edges
   PASS hot_spots  no hot spot in build/signoff/jinju_hws_feco/ir

The frozen check of the ECO level passed with the 522 exceptions of the patch list, and the goals that were set before the ECO first ran all held:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 266 s
         note: placement: frozen.except allows 520 changes
         note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 555 s
   PASS  goals        10 of 10 items passed, 0 s

The utilization check reads the start's global placement, which the ECO does not redo.

Commit 2e6e7ab adds run 12's record, drop maps and layout picture, and commit 131372c its documents; neither changes a design file.

6 Release 1.2, run 13
=====================

Run 13 was ``make release`` on commit 131372c, in a clean checkout with the build of run 12, in 69 min, and is release 1.2:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  drc          3 of 3 items passed, 3544 s
   PASS  mutants      2 of 2 items passed, 3937 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jinju_hws_feco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS hot_spots  no hot spot in build/signoff/release/ir

``.ci/run`` on a clean checkout of commit 131372c with an empty environment passed in 17 min 8 s, beside the release run, and on commit b72eb83 in 12 min 39 s, beside run 12.

7 Figures against release 1.1
=============================

The table sets the functional ECO's level of run 12 against the hot-spot ECO's level of release 1.1, which run 12 measured again with run 11's figures.

.. table:: Release 1.1 against release 1.2

   =========================================  ===================  ===========================
   Figure                                     Release 1.1          Release 1.2
   =========================================  ===================  ===========================
   Placed cells without taps and fill         68,821               68,733
   Standard-cell area                         10,929.5 um2         10,926.8 um2
   Cells added, removed, resized, moved       metal only           432, 520, 0, 0
   Nets rerouted                              no signal net        1,302
   Wire length                                589,684 um           597,891 um
   Setup WNS at SS, func and bist             +63.0 ps             +64.8 ps
   Setup WNS at SS, shift                     +211.9 ps            +203.3 ps
   Setup WNS at SS, capture                   not timed            +203.3 ps
   Hold WNS at FF, every mode                 +3.2 ps              +3.2 ps
   Hold WNS at SS                             +12.5 ps             +9.9 ps
   Core skew, own check and sign-off          70.9 and 69.5 ps     74.7 and 72.0 ps
   Port registers, own check and sign-off     26.0 and 26.8 ps     26.6 and 28.6 ps
   Power of the power virus                   26.50 mW             26.52 mW
   Worst drop, VDD and VSS                    0.798% and 0.756%    0.799% and 0.756%
   Worst clock-cell drop                      0.83%                0.80%
   SLVT share                                 0.82%                0.82%
   Scan chains                                901 and 902 flops    901 and 902 flops
   DRC violations and LVS                     0, passes            0, passes
   =========================================  ===================  ===========================

The figures that move do so for these reasons.

- The cells: 307 cone cells, 123 repair and isolation buffers and the new names of the two renamed registers come in, and 517 swept gates (24 of them hold buffers on the old cones' inner nets), the removed register and the old names of the two renamed registers go out, so the block ends with 88 cells fewer.
- The wire length grows by 8,207 um, because the new cones sit near the ring node on the west edge while their leaves and loads lie in the scheduler, the queue context and the event banks, and the changed nets detour round the held wiring.
- Setup at SS in shift falls by 8.6 ps on the ``rst_core_n`` recovery path to the core reset synchronizer, whose wiring is held: the nets of its two input buffers gained 0.7 and 1.3 fF from the new wires routed beside them.
  The func and bist setup rises by 1.8 ps, because the isolation buffers take new loads off start nets.
- The capture mode is timed for the first time, with the same paths as shift at the top.
- Hold at SS falls by 2.6 ps and the skew rises by 2.5 ps at sign-off and 3.8 ps in the own check, from the rerouted clock leaf net of the removed register (``clknet_leaf_155_clk_core_trunk_out``) and the coupling of new wires to held clock and data wires; no endpoint fails and both stay within their limits.
- The own skew check reads the ECO's own extraction (``flow/views_spef.tcl``), while the frozen level's reads the flow's final extraction, so part of the 3.8 ps may come from the two extractions.
- The worst clock-cell drop falls from 0.83% to 0.80% because the frozen level's figure is before the hot-spot ECO's straps and this one after them.

8 Not checked, or open
======================

- Two AO332 gates found no site with a free M2 track for each pin in any window or at either drive strength; they stand on their nearest sites, and the router reached them once the two held nets over the first were routed again.
- The causes of the 2.5 ps of skew and 2.6 ps of hold at SS were not traced net by net.
- The capture run checks only the flops behind closed gates, since no model predicts what the others capture.
- The size stays missed (68,733 placed cells against about 50,000).
- The early run of the ECO level in CI fails on exceptions that it should leave out for unstitched chains; the row stands in ``signoff/pending`` with a ``tool:`` reason.
