.. ------------------------------------------------------------------
.. r05_frozen_signoff.rst  Sign-off of the frozen design
.. ------------------------------------------------------------------

=====================================
Run 05: sign-off of the frozen design
=====================================

The outline was frozen at commit a898d0b, with the crossing and structure findings of run 04 fixed.
A full sign-off run of that commit passed every group it reached but one, and was stopped once that one was understood:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 2340 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cmpl_data[10], cmpl_data[12]

Timing-driven global placement had replaced the port buffers of those two inputs by pairs of inverters (``rebuffer4064``, an ``INVx1``, on ``cmpl_data[10]`` in ``3_3_place_gp.odb``; the floorplan still had the plain ``AND2`` load of synthesis).
A hook after global placement now gives every signal port with loads its buffer back and keeps the port buffers and port nets from later repair: 616 ports, five of them buffered again (``bist_mode``, ``test_mode``, ``cmpl_data[9]``, ``cmpl_data[10]``, ``cmpl_data[12]``).

The run recorded here is ``make signoff`` on a clean checkout of commit 5957d50, which holds that fix and the bench with the coverage trials.
It rebuilt everything from synthesis to GDS and the views, ran the whole sign-off with four cores in 88 minutes, and then the own checks:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2002 s
   PASS  electrical   19 of 19 items passed, 1992 s
   PASS  crossings    12 of 12 items passed, 2291 s
   PASS  ir           2 of 2 items passed, 3439 s
   OPEN  mutants      0 of 1 items passed, 3876 s
   PASS  drc          3 of 3 items passed, 5054 s
   PASS  gatesim      24 of 24 items passed, 5271 s
   SIGNOFF OPEN jinju_hws (not signed off): 26 passed; open: mutants

.. table:: Figures of the sign-off of the frozen design

   ========================================  ==============================================
   Figure                                    Value
   ========================================  ==============================================
   Setup slack, SS                           +63.1 ps in func and bist, +167.0 ps in shift
   Hold slack, worst corner                  +5.1 ps
   Clock latency, skew, slew                 256 ps, 33.4 ps, 29.2 ps
   Port skew                                 13.1 ps
   Power of the power virus                  26.29 mW, of it SRAMs 13.89 mW, clock 3.89 mW
   Static drop, worst rail                   0.80% of 0.70 V (5.6 mV)
   Router and DRC violations                 0 and 0
   Coverage of lines and branches            100% and 99.5%
   Placed cells, without taps and fill       82,022; synthesis 68,842 cells, 14,438 registers
   Die                                       252.18 x 126.09 um, 31,797 um2
   ========================================  ==============================================

The own checks on the same results all passed: scan shift through 16 chains of 902 to 903 flops, no control output unknown after reset on the RTL or the synthesized netlist, core skew 32.9 ps, clock-cell drop 0.80% (1.00% at 1.25 times the power), SLVT share 0.39%, utilization 54.0% after global placement, and all 20 hand mutants caught.

The mutant check is the only item open, for the reason given in its pending row and in the record of run 06.
The lock group had nothing to compare in the clean checkout, which has no copy of the locked limits beside it; the project's own copy of those limits was read as usual.
