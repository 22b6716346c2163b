.. ------------------------------------------------------------------
.. r01_first_synthesis.rst  First synthesis and the core count
.. ------------------------------------------------------------------

========================================
Run 01: first synthesis and NUM_CORES
========================================

The full RTL was synthesized at the SS corner against the 1.111 ns clock, first with the planned 64 cores (RTL of commit 0d44874) and then with 48 (commit 06b46f0), using the project's synthesis script and the flow constraints.

.. table:: Synthesis counts

   ===========  ========  =========  ============  ==========================
   NUM_CORES    Cells     Registers  Area (um2)    Estimated slack
   ===========  ========  =========  ============  ==========================
   64           74,403    14,991     15,058        -5 ps
   48           70,273    14,431     14,477        -16 ps
   ===========  ========  =========  ============  ==========================

The first placement with repair (run 02) added about 4,800 cells at 64 cores, so 48, the least the specification accepts, comes nearest the 50,000-instance estimate, and the RTL now sets it.
Even at 48 the placed count stays near 75,000.

Synthesis of each unit alone shows where the estimate was missed.

.. table:: Cells by unit at 64 cores, each unit synthesized alone

   ================  ========  =========  ==========
   Unit              Cells     Registers  Plan
   ================  ========  =========  ==========
   ``hws_qsched``    21,299    3,623      8,000 with the doorbell
   ``hws_retire``    18,224    4,917      5,000
   ``hws_occ``       17,168    2,299      14,000
   ``hws_parser``    5,137     1,013      4,000
   ``hws_doorbell``  2,733     853        (with the scheduler)
   ``hws_mbist``     1,937     90         4,000
   ``hws_grid``      1,648     382        3,500 with dispatch
   ``hws_dep``       1,582     216        3,000
   ``hws_qctx``      1,448     289        (with the scheduler)
   ``hws_pktbuf``    1,309     375        3,000 with fetch
   ``hws_fetch``     938       231
   ``hws_cfg_regs``  734       156        2,500 with the ring
   ``hws_cfg_ring``  504       121
   ``hws_disp``      436       141
   ================  ========  =========  ==========

The queue state and the retire unit are two to three times their estimates.
The scheduler holds about 56 bits of state for each of the 64 queues, each flop with a synchronous reset and a load enable, plus 64 pending and 64 wake comparators and the status multiplexer.
The retire unit holds the per-slot list and event storage and the per-queue head and tail pointers in flops, with the multiplexers over 128 slots that walk them.
The size stays open in the README; the remaining lever is the structure of these two units, not the core count.

The estimated worst path at 64 cores ran through the parser's grid-size product; the final version of the parser meets the clock in synthesis, and the worst estimated paths are now in the retire unit's slot pick (-21 ps).
