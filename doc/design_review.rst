.. ------------------------------------------------------------------
.. design_review.rst  Review findings against the plan
.. ------------------------------------------------------------------

====================
Design Review Record
====================

1 Scope
=======

The plan was reviewed before any design work, from the requirements and the plan alone, one class of fault at a time: ordinary operation, limits, errors and mode changes, and budgets.
A second pass worked six further cases through the plan.
Each finding below was worked through against the plan and fixed in the specification before the RTL was written.
The last column names the test or run that covers the finding and gives its result on the run named in the run records.

2 Serious findings
==================

The serious findings are listed below.

.. table:: Serious findings

   ====  ==========================================  ==========================================  ==========================================  ==========
   ID    Failing case                                Fix                                         Covered by                                  Result
   ====  ==========================================  ==========================================  ==========================================  ==========
   R1    A fence reads event e at edge P and a       Blocked flag and wait event set on the      ``fence`` run: signal at every offset       pass
         kernel retiring at P + 1 writes e; the      edge that issues the fence read; a met      from 3 cycles before to 3 after the
         flag set after the compare misses the       check clears them.                          check's read; each must release.
         wake and the queue hangs.
   R2    The dispatch behind a fence is still        Hold pending and held slot per queue in     ``fence`` run: signal at each of the four   pass
         being parsed when the event is signalled;   the scheduler's flops; a met fence with a   parse rows of the held dispatch; all 128
         the release finds no held slot and the      hold pending sends the kernel to the grid   slots free at the end.
         kernel is parked for ever.                  once parsed.
   R3    Fence, signal, dispatch on one queue; the   Drop and rewind in one action; blocked      ``fence`` run: unblock at each cycle of     pass
         queue unblocks while the signal is being    flag sampled at row 0; a released queue     the drop; every workgroup once, signals
         dropped and the dispatch runs twice.        resumes only with no packet in flight.      in queue order.
   R4    Needs, queue and event leave 19 bits of     Completion increments the event; the        ``events`` run: values across 2^32 and      pass
         the record for the total and a 64-bit       record holds total, needs, queue and        near 2^64; fence values against the
         value; values are cut.                      event; rows laid out bit by bit.            model; fence figure at most 12.
   R5    Throughput depends on the AXI read          Bound of 48 cycles stated, with the rate    ``workload`` at 48 cycles; ``latency``      pass
         latency; at 100 cycles the rate is 0.57.    64 / (L + 12) beyond it.                    run at a longer latency.
   R6    A reset falls just after an edge and        Every valid and ready output ANDed with     ``resets`` run with each reset asserted     pass
         flopped valid and ready outputs complete    its domain's synchronizer output.           mid-cycle; assertion that no valid or
         transfers that the block drops.                                                         ready is high in reset.
   R7    Queue context has no reset and no write     Queue enables in flops reset to 0; ring     ``resets`` run: first-cycle doorbell after  pass
         mask: a first-cycle doorbell reads X, and   base and size only while disabled and       each reset; unit test of a ring write
         a ring write racing a write-back is lost.   idle; one read-merge-write unit.            racing a wait-value write.
   R8    No error path: one bad ring stops all 64    Responses, type, grid and needs checked;    ``errors`` run: each fault on one queue     pass
         queues.                                     only that queue enters an error state.      while the others run at full rate.
   R9    The kit's fakeram Liberty gives 37.5 mW     Power and drop runs read copies of the      Sign-off power report, macro power          open
         for the nine macros against 13.5 mW.        macro Liberty without internal power;       13.5 mW.
                                                     1.5 mW per instance added.
   R10   The east column cannot hold the queue       Column from 0.80 to 1.0; event banks        First floorplan picture; global route       pass
         context and both event banks.               across a 10 um channel, queue context       without overflow at the channel.
                                                     above.
   R11   IR at the corners farthest from the bumps   Grid designed for 1.6% everywhere; clock    Early drop map at placement; sign-off       missed
         exceeds the rail and clock-cell limits.     entry mid-west; no SRAM pair at a rail's    drop; clock-cell drop script.
                                                     worst point.
   R12   Compare, pick and update in one cycle is    Fit bits registered a cycle ahead; the      Placed timing at SS on the loop; SLVT       pass
         about 930 ps of a 936 ps stage.             loop holds only the pick.                   share script.
   ====  ==========================================  ==========================================  ==========================================  ==========

3 Minor findings and second-pass cases
======================================

The minor findings and the cases of the second pass are listed below.

.. table:: Minor findings and second-pass cases

   ====  ==========================================  ==========================================  ==========================================  ==========
   ID    Failing case                                Fix                                         Covered by                                  Result
   ====  ==========================================  ==========================================  ==========================================  ==========
   m1    Hold buffers on macro inputs and scan add   ``NUM_CORES`` set from the placed count.    Placement run record.                       done
         about 6,000 instances.
   m2    Counter forwarding; a kernel done while     Forwarding at every distance; the done      ``workload`` and ``random`` runs.           pass
         not its queue's oldest.                     kernel's event kept in flops.
   m3    128 slots cap the core latency at about     Power virus core latency 64 cycles.         ``workload`` run.                           pass
         490 cycles.
   m4    The kit's models are empty or single-       Own 1R1W and 1RW models with X on a read    Every bench run.                            pass
         ported.                                     of the row being written.
   m5    Credits and completions across a core-      Dispatch and completion channels reset      ``resets`` run.                             pass
         only reset.                                 with ``rst_core_n``.
   m6    A full ring reads as empty.                 Indices one bit wider than the largest      ``random`` run with full rings.             not shown
                                                     ring.
   m7    Event values are undefined after reset.     Clearing sweep; checks wait for it.         ``resets`` run.                             pass
   m8    Stage budget without clock OCV; M8 and M9   920 ps budget; resistances from the         Placement timing; early drop run.           pass
         without resistance; via cut pitch.          extraction rules; cut pitches set.
   m9    Packet buffer pins cannot face south.       Pins face east and west.                    Floorplan check script.                     pass
   m10   Bump count follows the die.                 Bumps drawn on the die outline.             Early drop map.                             done
   S1    Two cores with room for one workgroup       The last two winners are masked, so no      ``occupancy`` run; unit test of the         pass
         each: a core is picked again on a stale     pick uses a fit bit that does not yet       occupancy array.
         fit bit and overfilled.                     include its previous pick.
   S2    The dispatch behind a fence is not yet      A blocked queue may fetch the one packet    ``fence`` run with the dispatch's           pass
         fetched when the fence blocks, so release   behind its fence whenever it is             doorbell after the block.
         needs a fetch and takes over 50 cycles.     announced, and holds it.
   S3    Eight queues wait on one event; the         Woken flag per queue kept until its         ``fence`` run with eight waiters and        pass
         broadcast value has moved on before the     re-check; each re-check reads the event     other events signalled between checks.
         later queues are checked.                   value again.
   S4    The event sweep after a core reset erases   Signals and completion increments wait      ``resets`` run: a signal right after reset  pass
         a signal issued right after the reset.      for the sweep as fence checks do.           survives.
   S5    Whether an event-signal waits for earlier   A signal takes a kernel slot and retires    ``events`` run.                             pass
         kernels of its queue is not stated.         in queue order.
   S6    A zero grid is both an error and a kernel   A zero grid is not an error: the kernel     ``errors`` run.                             pass
         that retires at once.                       retires in queue order and increments its
                                                     event.
   ====  ==========================================  ==========================================  ==========================================  ==========

4 Review of the functional ECO (release 1.2)
============================================

Release 1.2 is a functional ECO on release 1.1's routed database, for three faults of the released block (F1 to F3).
The plan's section on late changes was reviewed once, from the requirements and that section alone, by working cases through it.
The review found five serious faults (B1 to B5), and each was fixed in the plan.
Every row is listed below, with its result from run 12, the sign-off run of all three levels.

.. table:: Functional ECO, faults and review findings

   ====  ==========================================  ==========================================  ==========================================  ==========
   ID    Failing case                                Fix                                         Covered by                                  Result
   ====  ==========================================  ==========================================  ==========================================  ==========
   F1    The 872 clock gates take ``test_mode`` at   Test enable from ``scan_en``, so the gates  The scan bench's capture run on the         pass
         their test enable, so every bank loads on   are open in shift and follow their          netlist, which loads a bank whose enable
         every capture edge. No scan test can        functional enable in capture. The buffer    is 0 and expects it unchanged (fails on
         observe a bank's enable (the write          tree that carries ``test_mode`` to the      release 1.1's netlist), and the
         decoders of the scheduler and the retire    gates alone is re-rooted on ``scan_en``,    equivalence checks.
         unit), and every flop switches at capture.  and the reset synchronizers keep
                                                     ``test_mode``.
   F2    Sign-off times no capture edge, because     A fourth mode, ``capture``, with            The ``capture`` mode at the ECO's sign-off  pass
         its ``shift`` mode holds ``scan_en`` at 1.  ``test_mode`` 1, ``scan_en`` 0 and both     level.
         At capture the tester drives both clock     clocks at 10 ns on the same edges. The
         pins on the same edges, so paths between    locked limits hold its clocks like those
         ``clk_ring`` and ``clk_core`` registers     of ``shift``.
         are real, and sign-off does not check
         them.
   F3    With ``clk_core`` slower than about 45 ns,  The request is a toggle that the            ``ring`` and ``resets`` runs at             pass
         the core's synchronizer can keep a sample   acknowledge echoes. Each reset's minimum    ``clk_core`` periods of 1.111, 10 and
         of the old ``req`` after a ring reset. The  length is restated for the slowest clock    100 ns.
         core then finishes or starts the access on  that it must clear, and the integration
         fields that the next frame is loading, and  notes lose the clock-ratio rule.
         acknowledges that frame.
   B1    A synchronized idle level does not make F3  The toggle is cleared only by the core      ``ring`` and ``resets`` runs at             pass
         safe. At a 100 ns core clock, ring write A  reset and never by the ring reset, and the  ``clk_core`` periods of 1.111, 10 and
         raises ``req`` and the core's first stage   held fields take no reset. The node loads   100 ns: a ring reset in each ``clk_ring``
         samples it. ``rst_ring_n`` is low for       new fields and flips the toggle only while  cycle of an access, each followed by a
         20 ns, frame B (a write to event 9) starts  the echo equals the toggle, and drops a     frame to this node.
         at once, and one core edge later the core   request for itself until then.
         writes event 9 with B's half-loaded data.
         A one-bit tag that resets with the node
         fails every second access.
   B2    The plan edited the frozen design's RTL     The frozen design's files stay. F1 to F3    ``make signoff`` at all three levels.       pass
         and bench in place. The frozen levels at    are a patch in ``eco/`` that make applies
         the new commit then run the new bench on a  to a copy, which the ECO level's
         layout of the old RTL and fail, and the     configuration names. New cases fold into
         bench already holds the command's twelve    the ``ring`` and ``resets`` runs.
         runs.
   B3    The ``[frozen]`` exceptions named only the  The patch script writes the list of every   The frozen check at the ECO level with the  pass
         ``test_mode`` buffers. The patch copies     cell that it removes or adds, each with     patch's list of cells.
         the changed registers' fan-in cones and     its reason, and ``except`` takes that
         sweeps the dead gates, so it removes start  list.
         cells, and the ``placement`` key counts
         every one.
   B4    Rewiring 872 test-enable pins onto          The gates' ``test_mode`` buffer tree is     Sign-off slack, the clocks check and the    pass
         ``scan_en`` reroutes nets across the block  re-rooted, so one or two nets change. The   own skew check at the ECO level, beside
         and moves the wires beside them, where      untouched wiring is held as special nets,   release 1.1's figures.
         release 1.1 has 3.2 ps of hold at FF, port  and hold is repaired on every endpoint
         registers within 26.8 ps against 30 ps and  that fails after the ECO.
         69.5 ps of skew against 80 ps. Hold was
         repaired only on new paths.
   B5    A new synchronizer pair cannot go into the  The pair is stitched adjacent in the        The crossings check, the scan-chain view    pass
         shortest chains within one flop of each     ``clk_ring`` part of a chain that has one,  against the flow's report, and the scan
         other. Split, it fails the crossings        ahead of its lockup latch, and one          shift check.
         check, and together in a 901-flop chain it  ``clk_core`` flop moves from that chain's
         makes 903.                                  end to a shortest chain.
   ====  ==========================================  ==========================================  ==========================================  ==========

5 Results
=========

The rows of the functional ECO passed in run 12 (``make signoff`` of commit b72eb83): the patched bench's ``ring`` and ``resets`` runs at ``clk_core`` periods of 1.111, 10 and 100 ns, the netlist capture run (which fails on release 1.1's netlist), the capture mode's timing, the frozen check with the patch's 522 exceptions, and slack, clocks and the own skew check at the ECO level, all with the frozen levels passing unchanged.
B5's case, a new synchronizer pair, did not arise, because the patched RTL adds no register; the register that it removes left one chain two flops short, and one ``clk_core`` flop moved from the end of another chain to restore the balance, which the scan shift check passed.

The bench results are those of the sign-off bench check on commit 3de3ce7, where all twelve runs passed: the power virus gave 1.0 dispatch and 1.0 completion a cycle, the fence run 11 cycles at worst, the error run kept the other queues at 0.975 workgroups a cycle, and the latency run at 100 cycles gave 0.579 against the stated 64 / 112 = 0.571.
The floorplan and drop results are those of run 02 (placement) and the later runs named in the run records.

The open and missed rows are these.
R9 is built into the flow (power-stripped macro Liberty copies and 1.5 mW per instance) but the sign-off power report has not yet been read.
R11 missed at placement: the early drop was 3.0% on VDD and 3.3% on VSS against 2.4%, over the occupancy array at three times the planned power; clock gating and a denser grid over the array followed, and the sign-off drop decides the row.
m6 is covered by the index width in the RTL, but no run fills a ring to its size, because the bench's rings are small and a full 13-bit wrap takes 8,192 packets.

A weakness found by a probe of the bench is listed too: one hand mutant, which removes the condition that a blocked queue's drain waits for no packet in flight, survived every run, and is followed in the mutant records.

6 Review of the 1.0 GHz speed grade (release 2.0)
=================================================

Release 2.0 closes the block at ``clk_core`` 1.000 ns, implemented again from its RTL, with release 1.2's changes folded into the source.
Its plan (the changes C1 to C17, now in the Block specification) was reviewed once, from the requirements, the plan and the draft limits of the two new levels, by working cases through them against release 1.2's design.
The review found five serious faults (G1 to G5), each fixed in the plan or the limits, and five minor findings (g1 to g5).
Every row stays open until the test or run that covers it has passed.

.. table:: Release 2.0, changes and review findings

   ====  ==========================================  ========  ==========================================  ========================================  ======
   ID    Failing case                                Severity  Fix                                         Covered by                                Status
   ====  ==========================================  ========  ==========================================  ========================================  ======
   C1    Release 1.2's worst setup slack, +64.8 ps   serious   The block is implemented again from its     ``make signoff`` at ``jinju_hws_1ghz``    closed
         at 1.111 ns, is about -46 ps at 1.000 ns,             RTL at ``clk_core`` 1.000 ns: synthesis,    and ``jinju_hws_1ghz_eco``.
         so its routed database cannot serve the               floorplan, scan, clock tree, routing,
         new grade.                                            hot-spot ECO and views.
   C2    Release 1.2's changes stood as patches      serious   The patches become the source files, with   Bench check at ``jinju_hws_1ghz``         closed
         applied to a copy of the source.                      no backup, reject or second copy of the     (``ring`` and ``resets`` runs), the own
         Implemented again from the unpatched                  old specification. The 1.x levels and the   capture and clock-gate checks, and
         files, the block would lose the clock                 stages that patch 1.x databases leave       equivalence of the netlist with the RTL.
         gates' test enable from ``scan_en``, the              ``make signoff``.
         ``capture`` mode and the request toggle.
   C3    Sign-off adds the first clock's period to   serious   Each run sets its own core period ahead of  Bench check at ``jinju_hws_1ghz`` and     closed
         every bench run, so every run would be at             sign-off's (Block specification,            ``jinju_hws_1ghz_eco``.
         1.000 ns. At that period one case of the              Section 13). The failing case is made to
         ``resets`` run fails, because the                     hold at every period from 0.997 to
         256-cycle clearing sweep ends before the              1.111 ns before the bench is locked.
         second of the two ring accesses that it
         expects inside the sweep.
   C4    A stage of 920 ps of logic and wire, the    serious   About 810 ps (13 LVT levels), derived with  Placed timing at SS, and sign-off setup   closed
         budget at 1.111 ns, misses by about 110 ps            the terms that gave 920 ps (Block           at SS.
         at 1.000 ns.                                          specification, Section 4.6). Every RTL
                                                               change is sized against it.
   C5    Release 1.2's worst paths fail by about     serious   Release 1.2's routed database is first      Timing of release 1.2's routed database   closed
         46 ps at 1.0 ns. Release 1.1's sign-off               timed at 1.0 ns, with every endpoint below  at 1.0 ns, placed timing at SS, and the
         puts its worst paths on the re-check to               +50 ps counted by unit and path group.      ``workload`` run's rates.
         fence release and the parser's slot                   Long paths are fixed in the RTL, and a
         allocation, and the layout tool's reports             stage added anywhere keeps one dispatch
         on the ``disp_*`` outputs and the pick                and one completion a cycle with no bubble.
         loop.
   C6    The pick is about 15 LVT levels against     serious   The loop is shortened with no bubble, for   ``occupancy`` run and the occupancy unit  closed
         13. It is a single-cycle recurrence, so a             example by forming the next cycle's         test, the ``workload`` run's rates, and
         register stage inside it costs a bubble               compares from this cycle's counts and       placed timing on the loop.
         and the dispatch rate falls below one a               picks.
         cycle.
   C7    The earlier rule, placed timing within 5%   minor     Placed timing at SS, with scan flops,       Placed slack at SS in CI.                 closed
         of the period before the first full pass,             clock gates, OCV and uncertainty, reaches
         allows -50 ps at 1.0 ns. A stage re-timed             at least -30 ps (3% of the period) before
         to 845 ps ends near -35 ps at placement               the layout goes on.
         (G3) and would pass it.
   C8    A queue released by a re-check takes about  serious   No stage is added to either fence-release   Directed top-level test with five queues  closed
         13 cycles in release 1.2 (G5).                        path, and the re-check path is shortened,   blocked on five events, which fails on
                                                               for example by comparing the wait value     release 1.2's RTL, and the ``fence``
                                                               with the broadcast value on the broadcast   run.
                                                               edge.
   C9    ``disp_valid`` and ``cmpl_ready`` are       serious   Each port edge has its own reset flop       Sign-off port timing in ``func`` and      closed
         gated by the core reset synchronizer's                beside its port registers, cleared          ``bist``, the ``resets`` run, and the
         output and miss the 247 ps left at 1.0 ns             asynchronously by ``rst_core_n`` and        own port-register check.
         (G4).                                                 loaded from the synchronizer, which alone
                                                               gates that edge's valid and ready outputs
                                                               and counts in the port-register window.
   C10   The doorbell inputs keep 522 ps at 1.0 ns,  serious   The slice lies within about 20 um of its    Sign-off port timing of ``db_*``, and     closed
         and release 1.2 has the doorbell slice                north pins, and the other fences follow     the floorplan picture.
         about 100 um from its pins.                           the data flow as in release 1.2.
   C11   The window was written as 5% of the period  minor     Port registers stay within 30 ps of the     The own port-register check, and          closed
         or 30 ps, and 5% of 1.0 ns is 50 ps, which            mean clock arrival at any period.           sign-off port timing.
         a core-side output's 247 ps cannot spare.
   C12   Every constraint that held 1,111 ps would   serious   Every such constraint holds 1,000 ps: the   Sign-off constraint and crossing checks   closed
         time the block at 900 MHz, and the                    clocks of the modes, the flow, the views    in every mode, and CI's early run.
         crossing's bound at 1,111 ps would let the            and the unit runs, and the crossing's
         held fields settle later than one core                bound in both directions.
         period after the toggle.
   C13   Release 1.2's own checks give 74.7 ps of    serious   The tree is built to at most 70 ps and      The own skew and port-register checks,    closed
         core skew against 80 ps and port registers            25 ps with no delay cells after it. Room    sign-off's clocks check, and hold at FF.
         within 26.6 ps of 30 ps. Release 1.1 met              for tree buffers is kept beside the port
         them only with delay cells after the tree,            registers, and the SRAM clock pins and
         for leaves that the builder reached early             port registers are planned sink groups.
         beside the full rows at the south port                Hold at FF is repaired with the clock
         buffers.                                              fixed.
   C14   The chip's slot is release 1.0's outline,   serious   The first synthesis is held to an area      CI's floorplan check, and sign-off's die  closed
         and its core holds about 11,460 um2 of                budget. Release 1.2's outline is kept       area goal.
         standard cells at 54%, only about 8% above            while utilization stays within 54 +- 2%,
         release 1.2's 10,620 um2. Sign-off bounds             and otherwise derived again at 54% inside
         only the die area.                                    the slot, with the pin edges and order of
                                                               release 1.2.
   C15   Release 1.2's bars come from release 1.1's  minor     The hot-spot definition and ECO of Block    The hot-spot check and the drop goal at   closed
         map at 900 MHz. At 1.0 GHz the currents               specification, Section 12, with both bars   ``jinju_hws_1ghz_eco``.
         are about 11% higher and the layout is                taken from the new frozen map before the
         new, so the old bars would judge tiles                ECO runs.
         against another design's map.
   C16   Mutants drawn from the release 1.x RTL      minor     The RTL is frozen after the first full      Sign-off mutant check at                  closed
         would not match the RTL after the changes             pass at 1.0 GHz, later RTL changes need a   ``jinju_hws_1ghz`` after the freeze.
         for speed.                                            reason from a report, a review or a
                                                               failing test, and the mutants are drawn
                                                               anew from the frozen RTL.
   C17   The hot-spot ECO adds supply metal only,    minor     ``clock_tree`` is in the keep list of the   The frozen check at                       closed
         but without ``clock_tree`` in its keep                ECO level's frozen table.                   ``jinju_hws_1ghz_eco``.
         list a moved trunk or clock cell would not
         show.
   G1    Earlier releases could no longer be         serious   An earlier release is rebuilt from a        Lock, design and bench checks from a      closed
         rebuilt. The draft lock held release 1.2's            checkout of its commit on its own, which    checkout of commit 131372c on its own.
         bench, which differs from the bench of                holds the bench and limits that it was
         commits 131372c, bb15d8f and b6d8507.                 signed against. With no lock beside it,
         Copied into such a checkout, it runs the              sign-off's lock check does not apply. The
         new ring cases at a 100 ns core clock on              README gives the recipe.
         release 1.1's RTL, which fails above about
         45 ns, and release 1.2's bench patch no
         longer applies.
   G2    At exactly 1.000 ns against the 5 ns ring   serious   Workload and goal runs at 1.000 ns, the     Bench check at ``jinju_hws_1ghz`` and     closed
         clock every ring edge keeps one phase to              ``resets`` run and one random seed at       ``jinju_hws_1ghz_eco``, each run's
         the core edges. The ``ring``, ``resets``              0.997 ns, and the ``ring`` run and the      period in its name.
         and ``random`` runs would see one                     other seed at 1.111 ns (C3).
         alignment only, and no run would keep the
         900 MHz part's ratio.
   G3    The draft stage budget of 890 ps left out   serious   About 810 ps (13 LVT levels), and every     Placed timing at SS of at least -30 ps    closed
         the scan-flop overhead and clock OCV that             RTL change is sized against it (C4).        before the layout goes on, and sign-off
         the specification's own method counts. A                                                          setup at SS.
         stage re-timed to 845 ps ends near -35 ps
         at placement.
   G4    ``disp_valid`` and ``cmpl_ready`` are       serious   Port-edge reset flops (C9).                 Sign-off port timing in ``func`` and      closed
         gated by the core reset synchronizer's                                                            ``bist``, the ``resets`` run, and the
         output, a high-fanout net from one flop                                                           own port-register check.
         that also carries every synchronous reset.
         The ``disp_*`` group used about 267 ps in
         release 1.1 and fails the 247 ps left at
         1.0 ns.
   G5    The draft spent the fence path's spare      serious   No stage on either path, and the re-check   Directed top-level test with five queues  closed
         stage on the re-check path, which already             path shortened so that every fence release  blocked on five events, which fails on
         takes about 13 cycles, because a queue                without contention stays within 12 cycles   release 1.2's RTL.
         released by a re-check needs two reads                (C8).
         more than one on the four-entry watch list
         and the bench measured only the latter.
         Five queues blocked on five events, then
         the completion that meets the oldest
         fence, take 14 cycles with the stage.
   g1    The locked limits need a file for the ECO   minor     Both levels include locked limits of their  Sign-off lock check at both levels.       closed
         level's own name, or that level is held to            own names, which differ only in their
         none.                                                 header.
   g2    The draft's slacks mixed release 1.1's      minor     Each slack quoted names its source (Block   Block specification, Section 4.6.         closed
         sign-off figures with its layout tool's               specification, Section 4.6).
         reports.
   g3    The slot leaves about 8% more               minor     An area budget at the first synthesis, and  CI's floorplan check.                     closed
         standard-cell area than release 1.2 at                the floorplan check holds width and height
         54%, and sign-off bounds only the die                 to the slot (C14).
         area.
   g4    The AXI read-latency bound of 48 cycles     minor     The integration notes give it in both,      Integration notes, Section 4, and the     closed
         shrinks from 53 ns to 48 ns.                          48 ns at 1.0 GHz and 53.3 ns at 900 MHz.    ``latency`` run.
   g5    Release 1.2's document patch carries a      minor     No copy of the old specification enters     The duplicate check on the documents,     closed
         copy of the old specification, which the              the source, and the constraints follow the  and sign-off's constraint checks.
         fold must not bring in, and every                     period (C12).
         constraint that holds 1,111 ps must follow
         the new period.
   ====  ==========================================  ========  ==========================================  ========================================  ======

The closed rows passed in the runs below (runs 15 and 16 of the run records).

.. table:: Closed rows of release 2.0

   ====  ===================================================================================
   ID    Run and result
   ====  ===================================================================================
   G1    Run 15: lock not applicable, design 14 of 14 and bench 16 of 16 at ``jinju_hws_feco``
         and ``jinju_hws`` from a checkout of commit 131372c on its own.
   G2    Run 16: bench check at ``jinju_hws_1ghz``, 16 of 16, with each run's period in its
   C3    name; the failing ``resets`` case holds from 0.997 to 1.111 ns and fails itself if
         an access lands after the sweep. The ECO level runs the same bench.
   g1    Run 16: the lock check passes at both levels.
   g2    Block specification, Section 4.6 names the source of each slack that it quotes.
   g3    Run 14 gives the area budget, and in run 16 the floorplan check passes with its
         slot check, which fails on a die 4 um taller.
   g4    Integration notes give the bound at both clocks, and the ``latency`` run passes in
         run 16.
   g5    No copy of the old specification is in the source, and in run 16 the early runs'
         constraint checks pass at 1,000 ps.
   C2    Run 20: bench check at ``jinju_hws_1ghz`` with the ``ring`` and ``resets`` runs
         passing, the own scan capture and clock-gate checks passing, and equivalence of
         both netlists with the RTL.
   C4    Run 18: placed slack +12.6 ps at SS. Run 20: sign-off setup +56.6 ps at SS.
   G3    The same runs as C4.
   C5    Run 14 timed release 1.2 at 1.0 ns; run 18 has no endpoint below 0 after placement;
         run 20's ``workload`` run gives one dispatch and one completion a cycle.
   C6    Runs 18 and 20: the ``occupancy`` run and the occupancy unit test pass, the rates are
         1.0, and no pick-loop endpoint is below +50 ps after placement.
   C8    Runs 18 and 20: the fence run releases the fifth of five blocked queues in 12 cycles
   G5    at 0.997, 1.000 and 1.111 ns, against 17 on release 1.2's RTL.
   C10   Run 20: sign-off port timing passes in every mode, and the floorplan check holds the
         doorbell slice to 5.1 um of its pins.
   C14   Run 20: the die area goal passes at 30,052 um2, and the floorplan check with its slot
         check passes at 54.7% utilization.
   C17   Run 20: the frozen check at ``jinju_hws_1ghz_eco`` passes 16 of 16 with
         ``clock_tree`` kept.
   C7    Run 21: CI on a clean checkout of commit c442e3a prints the placed slack, +12.6 ps.
   C12   Runs 20 and 21: sign-off's constraint, exception and crossing checks pass in every
         mode, and CI's early runs of both levels pass.
   C9    Run 28: the own port-register check reads 21.3 ps against 30 ps on the routed
   G4    design, with the port-edge reset flops in the window, and sign-off's port timing
   C11   passes in every mode.
   C13   Run 28: the own check reads a core skew of 64.1 ps and port registers within
         21.3 ps, and hold at FF passes sign-off at ``jinju_hws_1ghz`` (+0.1 ps in shift).
         The tree needed a clock buffer in front of each early leaf and clock gate after
         it (commit 201e79c); no delay cell follows the tree.
   C16   Runs 25 and 28: the mutant check at ``jinju_hws_1ghz`` passes on mutants drawn
         from the RTL after the freeze.
   C14   Run 28: the release-order RTL took utilization to 56.3% on release 1.2's outline,
         so the outline was derived again at 54% inside the slot (commit 5a28cb5); the
         floorplan check passes at 54.1% and the die area goal at 31,255 um2.
   C1    Run 33: SIGNOFF PASS at ``jinju_hws_1ghz`` (28 checks) and at
         ``jinju_hws_1ghz_eco`` (29 checks), setup +20.0 and +21.9 ps at SS, hold +3.7 ps
         at FF at both levels, the ECO's drop goal at 0.869% against 0.93%.
   C15   Run 33: the hot-spot check passes after the ECO with no tile left,
         ``u_pktbuf_hi`` at 0.698% against 0.71%, with the bars of run 20's frozen map.
   ====  ===================================================================================

C1 and C15 closed with run 33, after the routing stage drew the left-out M5 pairs at pin-channel row ends and the packet buffers' M5 pairs at half pitch once placement and the tree were fixed, and repaired hold again on the extracted routed design; in run 28 the ECO level had missed its drop bar at 0.947% and hold at FF by 0.2 ps, and one hot tile had stayed at 0.735%.
