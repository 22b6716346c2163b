.. ------------------------------------------------------------------
.. r18_rtl_for_speed.rst  Run 18: RTL for 1.0 GHz, synthesis and placement
.. ------------------------------------------------------------------

=====================================================================
Run 18: the RTL for 1.0 GHz, its synthesis and placed timing
=====================================================================

Run 14 put release 1.2's worst paths into the groups P1 to P14 and gave an RTL change for each.
Run 18 is those changes written, synthesized with the rest of the block at ``clk_core`` 1.000 ns and placed, together with the new re-check path that brings every fence release within 12 cycles.
The RTL is that of commit 981a922, and the placed figures come from commit 2c11580, whose flow adds the placement of the port-edge reset flops beside their ports and a fix to the scan stitching.

1 RTL changes
=============

Each change keeps one dispatch and one completion a cycle, 48 cores and every output cycle for cycle, except the new re-check path, which releases a queue earlier.
The structures that synthesis at 1.0 GHz mapped as chains again are written with explicit levels, whose group nets are kept.

.. table:: RTL changes by path group

   =====  ==========================================================================================
   Group  Change
   =====  ==========================================================================================
   P1     The parser's size check tests bits 34 to 19 of each product for zero from the carry-save
          pair without adding them, with the carry into bit 19 from a lookahead tree.
   P2     The free-slot search takes the first free slot of 16 groups of eight, then the first
          group over four quarters, within one cycle. The extra register edge of the plan would have
          shown at the ports, so it was not used.
   P3     The parser's fence compare is a tree of 4-bit greater and equal flags in three levels.
   P4     Both re-checks register their compare on the edge that brings the second operand, so the
          apply edge only decodes the queue.
   P5     ``watched`` is a 64-bit register set by ``watch_take`` and cleared by the entry's hit.
   P6     The release search and the held-slot multiplexer work in two levels of eight.
   P7     The fetch address takes its carries from groups of five bits.
   P8     The event increment takes its carries from a three-level AND tree.
   P9     The retire pick takes the first done head of 16 groups of eight, then the round-robin
          group; the completion count's increment and the done test lose their carry chains.
   P10    The occupancy unit registers next cycle's request from the fit compare and both winners,
          and searches six groups of eight cores, then the group.
   P11    Four port-edge reset flops gate the valid and ready outputs of their edges
          (Block specification, Section 5.2).
   P13    None: the register file's cones of release 1.2's functional ECO were re-synthesized with
          the fold and none of their paths comes within +50 ps after placement.
   P14    None in the RTL.
   =====  ==========================================================================================

The re-check path is described in the Block specification, Section 4.3.
A completion's increment is announced to the scheduler in the cycle before the event bank is read, and one blocked queue off the watch list that waits on that event reads its wait value from ``u_qctx`` while the increment is in flight.
The compare with the broadcast value is registered at E5 and the launch register loads at E6.

2 Bench
=======

``signoff run signoff/jinju_hws_1ghz.toml --only lock,design,bench`` on the merged RTL gave lock 3 of 3, design 14 of 14 and bench 15 of 16:

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 82 s
           fail run/test=events,period_ns=1.000: BENCH FAIL events: 1 errors, after: BENCH ERROR
           cycle 16601: no increment of the even bank delayed a re-check of event 34
   figures: bench_dispatch_per_cycle=1 bench_completion_per_cycle=1 ... bench_fence_release_cycles=12

The fence run's fifth queue, off the watch list, is released in 12 cycles and the oldest in 11, against 17 and 11 before.
The fence run's binary gave the same two figures at 0.997 and 1.111 ns.
The events run's case ``recheck_timed`` expects an increment of another event in the same bank to delay the re-check, which is true only of a re-check that reads the bank.
The announced re-check reads no bank, so the queue is released in 12 cycles at every offset and the case's last check fails, while its bound of the alone figure to two cycles more holds.
The bench is locked, so the case stays as it is and its item is on the pending list.
``make units`` passes, with new unit-bench cases for the parser's three trees and for the scheduler's announced re-check and its fallbacks, each seen to fail on a broken copy of the RTL.

3 Synthesis
===========

Synthesis of the whole block at 1.000 ns gave the figures below, against run 16's synthesis of release 1.2's RTL at the same period.

.. table:: Synthesis at 1.000 ns

   ==========================  ============  ============
   Figure                      Run 16        Run 18
   ==========================  ============  ============
   Cells                       58,819        59,764
   Registers                   14,431        14,369
   Area (um2)                  13,520.6      13,628.3
   Estimated miss              83 ps         48 ps
   Latest path                 parser        ``cmpl_ready`` from its edge flop
   ==========================  ============  ============

The estimate counts wires by fan-out, before the flops are placed, and the latest path is the edge flop's, which the layout places beside its port.
Each unit synthesized alone (``make unit-cells``, the occupancy unit at its default of 64 cores) gave the counts below, against the same units at commit 2429626.

.. table:: Units synthesized alone at 1.000 ns

   ================  ==========  ==========  ==========  ==========
   Unit              Cells       Cells       Area (um2)  Area (um2)
                     2429626     981a922     2429626     981a922
   ================  ==========  ==========  ==========  ==========
   ``hws_qsched``    17,381      19,264      2,617.5     2,783.1
   ``hws_qctx``      1,314       1,247       172.7       150.8
   ``hws_parser``    5,199       5,021       706.4       696.0
   ``hws_dep``       1,452       1,435       184.5       187.0
   ``hws_occ``       16,667      16,571      2,375.9     2,372.1
   ``hws_retire``    13,208      13,241      2,358.6     2,356.2
   ``hws_doorbell``  1,882       1,894       313.7       314.3
   other units       7,693       7,693       977.3       977.4
   All               64,796      66,366      9,706.6     9,836.9
   ================  ==========  ==========  ==========  ==========

The scheduler grows by 1,883 cells and 165.6 um2, most of it the 64 compares of the announced event with each queue's wait event and the 64-way multiplexers of the held slot and wait event, which the plan had not budgeted.
``hws_qctx`` loses its registered wait field, since the announced re-check takes the wait value from the macro's output.
The parser, event, occupancy and retire changes together save 14.1 um2, against the 148 um2 that run 14 budgeted for all of P1 to P11.

4 Placement
===========

Placement used release 1.2's outline (245.16 x 122.58 um), since utilization after scan insertion and global placement is 54.7% (``make own-utilization``: 69,630 cells, 10,747 um2, macros 4,552 um2, core 27,971 um2), within 54 +- 2%.
The standard cells and taps take 10,747 um2 of the 11,461.85 um2 that the slot holds at 54% (run 14), 91 um2 more than run 16 and 127 um2 more than release 1.2.

``make placed-endpoints`` times the placed database in the layout tool at SS, with ideal clocks and the placement's parasitics, and sorts the endpoints into run 14's groups.
The worst slack went through four placements:

.. table:: Placed worst slack at SS, layout tool

   =======  ==============================================  ========  ========================================
   Commit   Design                                          WNS (ps)  Worst path
   =======  ==============================================  ========  ========================================
   2429626  release 1.2's RTL (run 16)                      -75.8     ``u_parser.back_row1`` to ``check_met``
   a01e057  parser changes and the north edge flops         -66.0     synchronizer to ``disp_valid``
   8515019  every RTL change                                -28.6     ``u_cmpl_edge_reset`` to ``cmpl_ready``
   c2a56b2  edge flops, gates and port buffers at the pins  +50.3     none below +50 ps
   2c11580  the same, with the last retire-unit change      +12.6     ``ctx_recheck_queue`` to ``recheck_met``
   =======  ==============================================  ========  ========================================

Placed where global placement left it, the completion edge's reset flop sat in the middle of the die, and after the flop had moved its two inverters and slew buffers stayed there, so the path ran to the middle of the die and back.
Moving only the flop left the inverters behind and made it worse (-215 ps), so ``flow/edge_reset_place.tcl`` moves the flop and every cell on its paths of up to six cells to the ports, the port buffers included, to the mean position of the ports that each reaches.
``disp_valid``'s port buffer had stood away from its pin for the same reason.
The last retire-unit change took no reset off ``append_seen`` and moved the placement enough to bring the new re-check compare to +12.6 ps.

The table compares each group with run 14's reading of release 1.2's routed database at 1.0 ns in the layout tool.

.. table:: Endpoints by path group, SS

   =====  ==================================  ================  ==================
   Group  Description                         Run 14 (routed)   Run 18 (placed)
                                              below 0, worst    below +50, worst
   =====  ==================================  ================  ==================
   P1     Parser size check                   2, -68.2          0
   P2     Parser slot allocation              6, -49.7          0
   P3     Parser fence compare                1, -44.7          0
   P4     Re-check to fence release           54, -46.8         0
   P5     Watch list to re-check issue        13, -40.4         0
   P6     Launch port                         7, -32.4          7, +17.8
   P7     Fetch address                       2, -12.2          0
   P8     Event increment                     16, -43.4         0
   P9     Retire pick                         8, -41.1          2, +36.6
   P10    Pick loop and ``core_reg``          5, -27.8          0
   P11    Reset-gated outputs                 3, -48.9          1, +42.3
   P12    ``disp_*`` data outputs             0, +32.4          1, +42.5
   P13    Register file                       58, -44.2         0
   P14    Inputs behind hold buffers          9, -8.6           0
   other  new re-check compare                                  1, +12.6
   =====  ==================================  ================  ==================

No endpoint is below 0, and 12 are below +50 ps, against 184 below 0 and 639 below +50 in run 14.
The placed target of the Block specification, Section 4.6, at least -30 ps, is met with 42.6 ps to spare.
Placement alone reads with ideal clocks, and the clock tree, routing and extraction take some of that back (run 19).

5 Not checked, or open
======================

- The events run's case fails on the new RTL, and the case is locked (pending list).
- The scheduler and ``hws_qctx`` together grew by 143.7 um2, most of it the announced re-check, which run 14 did not budget; the block stays within the slot at 54.7%.
- The gains of each change were not measured one at a time in the layout; the placed table measures them together.
- The scheduler's watch-list launch (P6, +17.8 ps) and the new re-check compare (+12.6 ps) are the paths with the least placed slack.
