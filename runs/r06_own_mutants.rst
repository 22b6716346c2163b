.. ------------------------------------------------------------------
.. r06_own_mutants.rst  Hand mutants against the top-level bench
.. ------------------------------------------------------------------

=====================================
Run 06: hand mutants of the RTL
=====================================

Sign-off's mutant check cannot judge this design yet.
With no mutant on, its re-read of the RTL fails run ``test=errors``, so it draws no mutant at all.
The cause was traced to the re-read itself.
It writes the indexed store of the retire unit's response ring (``half_queue[6*response_tail[2:0] +: 6] <= head_queue``) as a part-select with a negative signed base, which the bench's simulator reads as zero for every base but 0.
The ring then records queue 0 for most write responses, and queue 10's write error is charged to queue 0.
With those two assignments of the re-read written as shifts, all 12 runs pass on it and its ports follow the RTL's cycle for cycle in ``test=errors``.
The item stands in the pending list with a reason that starts with ``tool:``.

The project's own mutant run stands in for it.
``scripts/run_mutants.sh`` applies each one-line edit of ``tests/cases/mutants.txt`` to a copy of the RTL, builds the top-level bench, and runs the 12 runs of the bench until one fails.
A mutant is caught when a run fails, hangs or crashes, and the run fails below 85% caught, on any survivor not listed in ``signoff/pending``, or on a mutant that could not be built.
The list holds 20 mutants, ten in data paths and ten in control.
``tests/cases/mutants_bad_input.txt``, whose second edit matches no line, stops the script with exit status 1 before it builds anything.

The run below used the RTL of the freeze and the bench of commit 52afcc9, with two mutants side by side on two threads each, and took 20 minutes. The script of commit 7de2adb prints its last line as "20 of 20 mutants caught, 0 survived, 0 not run", as the CI run of commit 5957d50 did.

.. code-block:: text

   clean: 12 runs passed in 170 s
   occ_fit_regs           caught    +test=occupancy failed (186 s)  (register fit compare one unit loose)
   qsched_drain_idle      caught    +test=fence failed (132 s)  (released queue fetches with a packet in flight)
   retire_head_check      caught    +test=resets failed (143 s)  (completion retires a kernel that is not its queue's oldest)
   dep_sweep_reset        caught    +test=resets failed (126 s)  (clearing sweep lost from reset)
   ...
   20 passed, 0 failed

Every mutant was caught.
The earlier version of the bench let ``qsched_drain_idle`` survive, because no run counted the reads of a packet.
The fence trials now fail when a released queue reads its fence or its held dispatch more than once.

This run is no substitute for sign-off's own draw, which picks mutants by structure over every module and would find survivors that a hand list misses.
The item stays open until that check can run.

The stand-in, with its script and mutant lists, was taken out of CI and of ``make signoff`` once the command's own mutant check ran and passed on the rewritten store (run 07).
