.. ------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ------------------------------------------------------------------

=============================
Jinju-HWS Integration Notes
=============================

1 Block
=======

Jinju-HWS is delivered as one hardened block, ``jinju_hws``, placed and routed flat in ASAP7.
The chip instantiates it four times, each copy feeding 64 cores.
Its ports, formats and registers are given in the Jinju-HWS Interface Specification, and its structure in the Jinju-HWS Block Specification.

2 Hand-off views
================

The views below are built by ``make handoff`` from the routed database after the hot-spot ECO.

.. table:: Hand-off views

   ===============  ===========================================================
   View             Content
   ===============  ===========================================================
   GDS              the block with its macros as references
   LEF              abstract with pins on their edges, M1 to M7 obstructed,
                    M8 and M9 power straps as pins
   Liberty          one timing view per corner (SS, FF), each written in its
                    own session from constraints without driving cells
   Netlist          scan-inserted, routed netlist
   SPEF             parasitics per corner
   SDC              constraints of each mode
   ===============  ===========================================================

3 Clocks and resets
===================

``clk_core`` must be the chip's 900 MHz core clock, shared with the memory fabric.
``clk_ring`` is the configuration ring's 200 MHz clock and has no phase relation to it.
Both enter on the west edge.

Each reset may be asserted at any time and is released synchronously inside the block.
``rst_core_n`` must be held low for at least 40 ns and ``rst_ring_n`` for at least 20 ns.
``rst_core_n`` also resets the AXI4 port and the dispatch and completion channels, so the AXI subordinate and the cores' fabric must be reset with it, and no transfer may span it.

4 Port timing
=============

The block's budgets assume the external delays below, counted from the mean clock arrival at the block's registers.
A copy whose surroundings take more than these delays must be re-timed.

.. table:: External delays

   ============  =========  ===================================================
   Ports         Delay      Note
   ============  =========  ===================================================
   ``disp_*``    720 ps     the dispatch buses cross the die
   ``cmpl_*``    720 ps     the completion buses cross the die
   ``m_axi_*``   500 ps
   ``db_*``      445 ps
   ``ring_*``    2.5 ns     on ``clk_ring``
   ============  =========  ===================================================

5 Floorplan and supply
======================

The pins lie on three edges: AXI4 and the doorbells on the north edge, dispatch and completion on the south edge, and clocks, resets, ring and test pins on the west edge.
The east edge has no pins.
Signals use M1 to M7, and M8 and M9 carry power only.
The block is fed by bumps on a 50 um pitch, VDD and VSS alternating, through its M9 straps.
The block's own static drop is limited to 3% per rail at 1.25 times its power-virus power; the chip's own share of drop comes on top, since the drops of the levels add.

6 Test
======

The block has 16 scan chains (``scan_in[i]`` to ``scan_out[i]``), shifted at 100 MHz with both clock pins driven in phase, ``test_mode`` and ``scan_en`` high.
``test_mode`` forces both reset synchronizers inactive.
The memory BIST runs when ``bist_mode`` is held high through a core reset, and reports on ``bist_done`` and ``bist_fail`` and in the STATUS register.
