.. ------------------------------------------------------------------
.. r15_release20_groundwork.rst  Runs 15 and 16: release 2.0's start
.. ------------------------------------------------------------------

==========================================================================
Runs 15 and 16: an earlier release rebuilt, and the folded tree at 1.0 GHz
==========================================================================

Release 2.0 starts from release 1.2's design with its functional ECO folded into the source tree, the bench made fit for a 1.0 GHz core clock, and every constraint at 1,000 ps.
Run 15 tried the recipe by which an earlier release is rebuilt once the project's limits and bench have moved on.
Run 16 ran the folded tree's bench at each run's own core period and the flow through placement at 1.0 GHz, as CI runs them.

1 Run 15: release 1.2 from its own checkout
===========================================

An earlier release is rebuilt from a checkout of its commit on its own, because that checkout holds the bench, model and limits that the release was signed against.
The checkout of commit 131372c was laid in a folder with no locked files beside it, with a fresh build folder, and ``make feco-src`` wrote its functional ECO's patched copy.
Both of its configurations were then run with the lock, design and bench checks:

.. code-block:: text

   signoff run signoff/jinju_hws_feco.toml --only lock,design,bench -j 4
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 75 s
   figures: bench_dispatch_per_cycle=1 bench_completion_per_cycle=1 ... bench_fence_release_cycles=11
   SIGNOFF PARTIAL jinju_hws_feco (not signed off): 2 passed; not applicable: lock; not run: ...

   signoff run signoff/jinju_hws.toml --only lock,design,bench -j 4
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 58 s
   SIGNOFF PARTIAL jinju_hws (not signed off): 2 passed; not applicable: lock; not run: ...

The release's own bench passes on its own RTL at 1.111 ns.
The lock check, whose line is left out above, read not applicable at both levels, because no locked files stand beside the checkout and it has nothing to compare.
The README gives the recipe.
A whole ``make signoff`` of the old checkout was not run, since runs 12 and 13 signed that commit off.

2 Run 16: the folded tree at 1.0 GHz
====================================

2.1 Bench
---------

Sign-off adds the first clock's period last to every bench run, so the design description now gives each run its own ``+period_ns`` ahead of it (Block specification, Section 13), and the bench takes the first one.
The bench's default core period is 1.000 ns, and its clock edges are placed on an exact running time, since half periods rounded to 1 ps had run 0.997 ns as 0.998 ns and 1.111 ns as 1.112 ns.

At 1.000 ns release 1.2's bench failed one case of the ``resets`` run:

.. code-block:: text

   event write during the sweep: write of 1003 accepted, expected an error

The case made two ring accesses after one core reset and expected both inside the 256-cycle event-clearing sweep, which at 1.000 ns ends before the second arrives.
The event read and the event write now each get their own core reset and sweep, and the case records the core cycle of each request edge and fails itself if an access meant to land inside the sweep arrives later than cycle 248.
At 0.997 and 1.111 ns the request edges land at core cycles 100 and 87 for the read and 100 and 89 for the write.
Put back into one sweep, the old sequence now fails at all three periods tried, 1.111 ns included, where it had passed without landing where it meant to.
The first try at 0.997 ns also showed a race in the bench's quiet-in-reset check, which judged a clock edge in the same time step as its own reset's fall, and that check now starts 1 ps after the fall.

Every other case of the three bench files was read for a wait in ns that stands for a count of cycles or the reverse.
The crossing phases of the ``ring`` and ``resets`` runs take the run's own period in place of a fixed 1.111 ns, the ring run's response windows follow the ring's response limit, and a core reset cut into a write expects an error from the reset's time against the request edge rather than from the period.
The doorbell steps of the ring race trials are centred where the race is met, 72 cycles in at 1.111 ns and 78 at 1.000 ns.
The scan shift and capture benches run both clocks at their own 10 ns, and the reset bench at its own 1.000 ns core clock.

The fence run gained the case of Block specification, Section 4.3: queues 3 to 7 block on events 70 to 74, their status shows five blocked with a held kernel, and the completions that meet the oldest fence and then the fifth follow.

.. code-block:: text

   bench: fence release of queue 3, oldest of five blocked: 11 cycles
   bench: fence release of queue 7, fifth of five blocked: 17 cycles

The watch list keeps the first four unmet fences, so the oldest is released from it and the fifth by a re-check.
The count runs from the completion handshake to the first ``disp_valid``, as for the other fence releases, and reads the same at every period from 0.997 to 1.111 ns.
The run's figure ``fence_release_cycles`` is therefore 17 against the goal of 12, which misses and stands in ``signoff/pending`` until the RTL shortens the re-check path.
The review of the plan had expected about 13.

.. table:: Bench at the folded tree

   ====================================  ==============================================================
   Check                                 Result
   ====================================  ==============================================================
   Each of the 12 runs at 0.997, 1.000,  48 of 48 pass
   1.050 and 1.111 ns
   ``--only design,bench``               16 of 16; dispatch and completion 1.0 a cycle; fence 17 cycles
   Coverage                              lines 99.94% (1,669 of 1,670), branches 99.74% (758 of 760)
   Mutants                               30 of 30 and 19 of 20; the survivor, 93 (``doorbell_valid``
                                         held at 1), is proved to change no output by
                                         ``tests/mutants/doorbell_valid_high.case``
   Own scan shift, scan capture, gate    pass on release 1.2's netlists and RTL
   test enable, reset X (RTL, netlist)
   ====================================  ==============================================================

The bench's runs took 32.1 s together on an idle machine and 43 to 56 s on a loaded one, against the 40 s that sign-off asks for; the resets run's 100 ns crossing phase takes about 6 s of it.

The unit benches had been written for release 1.1's RTL, and release 1.2's CI ran them on the frozen files only, so on the folded tree they failed.
Eight of nine stopped at compilation on the units' new ``scan_en`` port (``hws_occ has no port test_mode``), and the ring node's bench failed 595 times on the old level protocol (``request fields changed while req high``).
The benches now connect ``scan_en``, held low, and the ring node's bench checks the toggle and echo as Block specification, Section 5.1 gives them.
Its held fields are checked stable from the toggle's flip until the echo returns, the read data and error from the echo's flip until the next access ends, and the toggle is checked held at 0 while the core-alive level is low.
A ring reset that cuts an access now expects the next request for the node to be dropped until the echo returns, where the old case expected it answered.
Each new check was seen to fail on a copy of the RTL with a fault put in, and ``make units`` passes with all nine benches and the BIST fault run.

2.2 Flow through placement
--------------------------

Synthesis at 1,000 ps gave 58,819 cells against 58,548 for the same RTL at 1,111 ps, and estimated the miss at 83 ps:

.. code-block:: text

   Note: [FLOW-040] 58819 cells, 14431 of them registers, area 13520.6; the clock of 1000 ps is missed by 83 ps,
   by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_rst_core_sync.second_stage$_DFF_PN0_/QN to disp_valid

That last path is the reset-gated output of Block specification, Section 5.2, which the port-edge reset flops are to shorten.
After placement and repair the worst setup slack is -75.8 ps, with a TNS of -137.8 ps, as ``make place-slack`` prints it:

.. code-block:: text

   placed setup: worst slack -75.76 ps, tns -137.75 ps

The worst path runs from ``u_parser.back_row1[5]`` to ``u_parser.check_met`` through 28 cells, 1,014 ps of data against 938 ps required with an ideal clock.
It is the parser's fence compare, a bit-by-bit compare of the wait value, which run 14 puts in its plan as a tree compare.
The placed standard-cell area is 10,655.8 um2, within the 11,461.9 um2 that the chip's slot holds at 54% (run 14), and 36 um2 above release 1.2's.
The outline is release 1.2's.

The other parts of CI passed on the placed design:

.. table:: Checks on the placed design at 1.0 GHz

   ===================================  ===================================================================
   Check                                Result
   ===================================  ===================================================================
   Floorplan check                      every check passes; utilization 54.4% of the 236.5 x 118.3 um core;
                                        die 245.16 x 122.58 um inside the slot of 252.18 x 126.09 um; 16
                                        chains of 901 to 902 flops
   Broken inputs of the stage checks    8 of 8 stopped with their message
   Early run of ``jinju_hws_1ghz``      sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3, placement
                                        2 of 2
   Early run of ``jinju_hws_1ghz_eco``  the same
   Equivalence                          the placed netlist is equivalent to the RTL
   ===================================  ===================================================================

The new slot check was seen to fail once: with the die made 4 um taller (``tests/cases/check_floorplan_outside_slot.tcl``) it printed ``FAIL slot  die 245.16 x 126.58 um, slot 252.18 x 126.09 um``.

2.3 Own checks on release 1.2's results
----------------------------------------

The own checks that read a routed database were run from this tree on release 1.2's results of run 12, to show that the fold left them working.
They give run 12's figures:

.. code-block:: text

   PASS clock_skew  worst core skew 74.7 ps (ss, 14308 registers), limit 80; port registers within 26.6 ps
                    of the mean (ss, 624 registers, worst u_disp.desc_reg[32]$_SDFF_PP0_), limit 30
   PASS clock_drop  worst clock-cell drop 0.80% of 0.70 V (1.00% at 1.25x power) over 2022 clock cells, limit 1.6%
   PASS slvt_share  0.82% SLVT (566 of 68742 instances, 158 masters), limit 25%
   PASS utilization  54.2% (67694 cells 10620 um2, macros 4552 um2, core 27971 um2), target 54% +- 2
   PASS hot_spots  no hot spot in the functional ECO level's drop report

2.4 CI
------

Run 17 was ``.ci/run`` on a clean checkout of commit adb4d1a beside the locked files, with an empty environment.
It passed in 6 min 32 s: lock 3 of 3, design, bench 16 of 16 with the fence figure at 17, coverage, mutants (30 of 30 and 19 of 20, survivor 93), the nine unit benches, placement with ``placed setup: worst slack -75.76 ps, tns -137.75 ps``, the eight broken inputs, equivalence, the early runs of both levels and the floorplan check.
The placed slack is the same as in run 16, since the flow's inputs did not change.

3 Not run
=========

Clock tree, routing and sign-off at 1.0 GHz were not run, since the placed design misses setup by far more than the -30 ps at which the layout goes on (Block specification, Section 4.6).
The RTL changes of run 14's plan come first.
