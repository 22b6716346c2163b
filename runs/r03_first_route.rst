.. ------------------------------------------------------------------
.. r03_first_route.rst  First clock tree, routing and GDS
.. ------------------------------------------------------------------

==============================
Run 03: first routed database
==============================

The RTL of commit 3de3ce7 (48 cores, clock gates on the register banks) ran through the whole flow of commit befe42f, from synthesis to the merged GDS, in one pass of ``make final``.
The flow reached every stage on its first attempt, and the stage checks found nothing to stop on.

.. table:: Figures of the routed database

   ==========================================  ==========================================
   Item                                        Value
   ==========================================  ==========================================
   Core, die (um)                              241.4 x 120.7, 245.8 x 125.0
   Utilization after global placement          55.0% (target 54%)
   Placed cells, without taps and fill         82,310 (3,976 taps, 93,303 fill)
   Hold buffers from the tree's repair         6,209 for 4,276 endpoints
   Setup WNS / TNS at SS, after routing        +41.9 ps / 0
   Hold WNS at FF, after routing               +8.3 ps
   Global route overflow                       5 tracks on 5 edges, each with free tracks
   Router violations                           0
   Clock tree, clk_core                        latency 263 to 287 ps, skew 24.7 ps
   Clock tree, clk_ring                        latency 75 to 81 ps, skew 5.8 ps
   ==========================================  ==========================================

The tree builder reported these trees, with the SRAM clock pins taken off before it ran and hung on register leaves after it:

.. code-block:: text

   [INFO CTS-0901]  Latency 262.6 - 287.3 ps, skew 24.7 ps, largest slew at a register 39.3 ps, wire 40367 um
   [INFO CTS-0901]  Latency 75.4 - 81.2 ps, skew 5.8 ps, largest slew at a register 34.5 ps, wire 215 um
   cts_post: u_qctx.u_ram         clk        on hws_sram_clock_6 from the input of clkbuf_leaf_141_clk_core_trunk_out, 19.0 um away

Global routing gated detailed routing at the slow corner, and detailed routing ended without violations:

.. code-block:: text

   grt_post: worst setup 22.7 ps, worst hold 10.0 ps, setup TNS 0.0 ps
   drt_post: no router violations left

The worst setup path after routing runs from the scheduler's watch list (``u_qsched.watch_entry[0].entry_queue[2]``) to its event-check register (``u_qsched.sched_chk_event[7]``), with 41.9 ps to spare.
The ports keep over 230 ps.

An earlier routed database of the same flow named the SRAM clock nets after the macros (``u_event_even.u_ram_clock``).
Read back from the netlist, such a flat name collided with the wrapper's own signal names, and the gate-level simulation of the final netlist could not be built.
The nets and buffers now take plain numbered names (``hws_sram_clock_0`` to ``hws_sram_clock_8``).

Setup and hold here are the flow's own figures, with parasitics estimated from the global route and the SRAMs' typical view under a 10% derate.
Sign-off's figures on the extracted database are in the record of the first full sign-off run.
