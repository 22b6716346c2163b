.. ------------------------------------------------------------------
.. r04_first_signoff.rst  First full sign-off run
.. ------------------------------------------------------------------

============================
Run 04: first full sign-off
============================

The first full sign-off run judged the routed database of the run 03 record, with the bench and the sign-off configuration of commit 876f6de, in every group, all three modes and every corner.
It ran as ``make signoff`` with four cores, took 98 minutes, and peaked at about 18 GB.
The verdict was a failure, with three groups failing and one open:

.. code-block:: text

   FAIL  structure    3 of 6 items passed, 84 s
           fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_5, ...
           fail constant_output: 41 constant outputs not listed under [[allow]] ...: m_axi_araddr[0], ...
           fail unread_input: 63 unread inputs not listed under [[allow]] ...: cmpl_data[14], ...
   FAIL  crossings    11 of 12 items passed, 1818 s
           fail synchroniser/u_rst_core_sync.*: u_rst_core_sync.second_stage to u_cfg_ring.u_core_reset_sync.first_stage:
           stage 1 of 2 (u_cfg_ring.u_core_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing
           else, and feeds scan_lockup_7, u_cfg_ring.u_core_reset_sync.second_stage
   FAIL  exceptions   2 of 3 items passed, 5091 s
           fail paths: 3 of 20 exceptions match no path in any mode: set_max_delay at constraints/jinju_hws_common.sdc:70,
           set_false_path at constraints/jinju_hws_common.sdc:71, set_false_path at constraints/jinju_hws_func.sdc:30
   OPEN  mutants      0 of 1 items passed, 5523 s
   SIGNOFF FAIL jinju_hws (not signed off): 24 passed; failed: structure, crossings, exceptions; open: mutants

Every other group passed, among them slack, clocks, electrical, power, ir, drc, lvs, gatesim on both netlists, equivalence, coverage and the goals.

.. table:: Figures of the first full sign-off run

   ========================================  ==============================================
   Figure                                    Value
   ========================================  ==============================================
   Setup slack, SS, functional mode          +47.6 ps (+237.6 ps in shift)
   Hold slack, FF                            +5.9 ps in every mode
   Core-domain skew                          30.2 ps; port skew 12.0 ps
   Power of the power virus                  26.34 mW, of it SRAMs 13.87 mW, clock 3.91 mW
   Static drop, worst rail                   0.83% of 0.70 V (5.83 mV on VDD)
   Router and DRC violations                 0 and 0 (74,079 stock-block markers not judged)
   Coverage of lines and branches            99.9% and 99.0%
   Placed cells, without taps and fill       82,310; utilization by sign-off 57.8%
   ========================================  ==============================================

The own checks that ``make signoff`` runs after sign-off all passed on the same results: the scan shift through all 16 chains, the four-state reset check on the RTL and the synthesized netlist, core skew 30.4 ps, clock-cell drop 0.83% (1.04% at 1.25 times the power, against 1.6%), SLVT share 0.68%, and utilization after global placement 55.0%.

Causes and fixes
================

The structure check wants every latch, constant output and unread input listed with a reason.
The latches are the scan lockup latches, the constant outputs are the fixed AXI4 burst fields and the low read-address bits, and the unread inputs are the reserved bits of the doorbell and completion words.
The configuration now lists them under ``[[allow]]``.

The crossing failure comes from the scan stitch, which had put the ring domain's copy of the core reset state (``u_cfg_ring.u_core_reset_sync``) at the end of a chain's clk_ring part, with its second stage ahead of its first.
The first stage then drove the lockup latch as well as its second stage.
The stitch now runs every synchronizer's first stage straight into its second stage, and trades places with a flop of the same clock where the bands part them.

The three exceptions were read in two versions during the run: the constraint files were edited while it ran, and the line numbers quoted belong to the older version, while the same exceptions matched paths under their new numbers (``covers set_max_delay .../jinju_hws_common.sdc:69 4`` in the audit of the functional mode at SS).
No input of a sign-off run is edited while it runs from now on.

The mutants check stays open with its ``tool:`` row: with no mutant on, run ``test=errors`` fails only on the command's own re-read of the RTL, as on the previous version of the command.

The area figure of sign-off (57.8%) counts the cells after the tree and the hold repair over the core, and the project's check (55.0%) counts them after global placement, as the specification defines utilization.
