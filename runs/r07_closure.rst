.. ------------------------------------------------------------------
.. r07_closure.rst  Mutant check, hold repair and closure run
.. ------------------------------------------------------------------

=================================================
Run 07: mutant check, hold repair and closure run
=================================================

Run 07 takes the frozen design of run 05 to its closure run.
It holds one change of the RTL after the freeze, a new hold plan in the layout scripts, and a faster bench.

1 Response-ring store and the mutant check
==========================================

Run 05 left the mutant check open: sign-off's re-read of the RTL wrote the retire unit's store ``half_queue[6*response_tail[2:0] +: 6] <= head_queue`` as a part-select with a negative signed base, which its simulator reads as zero, so run ``test=errors`` failed with no mutant on.
Both halves of the ring now store by a mask and a left shift by ``6*tail`` (commit 0eec6be).
This is the only change of the RTL after the freeze, and its only reason is that report.

The change is proved not to alter the function.
``make equivalence-rtl-freeze`` proves the netlist that synthesis makes of the new RTL equal to the RTL of the freeze commit a898d0b, register by register, and the placed-netlist check of CI proves the placed netlist equal to the new RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
   ... boxes, compared at their pins alone: 9
   rtl_freeze: exit 0, 0 passes

The same check on a copy of that netlist with the gate before ``db_ready`` swapped for its dual ends in ``NOT-EQUIVALENT (exit 1)``, as it must.

The command's mutant check then ran on the new RTL (``--only mutants``, four jobs, 1,268 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1268 s
     all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
     control: 80 % (at least 70), 16 of 20 caught (4 others proved equivalent)

Its pending row was removed, and the hand-mutant run that stood in for it (run 06) left CI and ``make signoff``.
Seven mutants survive, and each still needs a better test; they are listed at the end of this record.

2 Hold repair at its cause
==========================

Run 05's routed database held 7,459 hold buffers, about 9% of its placed cells.
``scripts/hold_breakdown.tcl`` counts a database's hold buffers by the endpoints they feed, and, with the buffers taken out again, the hold misses by class at one corner.
On run 05's clock-tree database the 6,122 buffers of the tree step split as follows.

.. table:: Hold buffers of run 05 after the clock tree, by endpoint

   ==========================================  ==========  ===============================================
   Endpoint                                    Buffers     Misses without the buffers, FF, 10 ps margin
   ==========================================  ==========  ===============================================
   Scan-in pins of chain neighbours            3,993       3,527, of them 2,992 only within the margin
   SRAM inputs                                 973         357, worst -33.1 ps
   Functional D pins                           743         248, worst -115.5 ps (clk_ring to clk_core)
   More than one class, or not traced          413
   ==========================================  ==========  ===============================================

Three causes stood out.
Every buffered scan link joined flops on two different leaf buffers, because the chains were stitched by location before the tree existed, and half of all links did so.
The SRAMs were clocked with their registers, although they need 50 ps of hold on every input.
In shift mode the tester clocks both domains on the same edges, and the small ``clk_ring`` tree arrived over 100 ps before ``clk_core``, so every ring register feeding a core register needed that much padding.
On top of these the 10 ps margin stacked on the 8 ps hold uncertainty.

The fixes are all in the layout scripts (commit b873cd0).
After the tree, each chain's ``clk_core`` part is put in order leaf by leaf (``flow/scan_reorder.tcl``), and links between leaves fell from 7,394 to 2,891; the rest are links that layout repair had routed through buffers, which stay.
The SRAM clock copies are fed two tree stages above the register leaf.
Eight BUFx4 at the ``clk_ring`` root bring its mean arrival to 280.7 ps against 284.1 ps for ``clk_core`` (the flow's estimate at SS).
The margin is 4 ps, and the LVT hold buffers HB1xp67 to HB4xp67 are free for repair.

.. table:: Hold repair before and after

   ===========================================  ===================  ===============
   Figure                                       Run 05               Run 07
   ===========================================  ===================  ===============
   Hold endpoints repaired after the tree       4,396                590
   Hold buffers after the tree                  6,122                1,268
   Hold buffers added at global route           1,337                1,580
   Hold buffers in the routed design            7,459                2,848
   Of them on scan-in, SRAM and D pins          3,783, 63, 268 (*)   2,261, 72, 505
   Setup WNS at global route, SS                +57.5 ps             +67.7 ps
   Hold WNS at global route                     +10.0 ps             +8.9 ps
   Placed cells without taps and fill           82,173               78,502
   ===========================================  ===================  ===============

(*) The routed design of a first pass with the same fixes but the old chain order, since run 05's own routed database holds buffers added at global route that the breakdown counts with the rest.
The D-pin buffers rose because ``clk_ring`` now arrives with ``clk_core``, so the core-to-ring crossing registers hold against each other in shift mode where they did not before.
Hold repair at global route still adds about 1,600 buffers, because the route's parasitics put some scan links below the margin that the placement estimate had above it.
The placed count stays far above the estimate of 50,000 (Block specification, Section 7).

3 Bench
=======

The re-check trial of the ``events`` run is directed: the four signalling queues release their 32 increments together, and a timed trial checks at the ports that an increment of the same bank delays a re-check on some offset and never by more than 2 cycles.
Register set-up and read-back with no traffic in flight run ``clk_core`` at four times its period; traffic and the whole ``workload`` run keep 1.111 ns.
The 12 runs took 19.4 s in the bench check, against 37.0 s before.

4 Closure run
=============

The closure run is ``make signoff`` on a clean checkout of commit d188acb beside the locked limits, so the lock group compared the project's copies this time.
It rebuilt everything from synthesis to GDS and the views, ran the whole sign-off with four jobs, and then the own checks and the drop maps:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2155 s
   PASS  crossings    12 of 12 items passed, 2254 s
   PASS  coverage     3 of 3 items passed, 3495 s
   PASS  power        4 of 4 items passed, 3531 s
   PASS  ir           2 of 2 items passed, 5117 s
   PASS  drc          3 of 3 items passed, 6430 s
   PASS  gatesim      24 of 24 items passed, 6431 s
   PASS  mutants      2 of 2 items passed, 7156 s
   SIGNOFF PASS jinju_hws: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan_shift  16 chains of 902 to 903 flops pass the pattern after their length, 967 shifts
   PASS clock_skew  worst core skew 34.2 ps (ss, 14315 registers), limit 80; port registers within 13.8 ps ...
   PASS clock_drop  worst clock-cell drop 1.10% of 0.70 V (1.37% at 1.25x power) over 1746 clock cells ...

.. table:: Figures of the closure run against the frozen design

   ========================================  ==============================  ================================
   Figure                                    Run 05                          Run 07
   ========================================  ==============================  ================================
   Verdict                                   SIGNOFF OPEN (mutants)          SIGNOFF PASS
   Setup slack, SS                           +63.1 ps func, +167.0 ps shift  +102.8 ps func, +353.6 ps shift
   Hold slack, worst corner                  +5.1 ps                         +5.9 ps (FF)
   Clock latency, skew, port skew            256 ps, 33.4 ps, 13.1 ps        264 ps, 36.3 ps, 13.2 ps
   Power of the power virus                  26.29 mW (SRAMs 13.89 mW)       25.96 mW (SRAMs 13.88 mW)
   Static drop, worst rail                   0.80% (5.6 mV)                  1.10% (7.7 mV, VDD)
   Clock-cell drop, own check                0.80%                           1.10% (1.37% at 1.25 times)
   Mutants caught, full and control draw     not drawn                       27 of 30, 16 of 20
   Coverage of lines and branches            100%, 99.5%                     100%, 99.5%
   Placed cells without taps and fill        82,022                          78,502
   Hold buffers                              7,459                           2,848
   Router and DRC violations                 0 and 0                         0 and 0
   Run time with four jobs                   88 min                          127 min (mutants drawn)
   ========================================  ==============================  ================================

The worst path of each mode and corner is given below, from the command's timing reports (setup at SS and FF with maximum and minimum RC as the command pairs them).

.. table:: Worst paths by mode, run 07

   ======  ======  ======  ==========  ========================================================================================================================
   Mode    Corner  Check   Slack       Path
   ======  ======  ======  ==========  ========================================================================================================================
   func    SS      setup   +102.8 ps   ``u_occ.winner_last[2]$_SDFF_PP0_`` to ``u_occ.upper[26]$_SDFFE_PP0P_``
   func    SS      hold    +20.0 ps    ``u_retire.writeback_entry[2].saved_addr[0]$_SDFF_PP0_`` to ``u_qsched.queue_state[46].state_held_slot[1]$_SDFFE_PP0P_``
   func    FF      setup   +246.1 ps   ``u_rst_core_sync.second_stage$_DFF_PN0_`` to ``disp_valid``
   func    FF      hold    +5.9 ps     ``ring_in_frame`` to ``u_cfg_ring.in_frame$_DFF_P_``
   shift   SS      setup   +353.6 ps   ``rst_core_n`` to ``u_rst_core_sync.second_stage$_DFF_PN0_``
   shift   SS      hold    +20.0 ps    ``u_retire.writeback_entry[2].saved_addr[0]$_SDFF_PP0_`` to ``u_qsched.queue_state[46].state_held_slot[1]$_SDFFE_PP0P_``
   shift   FF      setup   +375.7 ps   ``rst_core_n`` to ``u_rst_core_sync.first_stage$_DFF_PN0_``
   shift   FF      hold    +5.9 ps     ``ring_in_frame`` to ``u_cfg_ring.in_frame$_DFF_P_``
   bist    SS      setup   +102.8 ps   ``u_occ.winner_last[2]$_SDFF_PP0_`` to ``u_occ.upper[26]$_SDFFE_PP0P_``
   bist    SS      hold    +20.0 ps    ``u_retire.writeback_entry[2].saved_addr[0]$_SDFF_PP0_`` to ``u_qsched.queue_state[46].state_held_slot[1]$_SDFFE_PP0P_``
   bist    FF      setup   +246.1 ps   ``u_rst_core_sync.second_stage$_DFF_PN0_`` to ``disp_valid``
   bist    FF      hold    +5.9 ps     ``ring_in_frame`` to ``u_cfg_ring.in_frame$_DFF_P_``
   ======  ======  ======  ==========  ========================================================================================================================

The shift mode's worst setup paths start at ``rst_core_n``, since every register path has the 10 ns shift period.
The worst hold path is the ring input ``ring_in_frame``, whose registers are now clocked later by the ``clk_ring`` root delay; it meets its budget with 5.9 ps.
The worst drop rose from 0.80% to 1.10% of the supply, at the SRAM clock buffer of the packet buffers in the pin channel; it stays within the 2.4% rail limit and the 1.6% clock-cell limit, and its cause has not been analysed yet.

5 Still open
============

Seven mutants survive the command's draw and still need better tests: the ring node's frame-write take (``hws_cfg_ring.v:180``), the completion port's opening after reset (``hws_retire.v:112``), bit 12 of queue 62's doorbell write index (``hws_doorbell.v:68``), the register block's access flag (``hws_cfg_regs.v:194``), the doorbell valid (``hws_doorbell.v:28``), the load condition of the write-error queue (``hws_retire.v:791``) and the reset term of core 21's count enable (``hws_occ.v:147``).
The hot-spot ECO has scripts and a sign-off configuration, tried on the routed database of run 05, but it has not yet been run on the database of this run or signed off, and ``make signoff`` does not yet run it.
