.. ------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ------------------------------------------------------------------

=============================
Jinju-HWS Integration Notes
=============================

1 Block
=======

Jinju-HWS is delivered as one hardened block, ``jinju_hws``, placed and routed flat in ASAP7.
The chip instantiates it four times, each instance feeding 64 cores.
Its ports, formats and registers are given in the Jinju-HWS Interface Specification, and its structure in the Jinju-HWS Block Specification.
Release 2.0 is the 1.0 GHz speed grade, and the same block serves the 900 MHz part.

2 Hand-off views
================

The views are built by ``make`` into ``build/views`` from the database of the hot-spot ECO, which adds supply straps and vias on M6 to M9 to the routed block and changes no cell, pin or signal wire.
They are listed in the table below with their source and state.
The views of release 2.0 have not been built yet, and the counts in this document (pins, chain lengths, insertion delay and drop) are those of release 1.2.

.. table:: Hand-off views

   ==================================  ============================================  ========================================
   File                                Content and source                            State
   ==================================  ============================================  ========================================
   ``jinju_hws.gds``                   merged layout of the ECO database; the        judged by sign-off at
                                       SRAMs are the kit's abstract masters          ``jinju_hws_1ghz_eco``
   ``jinju_hws.lef``                   abstract of the ECO database: 722 signal      written, not judged by sign-off
                                       pins on M4 and M5 at their edges, the VDD
                                       and VSS straps on M9 as pins, every layer
                                       obstructed over the outline
   ``jinju_hws_ss.lib``                timing model at SS, 0.63 V, 100 C             written, not judged by sign-off;
                                                                                     SRAM arcs are estimates
   ``jinju_hws_tt.lib``                timing model at the typical corner            as above
   ``jinju_hws_ff.lib``                timing model at FF                            as above
   ``jinju_hws.spef``                  extracted parasitics of the ECO database      one RC model for every corner
   ``jinju_hws.v``                     scan-inserted, routed netlist, without        proved equal to the RTL; checked
                                       taps and fill                                 by LVS and gate simulation
   ``jinju_hws_func.sdc``              flat constraints of the functional mode,      the sign-off modes' files, read on
                                       likewise ``_shift``, ``_capture`` and         the ECO database
                                       ``_bist``
   ``timing/jinju_hws_MODE_C.rpt``     setup and hold paths, port paths, the pick    reports of the layout tool; the judged
                                       loop, the ``disp_*`` outputs and clock        figures are sign-off's
                                       skew, per mode and corner (ss, tt, ff)
   ``jinju_hws_scan_chains.txt``       the 16 scan chains read from the ECO          checked against the flow's chain report
                                       database, flop by flop in shift order from    as it is written, and not judged by
                                       ``scan_in[i]`` to ``scan_out[i]``, with each  sign-off
                                       flop's clock, scan-in pin and net, the
                                       buffers on each link and the lockup latches
   ``jinju_hws_ir_vdd.png``            drop map of each rail under the power         from sign-off's power and IR checks on
                                       virus, coloured in mV and in percent of the   the ECO layout; SRAM power is an
                                       supply, with the feed points and the worst    estimate
                                       pin marked, likewise ``_vss``
   ``jinju_hws_ir_vdd.csv``            the drop at every supply pin of each rail,    as above
                                       likewise ``_vss``
   ==================================  ============================================  ========================================

Each timing model and each timing report is written in a session of its own, with only that corner's libraries loaded, because a session with several corners gives the fast model the slow clock-to-output.
The models are written from constraints without a driving cell on the inputs, so that the top's own drivers take its place.
The models carry no derate.
Sign-off times the block with ``set_timing_derate`` at 0.95 early and 1.05 late on every cell and net delay, and at 0.90 and 1.10 on the cell delays of the four SRAM masters, whose views are typical only.
The chip's timing must apply the same to the block: 0.95 early and 1.05 late on every arc of the ``jinju_hws`` models (``set_timing_derate -cell_delay`` on the block's library cell), on top of the top's own derates for its cells and nets.
The functional model leaves out the false path to ``scan_out``, which makes it stricter than the block, not looser.
ASAP7's extraction rules hold one RC model, so one parasitics file serves every corner.
The SRAM timing is the kit's typical view at every corner, so the paths through the macros are estimates.
The clock skew in the timing reports counts clock-gate pins and lockup latches as sinks, so it reads higher than the register skew that the block is built to (Block specification, Section 10).

3 Clocks and resets
===================

``clk_core`` must be the chip's core clock, which the memory fabric shares at an eighth of the HBM3E pin rate.
It runs at 1.0 GHz (1.000 ns) with 8.0 Gb/s pins, and at 900 MHz (1.111 ns) in the 900 MHz part with 7.2 Gb/s pins.
``clk_ring`` is the configuration ring's 200 MHz clock and has no phase relation to it.
Both enter on the west edge.
The ``clk_ring`` tree has a delay chain at its root, so its mean insertion delay is within 15 ps of that of ``clk_core`` (about 280 ps at SS in release 1.2).
In scan shift and at the capture edge the tester must drive both clock pins on the same edges, as the shift and capture constraints assume.
The ring can read and write the registers at any ``clk_core`` period from 1.000 to 100 ns, so the block can be configured while the core clock still runs slow.

Each reset may be asserted at any time and is released synchronously inside the block.
``rst_core_n`` must be held low for at least 40 ns and for at least two ``clk_core`` periods, which is 200 ns at a 100 ns core clock.
``rst_ring_n`` must be held low for at least 20 ns.
``rst_core_n`` also resets the AXI4 port and the dispatch and completion channels, so the AXI subordinate and the cores' fabric must be reset with it, and no transfer may span it.

4 Port timing
=============

The block's budgets assume the external delays below, counted from the mean clock arrival at the block's registers.
They are wire and fabric time, so they are the same at 1.0 GHz and at 900 MHz.
An instance whose surroundings take more than these delays must be re-timed.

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

One workgroup a cycle is sustained while the first R beat of every AXI4 read burst returns within 48 cycles of its AR handshake, which is 48 ns at 1.0 GHz and 53.3 ns at 900 MHz.

5 Floorplan and supply
======================

The outline is a 2:1 rectangle of 250.02 x 125.01 um within the chip's slot for the block, 252.18 x 126.09 um (release 1.2: 245.16 x 122.58 um), and the pin edges and pin order are those of release 1.2.
The pins lie on three edges: AXI4 and the doorbells on the north edge, dispatch and completion on the south edge, and clocks, resets, ring and test pins on the west edge.
The east edge has no pins.
Signals use M1 to M7, and M8 and M9 carry power only.
The block is fed through its M9 straps by bumps on a 50 um grid over the die, VDD and VSS alternating, with every 20 um pad wholly on the die.
On release 1.2's die they lie in two rows, the first bump (VDD) centred at 24, 36 um from the lower left corner of the die.
Sign-off feeds each rail at the M9 straps under each bump's pad: 20 VDD points under five bumps and 20 VSS points under five.
A chip whose bumps lie elsewhere over the block must rerun the drop analysis with its own feed points.
The block's own static drop is limited to 3% per rail at 1.25 times its power-virus power, and the chip's share of drop comes on top, since the drops of the levels add.
The ECO's drop maps in ``build/views`` give the block's share under the power virus (release 1.2 at 900 MHz: 0.80% on VDD and 0.76% on VSS at 26.52 mW).
Each SRAM in them counts as the specified 1.5 mW at 900 MHz, or 1.667 mW at 1.0 GHz.
That power is an estimate, so the maps over the macros are estimates too.

6 Test
======

The block has 16 scan chains (``scan_in[i]`` to ``scan_out[i]``) that differ in length by at most one flop (901 or 902 flops in release 1.2), shifted at 100 MHz with both clock pins driven in phase, ``test_mode`` and ``scan_en`` high.
A chain that passes from ``clk_ring`` flops to ``clk_core`` flops does so through a lockup latch.
The flow writes the order of every chain, flop by flop, to its scan-chain report (``scan_chains.txt`` among the flow's reports), which is not yet copied into ``build/views``.
The capture edge is given with ``test_mode`` high and ``scan_en`` low, on both clock pins at once, and is timed at 100 MHz as the sign-off mode ``capture``.
Every clock gate takes its test enable from ``scan_en``, so the gates are open in shift, and at a capture edge each follows its functional enable and a bank whose enable is low keeps its value.
``test_mode`` forces both reset synchronizers inactive.
The memory BIST runs when ``bist_mode`` is held high through a core reset, and reports on ``bist_done`` and ``bist_fail`` and in the STATUS register.
