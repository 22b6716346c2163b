.. ------------------------------------------------------------------
.. r02_first_placement.rst  First placement with repair
.. ------------------------------------------------------------------

================================
Run 02: first placement
================================

The first full-size placement ran the RTL of commit 0d44874 (64 cores) through the flow of commit 7c6abcc: floorplan, scan swap, global placement, chain stitching, repair and legalization, with ideal clocks.

.. table:: Placement figures

   ==================================  =====================================
   Item                                Value
   ==================================  =====================================
   Core, die (um)                      246.8 x 123.4, 251.2 x 127.7
   Placed cells, without taps          79,179 (4,050 taps)
   Utilization                         55.1% (target 54%)
   SLVT share                          2.6%
   Setup WNS / TNS at SS               0 / 0; worst slack +49.7 ps
   Hold at FF (before the clock tree)  -3.6 ps at the packet-buffer SRAM write data
   Trial global route                  no overflow, 23% of the tracks
   Scan chains                         16 of 936 to 937 flops
   ==================================  =====================================

The worst setup path runs in the parser's fence compare (``u_parser.check_value`` to ``u_parser.check_met``, +49.7 ps), and the ports keep over 130 ps.
Hold is not repaired before the clock tree; the SRAM inputs need their 50 ps there.

The early drop look at placement, with estimated power and the bumps on a 50 um pitch, missed its limits.

.. code-block:: text

   VDD  worst drop 21.04 mV (3.01% of 0.70 V, 3.76% at 1.25x power)  limit 2.4%  MISSED
   VSS  worst drop 23.27 mV (3.32% of 0.70 V, 4.16% at 1.25x power)  limit 2.4%  MISSED
   power 136.7 mW, of it SRAMs 13.5 mW (9 at 1.5 mW)

The worst drop lies over the occupancy array in the south centre, where the M5 to M7 straps are relaxed for the pick loop's tracks (picture ``r02_early_ir_vdd.png``).
The estimated power is three times the plan's 45 mW, and about 49 mW of it is register clock power: the RTL gated only the memory test's clock.
The fixes that follow are clock gates on the scheduler's, doorbell's and retire unit's register banks, and a grid over the array that carries its current on M8 and M9 without relying on the relaxed lower straps.
The corners and the clock entry did not show as hot spots, which is what the plan's findings R10 and R11 asked of the floorplan.
