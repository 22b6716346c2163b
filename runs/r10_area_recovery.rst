.. ------------------------------------------------------------------
.. r10_area_recovery.rst  Area recovery in the scheduler and retire unit
.. ------------------------------------------------------------------

=================================================================
Run 10: area recovery in the queue scheduler and the retire unit
=================================================================

Release 1.0 missed one target, the size: 78,502 placed cells without taps and fill against the estimate of about 50,000.
Run 10 measures where the cells of the queue scheduler and the retire unit come from, changes the RTL of both units where the breakdown shows cells that serve no function, and freezes the RTL again.

1 Where the cells are
=====================

``make unit-cells`` synthesizes each unit alone with the flow's libraries, bars and register policy, and ``scripts/cell_breakdown.py`` sorts the cells of the flat netlist by what they implement.
A register's own cone is the set of cells whose every load lies in that cone or on the register's D pin; a cell in it with a reset input counts as reset gating, the rest as the load enable and next state.
The kit's scan flop has only an inverted output, so a register whose true value is needed takes an output inverter.
The table below gives both units at release 1.0 (commit b6d8507).

.. table:: Cells of the two units at release 1.0, each synthesized alone

   ============================================  ==============  ==============
   Class                                         ``hws_qsched``  ``hws_retire``
   ============================================  ==============  ==============
   Registers                                     3,791           5,011
   Clock gates                                   70              175
   Output inverters on the registers' QN         3,276           3,617
   Reset gating in a register's own cone         2,052           2,197
   Load enable and next state, own cone          6,285           4,262
   Read multiplexers over the arrays             2,561           2,058
   Comparators                                   3               24
   Other (decoders, arithmetic, control)         3,254           2,718
   Total                                         21,292          20,062
   ============================================  ==============  ==============

The widest banks decide what to change.
In the retire unit, the per-slot table (128 slots of a 7-bit next pointer, a 6-bit queue and a 9-bit event, 2,816 bits) had one gate per slot that opened for the slot's own append and for the append that links behind it, so every bit kept a hold multiplexer and a reset gate, 2,816 cells of own cone, and the multiplexer's feedback needed an output inverter per bit.
The tail pointers (448 bits, one gate per pair of queues) and the response ring (96 bits, one gate per half) had the same shape.
In the scheduler, one gate per queue opened for five kinds of event, so the read index, wait event, held slot, error code and control bits (2,240 bits) all kept hold multiplexers and resets.
The per-queue comparators of the pending flag and the wake match (about 2,100 cells), the configuration status read (about 1,000) and the round-robin picks serve the function and stay.

Release 1.0's placed design by origin is in the Block specification, Section 7: 54,335 cells of logic, 15,266 registers, latches and clock gates, 4,031 repair buffers, 2,848 hold buffers, 1,377 clock-tree cells, 601 port buffers and 44 lockup latches and tie cells.
Registers and logic of the two units are two fifths of it.

2 Changes
=========

Each bank now sits behind a gate that opens only for the events that write it, so every gated edge loads the bank and no bit needs a hold multiplexer, and data registers whose every reader is qualified by a reset valid bit lose their reset (Block specification, Section 5.2).
The registers that the round-robin masks load from every cycle, ``pick_queue`` and ``ctx_recheck_queue``, keep their reset.
No function, queue, slot, core or check was cut, and no port changed.

.. table:: Changes and their gains, each unit alone

   ========================================================================  ===========
   Change                                                                    Cells saved
   ========================================================================  ===========
   Retire: slot table behind a fill gate and a link gate per slot, no reset  5,344
   Retire: a tail gate per queue, a gate per response-ring entry, no reset   about 1,000
   on the write-back entries, write registers and pipeline data
   Scheduler: wait event behind its own gate per queue, no reset             1,095 to 1,221
   Scheduler: held slot behind its own gate per queue, no reset              941 to 1,027
   Scheduler: read index behind its own gate (source multiplexer only)       750 to 949
   Scheduler: watch entries behind a take gate and a slot gate, no reset     677 to 867
   Scheduler: error code, control bits, fetch output and spare registers,    about 1,200
   re-check, check in flight and pick behind their own gates
   ========================================================================  ===========

The scheduler's gains are the cells that reverting each change alone adds back, measured against two near-equal bases; synthesis is not additive, so a single gain carries about 150 cells of uncertainty.
A clock gate on ``choice_onehot`` (+12 cells), a gate of its own for the skip flag (+21) and one for the launch register (+65) were tried and dropped.

.. table:: Cells of the two units after the changes, each synthesized alone

   ============================================  ==============  ==============
   Class                                         ``hws_qsched``  ``hws_retire``
   ============================================  ==============  ==============
   Registers                                     3,785           5,011
   Clock gates                                   399             349
   Output inverters on the registers' QN         1,264           735
   Reset gating in a register's own cone         1,071           693
   Load enable and next state, own cone          5,263           2,553
   Read multiplexers over the arrays             2,417           2,073
   Comparators                                   59              25
   Other (decoders, arithmetic, control)         2,736           1,813
   Total                                         16,994          13,252
   ============================================  ==============  ==============

The scheduler loses six registers, because the re-check tag was always equal to the re-check's queue register and is now taken from it.
The whole block synthesized flat goes from 69,196 cells to 58,439 (14,438 and 14,432 registers).

Each change ran through the locked bench before it was kept: the 12 runs in sign-off's simulator (``--only lock,design,bench``, figures equal to release 1.0: dispatch and completion 1.0 per cycle, fence release 11 cycles), the same 12 runs from X in the four-state simulator (``make bench-four-state``), every unit bench, and the check that no control output is unknown after reset (``make own-reset-x``).
``make bench-four-state`` was seen to fail on a bad input: with the reset taken off ``pick_queue`` and ``pick_mask``, the ``workload`` and ``fence`` runs fail.
The scheduler was also run in lockstep beside release 1.0's scheduler, every output compared each cycle (data outputs while their valid is set): 0 mismatches over 279,928 cycles of the 12 runs and 45,768 of its unit bench.

The fetch request data of the scheduler and the retire unit's release, free-slot and fence-write data are unknown after reset until first loaded, while their valid outputs are low.
In test mode every gate is open, so the banks without a hold multiplexer load on every capture edge.

3 The new freeze
================

The command's checks on the RTL of commit 3e7089a (``--only lock,design,bench,coverage,mutants``, four jobs):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 730 s

Coverage is 100% of 1,682 lines and 100% of 763 branches (release 1.0: 100% and 99.5%).
The mutant check caught 28 of 30 in the whole draw and 17 of 20 in the control draw (93% and 85%, against 85% and 70%).
Five mutants survive.

.. table:: Surviving mutants

   ======  ==============================================================  ==============================================
   Number  Change                                                          Outcome
   ======  ==============================================================  ==============================================
   0       ``take_byte`` at 1 in the ring node's command bit               proved to change no output while ``clk_core``
                                                                           rises twice per ``clk_ring`` period
                                                                           (``tests/mutants``, case ``cfg_ring_take_byte``)
   94      doorbell valid register at 1                                    proved to change no output (case
                                                                           ``doorbell_valid_high``)
   16      test enable at 0 on one tail-pointer clock gate                 changes only test mode; listed, caught by a
                                                                           scan shift through the RTL
   96      one slot's link gate opens without an append                    listed; caught by a run that leaves a queue's
                                                                           tail pointer stale while its slot is reused as
                                                                           a middle entry of another queue's list
   112     the dependency tracker's ring access reads the even bank's      listed; caught by a ring access to an odd event
           busy flag for an odd event                                      on the cycle of an increment write to it
   ======  ==============================================================  ==============================================

The bench is locked during this work, so the three listed survivors stand in ``signoff/pending`` with the case that would catch each.
