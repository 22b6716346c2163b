.. ------------------------------------------------------------------
.. specification.rst  Jinju-HWS block specification
.. ------------------------------------------------------------------

==============================
Jinju-HWS Block Specification
==============================

1 Design
========

Jinju-HWS is the hardware work scheduler of a data-center inference accelerator.
The chip holds four of them, and each one feeds 64 compute cores.
Host doorbells announce work on 64 hardware queues.
The scheduler fetches 64-byte packets from each queue's ring over an AXI4 manager port, resolves fence-wait and event-signal dependencies, walks each kernel's 3-D grid into workgroups, sends each workgroup to a core with room, and retires kernels in queue order as their completions return.

The headline figures are listed below.

.. table:: Headline figures

   ==================  =====================================================================
   Item                Value
   ==================  =====================================================================
   Process             ASAP7; setup at SS 0.63 V 100 C, hold also at FF; 5% OCV
   Core clock          ``clk_core`` 1.0 GHz (1.000 ns), also used at 900 MHz (1.111 ns);
                       uncertainty 33 ps setup, 8 ps hold
   Ring clock          ``clk_ring`` 200 MHz (5.0 ns), asynchronous to ``clk_core``
   Queues              64, ring indices of 13 bits, rings of 2 to 4,096 packets
   Events              512 of 64 bits
   Kernel slots        128
   Packet buffer       16 packets of 64 bytes
   Cores tracked       ``NUM_CORES`` = 48 as built (48 to 96 legal, Section 7)
   Throughput          one workgroup dispatched and one completion accepted per cycle
   Fence release       first workgroup of the held kernel at the port within 12 cycles
   Macros              nine SRAMs (Section 6)
   Level               one hardened level, ``jinju_hws``, placed and routed flat
   ==================  =====================================================================

The ports, registers and formats that the block's users see are specified in the Jinju-HWS Interface Specification.
This document covers the block's own structure: units, memories, pipelines, clocks, resets, floorplan, power grid and test.

Release 2.0 is the block's 1.0 GHz speed grade, for a chip that pairs it with HBM3E at 8.0 Gb/s a pin, since the core clock is shared with the memory fabric at an eighth of the pin rate.
It is implemented again from the RTL at ``clk_core`` 1.000 ns, from synthesis to the hot-spot ECO and the hand-off views.
Every target of this specification stands except the clock period.
A block closed at 1.0 GHz also serves the 900 MHz part, because hold does not depend on the period and every setup and port check only eases at 1.111 ns.
The release 2.0 changes for speed shorten the long paths of release 1.2 with explicit levels of logic, shorten the pick loop (Section 4.2) and the re-check path (Section 4.3), and add the port-edge reset flops (Section 5.2).

The earlier releases ran at 900 MHz.
Release 1.0 is commit b6d8507.
Release 1.1 (commit bb15d8f) rebuilt the queue scheduler and the retire unit for area, with its RTL frozen at commit 3e7089a and a smaller outline.
Release 1.2 (commit 131372c) took the clock gates' test enable from ``scan_en``, added the ``capture`` mode, and made the ring crossing's request a toggle that the register file echoes, with the reset minimums of Section 5.2.

2 Operation
===========

2.1 Normal flow
---------------

A doorbell carries a queue number and the queue's new write index.
The scheduler fetches the queue's packets in ring order, one 64-byte packet as one four-beat AXI4 burst, into a free slot of the packet buffer.
Up to two packets of one queue are in flight at a time, and the queues are served round-robin.

The parser reads each packet's four rows in four cycles and decodes it.
A dispatch packet takes one of 128 kernel slots, writes the kernel descriptor and the retire record, joins the tail of its queue's retire order, and is launched to the grid partitioner.
The grid partitioner walks the grid, x fastest, then y, then z, and presents one workgroup a cycle to the occupancy unit, which picks a core with room for the workgroup's waves, registers and local memory.
The dispatch port sends the workgroup with its core number while a dispatch credit is held.

Each completion names the kernel slot and the core.
The retire unit counts completions per kernel slot, returns the workgroup's resources to the core, and marks a kernel done when its count reaches the workgroup total.
Done entries retire in queue order.
A retiring entry increments its event by one, writes the event's new value to the queue's fence write-back address when that is enabled, and frees its kernel slot.

2.2 Fences and signals
----------------------

A fence-wait packet names an event and a 64-bit wait value, and is met when the event's value is at least the wait value.
An unmet fence blocks its queue and never stalls the other queues.
An event-signal packet increments its event once every earlier kernel and signal of its queue has retired, so it holds a kernel slot and a place in the retire order but has no workgroups.
A dispatch whose grid has a zero dimension is handled the same way: it retires in queue order and signals its event.

The fence check reads the event through the dependency tracker.
The queue's blocked flag and wait event are set on the edge that issues that read, so that a write to the event that lands while the check is in flight wakes the queue.
A met check clears the flag.
An unmet check writes the wait value into the queue's row of ``u_qctx``.

While a queue is blocked it may still fetch the one packet behind its fence, whenever that packet's doorbell arrives.
A dispatch there is parsed into a kernel slot and held in the scheduler's flops rather than launched.
Any other packet there is dropped, and the queue's read index is rewound to it in the same action; it is fetched again only after the queue is released.
The parser samples the blocked flag once a packet, at row 0, and a released queue resumes fetching only when it has no packet in flight and its held kernel has been launched.

Every event write (a signal, a kernel's completion increment, or a ring write) is broadcast with the event number and its new value.
Each blocked queue that waits on that event sets a woken flag, which it keeps until its re-check is done.
A re-check reads the wait value from ``u_qctx`` and the event's current value from its bank, so several queues woken by one broadcast are checked one after another against the value that stands at their own check.
A met re-check releases the queue, and its held kernel goes to the launch register.
A completion's increment is announced to the scheduler a cycle before the bank is read, and one blocked queue off the watch list that waits on the announced event is then re-checked at once, with its wait value read from ``u_qctx`` while the increment is in flight and compared with the broadcast value (Section 4.3).

Held kernels of released queues are loaded into the launch register in the order in which they begin to wait for it, which is at the release or, for a dispatch parsed after the release, at the end of its parse.
Each edge on which held kernels begin to wait takes the next value of a 6-bit count, and each of those queues keeps that value in its own flops.
Only the kernels with the oldest value still waiting are loaded, the lowest queue first.
A kernel that begins to wait alone, with none waiting before it, is loaded at once, the watch list's on the edge of the wake and a re-check's on its apply edge.
A parser launch request that has waited keeps the value that the next release takes, and kernels with that value or a later one wait for it.
At most 64 queues wait, and a parser request's own queue can only be released after the request arrived, so fewer than 64 values are older than its mark and the count never wraps onto a value still in use.

The wait values of up to four unmet fences are also kept in the scheduler's flops, as a watch list.
An unmet fence takes an entry if one is free when its check completes and no write to its event arrived during the check.
Any other unmet fence stays off the list until its queue is released.
A broadcast is compared with them in the cycle it arrives, and a watched queue that it satisfies is released at once, without a ``u_qctx`` read.
A queue that is not on the list, or whose broadcast did not satisfy it, takes the re-check path.

Packets of one queue are parsed in order, and a queue's next packet waits for the outcome of the one before, which costs about three cycles between two packets of one queue; packets of different queues follow each other without a gap.

2.3 Errors
----------

An AXI read error, an unknown packet type, a grid of 2\ :sup:`19` workgroups or more, needs beyond a core's capacity, or an AXI write error puts only the affected queue into an error state.
That queue fetches and executes nothing more, and entries it had already launched still dispatch and retire.
Its fetch requests that still wait in the scheduler (in the pick, output and spare registers) are dropped, one a cycle, and each drop rewinds the read index to its packet unless an earlier rewind of the queue already covers it.
A packet already handed to the AXI4 read is dropped and rewound by the parser when it returns.
The other queues keep their full rate.
The codes are given in the Interface Specification, and a write of 0 to the queue's enable clears the state.

3 Units
=======

The units are listed below in data-flow order.
Each is one module of the same name, and each memory sits behind an ``hws_sram_*`` wrapper instantiated at the top level.

.. table:: Units

   ==================  ============================================================================
   Module              Function
   ==================  ============================================================================
   ``hws_doorbell``    doorbell skid slice; 64 write indices in flops
   ``hws_qsched``      per-queue state in flops; round-robin fetch arbiter; wake flags, re-checks
                       and held-kernel release; queue status for the register file
   ``hws_qctx``        the one read-merge-write unit in front of ``u_qctx``
   ``hws_fetch``       AXI4 read channel; one four-beat burst per packet, ARID 0, response check
   ``hws_pktbuf``      packet buffer write port and its 16-slot ring
   ``hws_parser``      packet decode, kernel slot free list, fence checks, holds, drop and rewind,
                       descriptor and record writes, launch
   ``hws_dep``         event banks, check reads, increments with forwarding, ring access, wake
                       broadcast, clearing sweep
   ``hws_kdesc``       kernel descriptor pair, parser write and grid read
   ``hws_grid``        launch queue, descriptor read-ahead, grid walk at one workgroup a cycle
   ``hws_occ``         free waves, registers and local memory per core; fit bits; round-robin pick
   ``hws_disp``        credit counter and the ``disp_*`` output registers
   ``hws_retire``      completion slice, completion counting, in-order retire, event increment,
                       fence write-back over AXI4, resource release
   ``hws_cfg_ring``    ring node on ``clk_ring`` and the ring side of the crossing
   ``hws_cfg_regs``    register file on ``clk_core`` and the core side of the crossing
   ``hws_mbist``       March C- on all nine macros in parallel
   wrappers            ``hws_sram_*``, ``hws_clock_gate``, ``hws_sync``, ``hws_reset_sync``
   ==================  ============================================================================

4 Pipelines and budgets
=======================

4.1 Packet path
---------------

The packet path sets the throughput.
A packet takes four R beats and four buffer reads, and a four-workgroup kernel then gives exactly one workgroup a cycle, so no stage on the path may lose a cycle.
The parser reads packets back to back, and the grid reads the next kernel's descriptor while the current kernel's last workgroups are sent.

A packet slot is held from the AR handshake to the end of its parse.
With a read latency of L cycles to the first beat this is about L + 12 cycles: L, four beats, one edge for the last write to land, one for the packet to be announced, four reads, and two cycles of request and slot handling.
Sixteen slots then carry 16 / (L + 12) packets a cycle, which is at least one packet every four cycles while L is at most 52.
The specified bound is 48 cycles, which leaves four cycles of margin, and beyond 52 the rate falls as 64 / (L + 12) workgroups a cycle.

4.2 Occupancy loop
------------------

The core pick is a one-cycle loop, because a core picked in one cycle must drop out of the next pick.
Each core's fit bit is registered one cycle ahead from its free counts and the needs of the workgroup that the next pick sends; the grid presents those needs a cycle early.
Across a kernel boundary the fit compare uses the larger of the two kernels' needs in each field, which is safe for both.
The loop holds only the round-robin pick over the registered fit bits with recent winners masked out, and the pick register drives ``disp_core`` directly.

The edges of the loop are fixed as follows, for a pick that loads the pick register at edge k.
The winner's counts drop at edge k + 1, and fit bits that include the drop are first registered at edge k + 2 and first used by the pick at edge k + 3.
The picks at edges k + 1 and k + 2 therefore mask both of the last two winners, so that no core is picked on a fit bit that does not yet include its previous pick.
Releases from completions add to the counts in the same update.

The pick is about 15 LVT gate levels in release 1.2, more than the 13 that a stage holds at 1.0 GHz (Section 4.6).
It is a single-cycle recurrence, because a pick changes the counts that the next pick compares, so a register stage inside it would cost a bubble.
Release 2.0 shortens the loop itself and keeps one pick a cycle, for example by forming the next cycle's compares from this cycle's counts and picks.

4.3 Fence-release path
----------------------

The fence-release path runs from a completion that retires the kernel a fence waits on to the first workgroup of the held kernel at the dispatch port.
A blocked queue is released from the watch list, by a re-check started on the increment's announcement, or by the re-check of a woken queue.
The first two meet the interface's 12-cycle limit without contention, and the third covers every other case.
The watch-list release is given below, one row per register edge, with the completion handshake at edge E0.

.. table:: Fence-release budget

   =====  ===================================================================================
   Edge   Stage
   =====  ===================================================================================
   E0     completion captured in the south slice
   E1     retire record and counter read (``u_retire_rec``, ``u_retire_cnt``)
   E2     count reaches the total, and the kernel is its queue's oldest
   E3     event bank read for the increment
   E4     incremented value written; event number and new value broadcast
   E5     broadcast compared with the watch list; launch register loaded
   E6     launch handshake with the grid
   E7     kernel descriptor read
   E8     workgroup 0 and its needs at the occupancy array
   E9     fit bits registered
   E10    pick; ``disp_*`` loaded, ``disp_valid`` at the pin
   =====  ===================================================================================

The cores take the first workgroup at E11, the edge after ``disp_*`` is loaded, which is the count that the interface's 12-cycle limit uses.
No register stage is added to either release path at 1.0 GHz.

Retire presents the increment to the event banks in the cycle before E3 (``inc_valid``, ``inc_ready``, ``inc_event``), and the scheduler sees the same handshake.
In that cycle the announced event is compared with the wait event of every blocked queue that is off the watch list, is not woken and has no fence check in flight.
The first such queue is taken when no other re-check runs or starts, and its re-check then proceeds as listed below.

.. table:: Re-check on the increment's announcement

   =====  ===================================================================================
   Edge   Stage
   =====  ===================================================================================
   E3     re-check queue, announced event and ``u_qctx`` read request registered
   E4     ``u_qctx`` read; incremented value written and broadcast
   E5     wait value from the macro's output and broadcast value compared into ``recheck_met``
   E6     queue unblocked; launch register loaded if no other kernel is released on this edge
   =====  ===================================================================================

The stages from the launch handshake on are those of the watch list one edge later, so the cores take the first workgroup at E12.
While the re-check is open, every later broadcast of its event replaces the value, because the latest broadcast is the event's current value.
If the ``u_qctx`` port is taken in the E3 cycle, the read waits for it and the release is later by as many cycles.
The queue must have no fence check in flight because its wait value may not yet be in ``u_qctx``.
The parser's wait write is granted before the check clears, and ``hws_qctx`` serves it ahead of any re-check read, so a queue taken after that always reads its own wait value.

The cases below fall back to the re-check of the woken queue, which the broadcast of the event sets at E5.

.. table:: Fallback to the woken re-check

   ==============================================  ==================================================
   Case                                            Reason
   ==============================================  ==================================================
   Another re-check runs or starts                 One re-check runs at a time.
   The queue is already woken                      Its re-check is due and reads the bank.
   The queue's fence check is in flight            Its wait value may not be in ``u_qctx`` yet.
   A second queue waits on the announced event     One queue is taken per announcement.
   A ring write to the event                       A ring write is not announced.
   The queue blocks after the announcement         It was not a candidate in that cycle.
   A later write lands on the apply edge           The compare used the earlier value, so an unmet
                                                   result leaves the queue woken.
   ==============================================  ==================================================

A woken re-check starts on the edge after the woken flag is set, which is E6 after an increment.
It requests its ``u_qctx`` read on that edge and issues its bank read on the next, registers the compare on the edge that brings the second value (E9), and loads the launch register at E10, so that its release takes 16 cycles.
In both re-checks the compare is registered as its operands arrive, and the apply edge only decodes the queue into the 64 queue updates and loads the launch register.

In release 1.2's RTL a queue off the watch list was released only by the woken re-check, in 17 cycles.
A directed top-level test measures the re-check release.
It blocks five queues on five events, so that the fifth is off the four-entry watch list, and sends the completion that meets the oldest fence and then the one that meets the fifth.
Release 1.2's RTL releases the oldest in 11 cycles and the fifth in 17, and release 2.0's releases them in 11 and 12 cycles.

4.4 Dispatch credits
--------------------

A workgroup sent at edge t has its credit back at the pin by edge t + 12 at the latest.
The credit input is registered at t + 13 and counted at t + 14, so the round trip is 14 cycles against 16 credits, and one workgroup a cycle is sustained.

4.5 Kernel slots
----------------

A kernel holds its slot from its parse to its retire, about the core's run time plus 25 cycles.
At one kernel every four cycles, 128 slots carry kernels whose workgroups run up to about 490 cycles; the power virus's 64 cycles need about 23 slots.

4.6 Timing budget
-----------------

A register-to-register stage at 1.0 GHz has about 810 ps of logic and wire, or 13 LVT gate levels.
The period loses 33 ps of setup uncertainty, about 95 ps of LVT scan-flop overhead (clock to output and setup) and 5% OCV on data and clock.
At 1.111 ns these terms left 920 ps, so the 63 ps of OCV there are 46 ps on the data path (5% of 920 ps) and 17 ps on the clock paths, which do not scale with the period.
The derivation at both periods is given below.

.. table:: Stage budget

   ========================================  ==========  ==========
   Term                                      1.111 ns    1.000 ns
   ========================================  ==========  ==========
   Period                                    1,111 ps    1,000 ps
   Setup uncertainty                         33 ps       33 ps
   LVT scan-flop overhead                    95 ps       95 ps
   Clock OCV                                 17 ps       17 ps
   Data OCV, 5% of the logic and wire        46 ps       41 ps
   Logic and wire                            920 ps      814 ps
   ========================================  ==========  ==========

Every RTL change for speed is sized against about 810 ps.
The fit compare is a stage of its own, and the pick loop is shortened to fit (Section 4.2).
A macro read costs 218 ps clock-to-output in its typical view, to which the 10% derate is added, and its inputs need 50 ps of setup and of hold.

Release 1.2's worst setup slack in sign-off is +64.8 ps at 1.111 ns, so its worst paths fail by about 46 ps at 1.0 ns before any change.
Release 1.1's sign-off put the worst paths on the scheduler's re-check to fence release and the parser's slot allocation, and the layout tool's reports put them on the ``disp_*`` outputs and the pick loop.
Release 2.0 therefore first times release 1.2's routed database at 1.0 ns and counts every endpoint below +50 ps by unit and path group, before any RTL is changed.
Long paths are fixed in the RTL, and a stage added anywhere must keep one dispatch and one completion a cycle with no bubble.
Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must reach at least -30 ps (3% of the period) before the layout goes on.

The port budgets follow from the external delays below, which are wire and fabric time outside the block and so stay the same at either clock.
Each counts from the mean clock arrival at the registers, and the time left inside is the period less the external delay and the 33 ps of setup uncertainty.

.. table:: Port budgets at 1.0 GHz

   ===============  ===============  ===============
   Ports            External delay   Left inside
   ===============  ===============  ===============
   ``disp_*``       720 ps           247 ps
   ``cmpl_*``       720 ps           247 ps
   ``m_axi_*``      500 ps           467 ps
   ``db_*``         445 ps           522 ps
   ``ring_*``       2.5 ns           2.47 ns
   ===============  ===============  ===============

At 900 MHz each core-clock port has 111 ps more.
A core-side output's 247 ps holds the clock to output of a register beside the pin, one port buffer and the pin wire, so the occupancy array and the dispatch registers sit against the south edge.
The doorbell inputs' 522 ps put the doorbell slice within about 20 um of its north pins (Section 8).

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

``clk_core`` clocks everything but the ring node.
``clk_ring`` clocks the ring node, which passes one register access at a time to the core-side register file as a request toggle that the register file echoes.
The node loads the write flag, address and write data of a request frame and flips the toggle only while its synchronized copy of the echo equals the toggle, and it drops a request frame for itself that starts otherwise.
The register file starts an access when its synchronized copy of the toggle differs from the echo, samples the held fields, performs the access, sets the read data and error, and then flips the echo.
The node takes the response when its synchronized echo equals its toggle again.
The toggle, the echo and the two resets are the only crossings, and each passes through a two-flop ``hws_sync``.
The held fields stay stable from the toggle's flip until the echo returns, and the read data and error from the echo's flip until the next access ends, so neither needs a synchronizer.
Every path between the two clocks is bounded to one core period (1,000 ps), so that the held fields have settled before the synchronized toggle lets the core sample them.
The crossing works at any ``clk_core`` period from 1.000 to 100 ns with ``clk_ring`` at 5 ns.

Clock gates (``hws_clock_gate``, the kit's ICG with test enable) sit on register banks with a common enable.
In the queue scheduler and the retire unit each bank sits behind a gate that opens only for the events that write it, so every gated edge loads the bank and no bit needs a hold multiplexer.
Every gate takes its test enable from ``scan_en``, so in shift every gate is open, and at a capture edge each gate follows its functional enable and a bank whose enable is low keeps its value.

5.2 Resets
----------

Each reset is asserted asynchronously and released through ``hws_reset_sync`` in its own domain, whose two flops have an asynchronous clear.
Every other flop takes a synchronous reset from that synchronizer, because the ASAP7 scan flop has no asynchronous reset.
Some flops have no reset at all:

- the first stage of each ``hws_sync``, which only feeds the second
- the ring node's input byte and frame flops, which take the pins every cycle so that a frame can start in the second cycle after the ring reset is released
- the ring node's held fields (write flag, address and write data), which the core side samples only on a change of the toggle, because a core reset in the middle of a frame would otherwise leave part-zeroed address bytes that a later request could carry to a wrong register
- the ring node's synchronized copy of the core reset (the core-alive level), which the ring reset must leave alone

The request toggle is held at 0 while the core-alive level is low, and takes no other reset.
The macros are not reset.
Every valid and ready output is ANDed with its domain's synchronizer output, so it falls as soon as the reset is asserted and no transfer completes on the first edge of a reset.

Each port edge has its own reset flop, ``hws_edge_reset``, beside its port registers.
The flop is cleared asynchronously by ``rst_core_n`` and loaded from the core reset synchronizer's output, and its output, ORed with ``test_mode``, alone gates that edge's valid and ready outputs.
The outputs therefore still fall as soon as the reset is asserted, and the synchronizer's high-fanout net, which also carries every synchronous reset, leaves the output paths.
The four flops and the outputs that each gates are listed below.

.. table:: Port-edge reset flops

   =====================  ======  =================================================================================
   Instance               Edge    Outputs gated
   =====================  ======  =================================================================================
   ``u_disp_edge_reset``  south   ``disp_valid``
   ``u_cmpl_edge_reset``  south   ``cmpl_ready``
   ``u_axi_edge_reset``   north   ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid``,
                                  ``m_axi_bready``
   ``u_db_edge_reset``    north   ``db_ready``
   =====================  ======  =================================================================================

A flop opens on the first edge after the synchronizer's release, which is also the first edge on which a register behind the port can leave its reset value, so no output rises later than it would behind the synchronizer itself.
Each counts as a port register in the window of Section 10.
``bist_done`` and ``bist_fail`` stay gated by the synchronizer's output, since their budget leaves a wide margin.

In the queue scheduler and the retire unit a synchronous reset is kept only on state that needs it: every valid bit, pointer, counter, state flag and control output, and every register that is read before it is first written.
The per-queue control bits, error code, read index, packet count and skip flag, the fence, wake, drain and held flags, the per-slot list flags, the launch-order counts and the watch-list and re-check state are reset.
``pick_queue`` and ``ctx_recheck_queue`` are reset too, because the round-robin masks load from them on every edge and are read without a valid bit.
The data registers in the table below take no reset.
Each is read only while a valid bit with a reset is set, and that bit is set on the edge that loads the data or later.
The scheduler's fetch request data (``fetch_queue``, ``fetch_index``, ``fetch_addr``) are therefore unknown after reset until the first request is loaded, while ``fetch_valid`` is low, and likewise the retire unit's release, free-slot and fence-write data while their valid outputs are low.

.. table:: Registers without reset and the valid bits that qualify their readers

   ============  ====================================================  ====================================================
   Unit          Registers                                             Qualified by
   ============  ====================================================  ====================================================
   Scheduler     ``state_wait_event``, per queue                       ``blocked``
   Scheduler     ``state_held_slot``, per queue                        ``held``
   Scheduler     launch-order value, per queue                         ``held`` without ``blocked``
   Scheduler     watch entries' queue, event and value                 ``watch_valid``
   Scheduler     watch entries' slot                                   ``watch_held`` and ``watch_valid``
   Scheduler     ``checking_queue``, ``checking_event``                ``checking_valid``
   Scheduler     ``recheck_wait``, ``recheck_value``,                  ``recheck_have_wait``, ``recheck_have_value``
                 ``recheck_met``
   Scheduler     ``recheck_fast``, ``recheck_held``, ``recheck_slot``  ``recheck_busy``
   Scheduler     ``sched_chk_event``                                   ``sched_chk_valid``
   Scheduler     ``pick_index``                                        ``pick_valid``
   Scheduler     read pipeline queue, index, base and low              the valid bit of each stage
   Scheduler     output and spare queue, index and address             ``out_valid``, ``spare_valid``
   Retire        ``e0_slot``, ``e0_core``, ``e1_slot``, ``e1_core``,   ``e0_valid``, ``e1_valid``
                 ``e1_fresh``
   Retire        ``e2_count``                                          ``e1_forward``
   Retire        ``rel_core``, ``rel_waves``, ``rel_regs``,            ``rel_valid``
                 ``rel_lds``
   Retire        append slot, queue, event, done flag and tail         ``append_valid``, and ``tail_valid`` of the queue
                 look-up                                               for the tail look-up
   Retire        each slot's queue, event and next pointer             the slot's list flags (``slot_head``,
                                                                       ``slot_tail``); a next pointer is read only for a
                                                                       slot that is not its list's tail
   Retire        each queue's tail pointer                             ``tail_valid``
   Retire        ``pick_slot``                                         ``pick_valid``
   Retire        increment and value stage slot, queue and event,      ``inc_stage_valid``, ``value_stage_valid``,
                 ``free_slot``                                         ``free_valid``
   Retire        write-back entries' queue, value and address          the write-back pointers (between push and issue)
   Retire        ``retire_qctx_queue``                                 ``retire_qctx_req``
   Retire        write data, ``write_queue``, ``m_axi_awaddr``,        ``aw_pending``, ``w_pending``
                 ``m_axi_wstrb``
   Retire        response-ring entries, ``wr_error_queue``,            ``response_count``, ``wr_error_valid``,
                 ``b_error``                                           ``b_valid``
   ============  ====================================================  ====================================================

A core reset clears the state of every queue, kernel and credit, disables all queues and returns all cores to full capacity.
``Q_RING`` and ``Q_FENCE`` in ``u_qctx`` keep their values.
The clearing sweep then writes zero to all 512 events, both banks in parallel, in 256 cycles.
Fence checks, signals, completion increments and ring event accesses wait for it, so a signal issued right after the reset is never erased.
``rst_core_n`` is also the reset of the AXI4 interface and of the dispatch and completion channels, so the subordinate and the cores' fabric are reset with it.

A ring reset alone returns the node to idle, loses the frames in progress and drops any response that was pending.
The toggle and the held fields ignore it.
The toggle flips on the second ``clk_ring`` edge after the edge that samples byte 11 of the frame, provided the core is alive.
A ring reset asserted before that edge cancels the access, and one asserted after it lets the access complete at the core, a write included, without a response.
Requests for the node are then dropped until the echo of that access returns.

A core reset alone ends a ring access that waits on the core with an error response.
The node sees the core reset through its synchronized copy of the core reset synchronizer's output and clears its toggle, and the core reset itself clears the echo.
A request for the node that starts while the cleared toggle still differs from the echo is dropped without a response.

The minimum reset lengths are derived below.

.. table:: Minimum reset lengths

   ==============  ======================  =============================================================
   Reset           Minimum low time        Derivation
   ==============  ======================  =============================================================
   ``rst_ring_n``  4 ``clk_ring`` cycles   The node's registers take the reset on every edge up to the
                   (20 ns)                 second after release, so two ring edges must fall inside the
                                           pulse. The toggle and the held fields ignore the ring reset,
                                           and the other two cycles are margin.
   ``rst_core_n``  the larger of 40 ns     The node sees the core reset through its synchronizer on the
                   and two ``clk_core``    second or third ring edge and clears the toggle on the next,
                   periods                 within 20 ns, and 40 ns doubles that. The core side takes its
                                           first sample of the toggle on the second core edge after
                                           release. Two core edges inside the pulse put every core
                                           register at its reset value by the release.
   ==============  ======================  =============================================================

The minimums at the core clock periods that the crossing supports are listed below.

.. table:: Minimum reset lengths by core clock period

   ====================  ================  ================
   ``clk_core`` period   ``rst_core_n``    ``rst_ring_n``
   ====================  ================  ================
   1.000 ns              40 ns             20 ns
   1.111 ns              40 ns             20 ns
   10 ns                 40 ns             20 ns
   20 ns                 40 ns             20 ns
   100 ns                200 ns            20 ns
   ====================  ================  ================

5.3 Modes
---------

The timing modes are listed below; the first is the main mode.

.. table:: Modes

   ===========  =========================================  ============  ==================
   Mode         Case analysis                              ``clk_core``  ``clk_ring``
   ===========  =========================================  ============  ==================
   ``func``     ``test_mode`` 0, ``scan_en`` 0,            1.000 ns      5.0 ns
                ``bist_mode`` 0
   ``shift``    ``test_mode`` 1, ``scan_en`` 1             10 ns         10 ns, same edges
   ``capture``  ``test_mode`` 1, ``scan_en`` 0,            10 ns         10 ns, same edges
                ``bist_mode`` 0
   ``bist``     ``bist_mode`` 1, ``test_mode`` 0,          1.000 ns      5.0 ns
                ``scan_en`` 0
   ===========  =========================================  ============  ==================

In ``shift`` both clock pins are driven by the tester at 100 MHz in phase, the reset synchronizers' outputs are forced inactive by ``test_mode``, and a chain that passes from one clock's flops to the other's does so through a lockup latch.
In ``capture`` the tester gives the capture edge on both clock pins at once, and every clock gate follows its functional enable.
The paths between ``clk_ring`` and ``clk_core`` registers, asynchronous in ``func``, are then real and are timed like any other path.
The 900 MHz part uses the same modes with ``clk_core`` at 1.111 ns in ``func`` and ``bist``.

6 Memories
==========

The nine macros are listed below.
All are the kit's fakeram views with typical-only timing, so every macro carries a 10% derate.
Their signal pins lie on the macro's left edge on M4, and they are placed only in R0, MY, MX or R180.
The project's own behavioural models have the real port count and return X on a read of the row being written.

.. table:: Macros

   ==============================  =======================  ========  ======  ==============================
   Instance                        Kit macro                Words x   Ports   Contents
                                                            bits
   ==============================  =======================  ========  ======  ==============================
   ``u_pktbuf_lo``, ``_hi``        ``fakeregfile_64x64``    64 x 128  1R1W    16 packet slots of four rows
   ``u_qctx``                      ``fakeram7_64x256``      64 x 256  1RW     queue context
   ``u_event_even``, ``_odd``      ``fakeram_256x64``       256 x 64  1RW     event values
   ``u_kdesc_lo``, ``_hi``         ``fakeregfile_128x64``   128 x128  1R1W    one descriptor per kernel slot
   ``u_retire_rec``                ``fakeregfile_128x64``   128 x 64  1R1W    retire record per kernel slot
   ``u_retire_cnt``                ``fakeregfile_128x64``   128 x 64  1R1W    completion count per slot
   ==============================  =======================  ========  ======  ==============================

The rows are laid out bit by bit in the tables below.
In each pair, ``_lo`` holds bits 63 to 0 and ``_hi`` bits 127 to 64.

The packet buffer holds row r of the packet in slot s at row 4s + r.

The queue context row q is laid out as follows.

.. table:: ``u_qctx`` row

   ==========  ===================================
   Bits        Field
   ==========  ===================================
   41:0        ring base address [47:6]
   45:42       log2 of ring entries (1 to 12)
   63:46       zero
   108:64      fence write-back address [47:3]
   127:109     zero
   191:128     wait value
   255:192     zero
   ==========  ===================================

Event e lies in bank e[0] (``u_event_even`` for 0), row e[8:1], as a 64-bit value.

The kernel descriptor row of a slot is laid out as follows.

.. table:: ``u_kdesc`` row

   ==========  ===================================
   Bits        Field
   ==========  ===================================
   15:0        grid x (workgroups)
   31:16       grid y
   47:32       grid z
   53:48       waves per workgroup
   65:54       registers per workgroup
   77:66       local memory per workgroup
   119:78      kernel object address [47:6]
   127:120     zero
   ==========  ===================================

The retire record and the completion counter of a slot are laid out as follows.

.. table:: ``u_retire_rec`` and ``u_retire_cnt`` rows

   ================  ==========  ===================================
   Macro             Bits        Field
   ================  ==========  ===================================
   ``u_retire_rec``  18:0        total workgroups
   ``u_retire_rec``  24:19       waves per workgroup
   ``u_retire_rec``  36:25       registers per workgroup
   ``u_retire_rec``  48:37       local memory per workgroup
   ``u_retire_rec``  54:49       queue
   ``u_retire_rec``  63:55       event
   ``u_retire_cnt``  18:0        completions counted
   ``u_retire_cnt``  63:19       zero
   ================  ==========  ===================================

A kernel's completion increments its event, so the record holds no 64-bit value.
The record is written once at launch and the counter only by completions.
A fresh slot is marked by a flop and its counter reads as zero, so launch never writes the counter.
Back-to-back completions of one kernel are forwarded around the counter's read-modify-write at every distance up to its write latency.

``u_qctx`` has no write mask, so every write to it goes through the one read-merge-write unit ``hws_qctx``, which reads the row and writes the merged row on the next edge with no other access between them.
Its clients are served in the order: a pending write, the ring, the parser's wait value, the retire unit's fence address, re-checks, fetches; the ring waits at most two cycles.
The ring may change a queue's ring base and size only while the queue is disabled and idle.

7 Size
======

The estimate by unit is given below, for ``NUM_CORES`` = 64, without taps and fill.

.. table:: Size estimate

   ==================================================  ==========
   Unit                                                Instances
   ==================================================  ==========
   Occupancy                                           14,000
   Queue state, scheduler, doorbell                    8,000
   Retire                                              5,000
   Parser and slot free list                           4,000
   MBIST                                               4,000
   Fetch, packet buffer control, AXI slices            3,000
   Dependency tracker and wake                         3,000
   Grid partitioner, dispatch                          3,500
   Configuration ring, registers, crossing             2,500
   Clock tree                                          1,000
   Hold and scan repair                                6,000
   Total                                               54,000
   ==================================================  ==========

``NUM_CORES`` is set within 48 to 96 from the placed count, without taps and fill, so that it comes nearest 50,000.
The estimate proved low, and ``NUM_CORES`` is 48, the smallest value accepted, because every core fewer removes a row of occupancy counters and comparators.
The first synthesis gave 74,403 cells at 64 cores and 70,273 at 48 (run 01).

The placed design of release 1.1 holds 68,821 cells without taps and fill.
The table below sets the estimate beside it, unit by unit, and is the size that a later plan should start from.
Registers, clock gates and SRAMs carry their unit's instance name.
A logic cell is counted with the unit of the cells that it feeds, by the rule that gives the fences their cells (Section 8), and the cells that layout adds are counted by kind.
The placed figures are the output of ``scripts/placed_cells_by_unit.py --units`` on release 1.1's hot-spot ECO database, with the connections taken from the routed netlist.

.. table:: Size by unit, estimate and placed design of release 1.1

   ==================================================  ==========  ==============  ==========
   Unit                                                Estimate    Registers and   Placed
                                                                   clock gates
   ==================================================  ==========  ==============  ==========
   Occupancy                                           14,000      1,788           12,569
   Queue state, scheduler, doorbell                    8,000       5,423           19,230
   Retire                                              5,000       5,492           13,561
   Parser and slot free list                           4,000       1,075           4,932
   MBIST                                               4,000       91              1,136
   Fetch, packet buffer control, AXI slices            3,000       738             2,390
   Dependency tracker and wake                         3,000       216             1,168
   Grid partitioner, dispatch                          3,500       654             2,403
   Configuration ring, registers, crossing             2,500       285             1,177
   Clock tree                                          1,000                       1,150
   Hold and repair buffers                             6,000                       7,849
   Port buffers, lockup latches, tie cells             (none)                      1,256
   Total                                               54,000      15,762          68,821
   ==================================================  ==========  ==============  ==========

The units that part from the estimate do so for the reasons below, and the clock tree is near its own.

- The occupancy array is under its estimate only because it tracks 48 cores rather than 64, since its per-core counters of free waves, registers and local memory and their fit comparators grow with the cores (17,168 cells alone at 64 cores, run 01).
- The scheduler, the doorbell slice and the queue-context unit keep about 56 bits of state for each of the 64 queues in flops, and around those 5,423 registers and clock gates lie their load enables and next state, the read multiplexers over the per-queue arrays and about 2,100 cells of per-queue comparators for the pending flag and the wake match.
- The retire unit holds its 128-entry per-slot list (next pointer, queue and event), the tail pointers, the response ring and the write-back queue in 5,492 registers and clock gates, and most of its logic is their load enables and the read multiplexers over the slot arrays.
- The parser adds to the estimate a multiplier that forms a kernel's workgroup total from its three 16-bit grid dimensions and a first-one search over the 128-slot free map.
- The memory BIST is a quarter of its estimate, because each of its nine engines is only an address counter, a few state bits and a compare against all-zero or all-one data.
- The fetcher and the packet buffer control keep the packets in the two packet-buffer macros, so beyond the AXI read slice they hold little more than the state of the 16 slots.
- The dependency tracker keeps the events in their two macros, so its logic is the bank arbitration, one 64-bit incrementer with forwarding, the clearing sweep and the wake broadcast.
- The grid partitioner reads each descriptor from its macros and holds only its launch queue, one descriptor ahead and the walk counters, and the dispatch unit holds only its credit counter and output registers.
- The ring node shifts one byte a cycle and holds one frame's fields, and the register file decodes a few address ranges and takes its fields from the other units, so the two come to half their estimate.
- The estimate counted hold and scan repair only, but timing and design repair adds 4,570 buffers beside 3,279 hold buffers, of which 1,530 come with the clock tree and 1,749 at global route.
- The estimate had no row for the 1,210 port buffers or for the 46 lockup latches and tie cells.
  Of the port buffers, 602 are put back after global placement behind ports whose buffer it had replaced.

In release 1.0 the count was held up by the queue scheduler and the retire unit, which were two to three times their estimates, because they kept about 56 bits of state for each of the 64 queues and a per-slot list of 128 entries in flops, each flop with a synchronous reset and a hold multiplexer, with the multiplexers that walk them.
The hold buffers were 7,459 in the first routed design (run 05), and 2,848 in release 1.0 after the causes in Section 10 were removed.

Release 1.1 rebuilt those two units (run 10): each bank loads behind a clock gate that opens only for its writes, so no bit keeps a hold multiplexer, and data registers that a reset valid bit qualifies take no reset (Section 5.2).
Each synthesized alone, the scheduler went from 21,292 to 16,994 cells and the retire unit from 20,062 to 13,252, and the whole block from 69,196 to 58,439 cells at synthesis.
The table below sets the placed design of release 1.1 by origin beside release 1.0's.

.. table:: Placed cells by origin, release 1.0 and release 1.1

   ==========================================  ===========  ===========
   Origin                                      Release 1.0  Release 1.1
   ==========================================  ===========  ===========
   Logic from synthesis                        53,740       42,804
   Registers, latches and clock gates          15,266       15,762
   Timing and design repair buffers            4,031        4,570
   Hold buffers                                2,848        3,279
   Clock tree                                  1,377        1,150
   Port buffers                                1,196        1,210
   Scan lockup latches and tie cells           44           46
   Total                                       78,502       68,821
   ==========================================  ===========  ===========

The registers, latches and clock gates include 872 clock gates, 748 of them in the two rebuilt units.
The size target of about 50,000 placed cells stays missed, with 68,821 at release 1.1.
What holds it up is the 15,762 registers and clock gates with their output inverters, since the kit's scan flop has only an inverted output, the occupancy array's per-core counters and comparators, the scheduler's per-queue logic, and 7,849 hold and repair buffers, and only removing function would bring it near 50,000.

Release 2.0's routed design of run 33 holds 72,563 cells without taps and fill in the layout tool's count, against 74,264 in run 28 and 72,917 in run 25.
Its hold cells are 1,821: 1,652 from the clock tree stage, 156 from global routing, which takes on only the ends that miss its margin, and 13 from the repair on extracted wires (Section 10).
Run 28 had 3,457, when global routing also padded every end that met its margin narrowly.

8 Floorplan
===========

The outline is a 2:1 rectangle whose utilization (standard cells, taps and macros over the core, after scan insertion and global placement) is 54%.
The floorplan sizes it from the netlist: the standard cells after the scan swap, taps included, grow by 3.5% in global placement (lockup latches, port buffers and timing repair, measured on release 1.0), and the core takes the whole number of rows nearest 54%.
The core sits twice as far from the west and east die edges as from the south and north ones (2.16 um), so core and die are both 2:1.

The outline was fixed again at the RTL freeze of release 1.1 from the measured area, with a core of 438 rows of 4,380 sites, 236.52 x 118.26 um, and a die of 245.16 x 122.58 um (30,052 um\ :sup:`2`, against 31,797 um\ :sup:`2` in release 1.0).

Release 2.0 must fit the chip's slot for the block, which is release 1.0's outline of 252.18 x 126.09 um (31,797.4 um\ :sup:`2`), with the pin edges and pin order of release 1.2.
At 54% the slot's core holds about 11,460 um\ :sup:`2` of standard cells, only about 8% more than release 1.2's 10,620 um\ :sup:`2`.
The first synthesis at 1.0 GHz is therefore held to an area budget before placement, and every upsizing, added stage and buffer is paid for within it.
Release 1.2's outline of 245.16 x 122.58 um is kept while utilization after scan insertion and global placement stays within 54 +- 2%, and otherwise the outline is derived again at 54% inside the slot.
It was 54.4% on the first 1.0 GHz netlist and 56.3% on the netlist that launches held kernels in release order (commit 0d160ee), so release 2.0's outline was derived again from the latter and frozen.
Its core is 447 rows of 4,470 sites, 241.38 x 120.69 um, and its die 250.02 x 125.01 um (31,255 um\ :sup:`2`), inside the slot of 252.18 x 126.09 um, with utilization of 54.1% after placement.
Emptying the frozen row count of the flow settings derives the outline again from the netlist's area, and the floorplan stops if the derived die would not fit the slot.
Sign-off bounds only the die area, so the floorplan check must also hold the width and the height to the slot.

Every SRAM position is derived in um from the macro sizes, a 10 um pin channel in front of each pin edge and the 2 um halo, as listed below.

.. table:: SRAM placement

   ==============================  ======  ==================================================
   Instance                        Orient  Position
   ==============================  ======  ==================================================
   ``u_event_even``                R0      south-east corner of the core
   ``u_event_odd``                 MY      west of ``u_event_even`` across a 10 um channel
   ``u_qctx``                      R0      north-east corner of the core
   ``u_retire_cnt``                R0      south edge, back to back with ``u_event_odd``
   ``u_retire_rec``                R0      west of ``u_retire_cnt`` across a 10 um channel
   ``u_kdesc_lo``                  MY      south edge, 20 um from the west core edge
   ``u_kdesc_hi``                  MY      east of ``u_kdesc_lo`` across a 10 um channel
   ``u_pktbuf_lo``, ``_hi``        R0, MY  north edge, side by side, where the AXI read
                                           pins end
   ==============================  ======  ==================================================

The east column runs from the west edge of ``u_event_odd`` to the east core edge (43.6 um).
The 20 um strip along the west edge keeps the kernel descriptor pair away from the core corner that is farthest from one rail's bumps.

Four units are held in fences during global placement, because left free the placer put the retire unit's logic in the north-west, about 130 um from its memories, and the occupancy array at the west edge, away from the dispatch pins.
Each fence holds its unit's registers, clock gates and logic, where a logic cell belongs to the unit of the cells it feeds, and takes their area at 60% density.
Placement keeps every other cell out of a region, whatever its type, so the fences stop short of the south edge, where the port buffers stand, and their groups are released before detailed placement, so that clock and repair buffers can stand anywhere.
The fences of release 1.1 are listed below, in the order they are laid out.

.. table:: Fences, release 1.1

   ==============  ============================  ===============================  ====================================
   Fence           Cells                         Box (um, die coordinates)        Rule
   ==============  ============================  ===============================  ====================================
   ``ring_node``   ring node and the             4.3 to 10.7 x 66.0 to 87.3       west edge beside the ring pins;
                   ``clk_ring`` reset                                             width from the area
                   synchronizer, 510 cells
   ``retire``      retire unit, without its      126.2 to 197.3 x 3.2 to 73.4     from the east column west, from the
                   write-back queue and AXI                                       south strip to the south edge of
                   write slices, 12,006 cells                                     ``u_qctx``; width from the area
   ``occupancy``   occupancy array and           61.5 to 126.2 x 3.2 to 54.8      from 10 um east of ``u_kdesc_hi`` to
                   ``u_disp``, 13,156 cells                                       the retire fence; height from the
                                                                                  area
   ``scheduler``   queue scheduler,              43.9 to 197.3 x 73.4 to 108.0    above the retire fence, from the east
                   17,317 cells                                                   column west, below the strip that
                                                                                  the doorbell slice and the write-back
                                                                                  queue need; width from the area
   ==============  ============================  ===============================  ====================================

The other units are placed without fences.
In release 1.1 the fetcher lies along the north edge under the AXI read pins, the grid walker in front of the kernel descriptor pair, the parser and slot free list west of the occupancy fence between the packet buffers and the grid walker, and the dependency tracker and queue context logic in the east column.
In release 1.1 the doorbell slice settled in the north-west beside the scheduler fence, about 100 um west of its pins, because the scheduler fence takes the north-east.
A fence for the whole unit was tried then and dropped for congestion.

In release 2.0 the fences follow the data flow as in release 1.2, and a fifth fence holds the doorbell slice against its pins, because the ``db_*`` inputs keep 522 ps inside the block (Section 4.6).
The slice is the skid stage of ``hws_doorbell`` (the ready, valid, queue and index registers and their logic, 21 registers and 63 cells).
The 64 queue write indices and their clock gates stay outside the fence, since the scheduler reads them and they would not fit within 20 um of the pins at the fence density.
The table below gives the fence as the floorplan lays it out for the present netlist.

.. table:: Doorbell fence, release 2.0

   ==============  ============================  ===============================  ====================================
   Fence           Cells                         Box (um, die coordinates)        Rule
   ==============  ============================  ===============================  ====================================
   ``doorbell``    doorbell skid stage,          180.9 to 202.0 x 120.7 to 121.8  under the doorbell pins, from their
                   63 cells                                                       west end to the east column, below
                                                                                  a 1.08 um strip for the port
                                                                                  buffers; whole rows for the area,
                                                                                  two at least
   ==============  ============================  ===============================  ====================================

Every register and clock gate of the slice, and the far corner of its fence, must lie within 20 um of the nearest ``db_*`` pin, measured along x plus y.
The floorplan check measures both, and on the present placed layout the farthest register lies 6.1 um from a pin.
The floorplan picture (``runs/jinju_hws_floorplan.png``) shows the fences and every unit's cells.

The pins lie on three edges, as follows.
On the north edge, from the west strip to the east column, the AXI read pins run west of the packet buffer pair, then the AXI write pins and the doorbells.
On the south edge the completion pins end at the retire pair and the dispatch pins are centred over the occupancy fence.
On the west edge the test ports lie at 0.26 to 0.46 of the core height, the clocks and resets at 0.46 to 0.54 and the ring at 0.54 to 0.72.
The east edge has no pins.
Signals use M1 to M7.
No SRAM and no clock root sits at a point farthest from its rail's bumps.

9 Power grid
============

VDD and VSS run as M1 and M2 followpins, M5, M6 and M7 straps, and M8 and M9 straps that carry power only.
Bumps lie on a 50 um grid, VDD and VSS alternating, with every 20 um pad wholly on the die, and each bump feeds the M9 straps under its pad.
The pattern takes as many rows and columns as the die holds, and its origin is chosen over one pitch so that the points of the core farthest from each rail's bumps lie at least 20 um from every SRAM and from the ``clk_core`` and ``clk_ring`` ports; of those origins, the one with the nearest farthest point is used.
On release 1.1's die (122.58 um high) three rows would leave the clock ports at one rail's farthest point, so the pattern has two rows and 10 bumps, the first (VDD) at 24, 36 um, with the farthest point 78 um from its rail and 20.2 um from the nearest SRAM or clock port.
On release 2.0's die (125.01 um high) it again has two rows and 10 bumps, the first (VDD) at 26, 38 um, with the farthest point 80 um from its rail and 20.2 um from the nearest SRAM or clock port.
Release 1.0's pattern had 15 bumps, with ``u_event_even`` and ``u_retire_rec`` at farthest points.
The kit gives M8 and M9 no resistance, so the flow sets them from the extraction rules before any drop analysis.

Each SRAM counts as 1.5 mW at 900 MHz spread over its footprint, which is 1.667 mW at 1.0 GHz and 15.0 mW for the nine.
The kit's fakeram Liberty states 2.5 to 5 mW per macro, so the power and drop runs read build-time copies of the four macro Liberty files with internal and leakage power removed and timing untouched, and the configuration adds 1.667 mW per instance.

The limit is 3% static drop on each rail at 1.25 times the power-virus power.
Drop is linear in current, so the limit is 2.4% at the measured power, and 1.6% for any clock buffer or clock gate, whose limit is 2% at 1.25 times the power.
At the 0.7 V typical supply these are 16.8 mV and 11.2 mV.
Clock cells lie everywhere, so the grid is designed for 1.6% everywhere.
The estimate at 900 MHz is about 45 mW over 0.024 mm\ :sup:`2`, about 1.9 W/mm\ :sup:`2`, or about 16 mA per VDD bump, and it scales to about 50 mW at 1.0 GHz.
M8 and M9 straps of about 1.6 to 2 um in VDD and VSS pairs at 5 um pitch or less give each rail about a third of each layer.

At 900 MHz the power virus measures 26.50 mW on the frozen routed design of release 1.1 (run 10), 59% of the estimate, of which the nine SRAMs take 13.99 mW (release 1.0: 25.96 and 13.88 mW).
The grid then has the margins given below, before the hot-spot ECO of Section 12.

.. table:: Measured drop and margin per rail, release 1.1, run 10

   ======  ================  ========================  ===================  ===========================
   Rail    Worst drop at 1x  At 1.25 times the power   Limit at 1.25 times  Margin
   ======  ================  ========================  ===================  ===========================
   VDD     5.8 mV (0.83%)    1.03%                     3%                   2.0 points, a factor of 2.9
   VSS     5.3 mV (0.76%)    0.94%                     3%                   2.1 points, a factor of 3.2
   ======  ================  ========================  ===================  ===========================

The worst clock buffer or clock gate sees 0.83% at 1x and 1.03% at 1.25 times the power, against its 2% limit.
Release 1.0 had 1.10% on VDD and 0.94% on VSS, both at SRAM clock buffers at row ends; Section 12.1 gives the worst nodes of release 1.1.

Over the occupancy array the M5 to M7 strap pitch is relaxed, because the pick loop and the dispatch outputs need those tracks, and M8 and M9 carry the current there.
Strap sites for a later reinforcement are reserved over the array from the first floorplan.

Two kinds of M5 strap are drawn at the start of global routing, once placement and the clock tree are fixed, so that neither of them sees the straps:

- Within 10 um of an SRAM's pin edge only every other M5 pair is drawn, because at 2.7 um the straps took the tracks that the router needs to leave the M4 pins. Where the last pair drawn before the rows' end stands more than a pitch from it, the left-out pair next to it is drawn, so that the rails' ends do not hang on one feed (four SRAMs on release 2.0's outline). Drawn in the floorplan, that pair changed the routability-driven placement and with it the clock tree (run 29).
- Over the two packet buffers, whose nodes read the worst drop of the SRAMs, each M5 pair is drawn again half a pitch over, with its vias to the SRAM's supply pins and to M6. Their nodes read about 0.2% more drop than the cells around them, most of it between the M4 pins and the M5 straps, which the hot-spot ECO cannot add to (Section 12).

10 Clock tree
=============

``clk_core`` enters in the middle of the west edge.
A trunk with double width and spacing runs to the centre of the core, and the tree builder, bounded by a maximum skew, drives the registers.
The SRAM clock pins are taken off the tree while it is built, so that the tree builder does not give the macros a tree of their own.
After the tree each macro takes a copy of the leaf buffer of its nearest free register, fed two tree stages above that leaf.
The macros need 50 ps of hold on every input where a register needs about 10, so they are clocked about two stages (30 ps at FF) ahead of their registers, and the paths into them give up that time at SS instead of taking hold buffers.
In release 1.1 those paths had over 80 ps of setup slack at SS, which 111 ps less period would turn into about -30 ps, so at 1.0 GHz they are among the paths sized against the stage budget (Section 4.6).

Core-domain skew is at most 80 ps, and registers on port paths lie within 30 ps of the mean arrival.
In release 2.0 the tree is built to these with margin, to a core skew of at most 70 ps and port registers within 25 ps of the mean.
No delay cells are added after the tree to pull early leaves back.
Release 1.1 needed them because the tree builder reached leaves beside the south port buffers early where the rows were full.
Release 2.0 plans those sinks instead, and evens out the early end of the tree with clock buffers, as follows.

- The SRAM clock pins form their own group, taken off the tree while it is built and hung on register leaves after it, as described above.
- Every register on a port path keeps four free sites on each side in detailed placement, so that a leaf buffer (a BUFx4 takes seven) finds room beside it. The clock tree stage sets no padding, so its buffers take those sites.
- After the tree, one pass moves the registers that the tree builder left far from the mean arrival. A register on the ungated tree that arrives more than 15 ps from the mean (a port register, the port-edge reset flops included) or more than 30 ps from it (any other) moves to the ungated leaf within 30 um whose registers arrive nearest the mean, if nearer than its own arrival. A leaf takes at most two such registers and never drives more than 32 pins, so that the added load does not move its own arrival far. No cell is added.
- Once the clock cells stand at their strap feeds, every leaf buffer or clock gate whose ``clk_core`` registers arrive more than 30 ps ahead of the mean on average, or whose earliest port register arrives more than 20 ps ahead of it, gets a BUFx4 of its own in front of it, in two passes, and the new buffers go to strap feeds like the other clock cells. The tree builder hangs many of the scheduler's per-queue clock gates, each with two or three registers, and a few register leaves straight off its third level, up to 55 ps ahead of the mean. The move to the feeds adds about 7 ps to the spread, so the passes follow it.

Registers behind clock gates cannot move to another leaf, and a leaf takes only two moved registers, so a whole early leaf or gate stays early until the last step.
Without that step the tree of the repaired RTL (commit d2b7aa6) read 85.4 ps of core skew and port registers within 44.6 ps of the mean.
The table below gives the tree of commit 5a28cb5, read at SS with the placement's parasitics and the clock wires on M5, as the tree builder prices them (``make cts-skew``).

.. table:: Clock tree before routing, release 2.0

   ==========================================  ==========  ==========
   Reading                                     Result      Target
   ==========================================  ==========  ==========
   Core skew                                   61.1 ps     70 ps
   Port registers from the mean arrival        19.0 ps     25 ps
   Port registers moved to other leaves        50
   Other registers moved to other leaves       105
   Buffers before early leaves and gates       74
   ==========================================  ==========  ==========

Every clock buffer, clock inverter and clock gate, the SRAM clock buffers included, is placed with its centre within 1.0 um of the M2 to M5 via stacks of a VDD strap and of a VSS strap.
A clock cell takes its current along the M1 and M2 followpins from the nearest via stack, from one side only at a row end or in a pin channel.
The two rails in parallel have 27.9 ohm/um, and the largest clock cell draws about 40 uA under the power virus (an SRAM clock buffer), so each um of rail adds 1.12 mV, or 0.16% of the supply.
The rails are given a tenth of the 1.6% clock-cell limit (Section 9), because an ECO above M4 cannot change them.
After the tree and the ``clk_ring`` root delay, every clock cell out of reach moves to the nearest free site in reach and stays fixed through the timing repair that follows, and the stage fails if a clock cell is out of reach after legalization.

``clk_ring`` gets a small tree near the west edge, whose registers would be clocked over 100 ps before those of ``clk_core``.
That does not matter in functional mode, where the clocks are asynchronous, but in shift and capture the tester drives both clocks on the same edges, and every ring register that feeds a core register would need that much hold padding.
A chain of BUFx4 cells at the ``clk_ring`` root therefore brings the mean ring arrival to within 15 ps below the mean core arrival (eight buffers in run 07).

The hold repair pads every path to 6 ps above the 8 ps hold uncertainty, and the clock tree stage fails if any path is left below +5 ps, since legalization after the repair takes up to a picosecond back.
Hold at FF is repaired with the clock fixed, and the stage counts the hold buffers by the unit of the cell that each one pads.
After global routing the repair takes on only the ends that miss 6 ps on the global-route wires and pads none that meets it: padding the ends that met narrowly took 1,786 hold buffers on run 28's tree for 134 ends that missed, and 150 without it in run 31.
After detailed routing hold is repaired again on the extracted design, to 3 ps, with the changed nets routed again, and the routing stage fails on any end below 0 ps or any router marker left.
That round is needed because the estimates of the tree and global routing read some paths 6 ps or more better than the extraction, most of all those from ``clk_ring`` into ``clk_core`` that only shift and capture time; in run 28, whose layout had no such round, one of them read +0.1 ps in sign-off and -0.2 ps after the hot-spot ECO.
The layout tool's extraction reads the ``clk_core`` port net about 8 ps slower than sign-off's, so those paths read up to 6 ps worse in the flow than in sign-off, which errs on the safe side.

11 Test
=======

Every flop but the reset synchronizers is swapped for a scan flop after the floorplan and stitched by location after the first global placement into 16 chains that differ in length by at most one.
Once the clock tree is built, the ``clk_core`` part of each chain is put in order leaf by leaf, because all the shift hold misses of the first routed design lay on links between flops of different leaf buffers.
The chains keep their flops, their ``clk_ring`` part and their last flop, and a link that layout repair has routed through a buffer stays as it is.
A synchronizer's first stage feeds its own second stage in the chain, so that it drives no other flop, and no chain ends on a first stage.
The scan ports are declared in the RTL with the outputs tied low, and ``scan_en`` gets a buffer tree that also reaches the test enable of every clock gate.
A scan shift simulation runs through every chain.

The memory BIST is RTL.
With ``bist_mode`` high during and after the core reset, it runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all nine macros in parallel through their wrappers, at full width with all-zero and all-one data.
``bist_done`` rises when all nine have finished and ``bist_fail`` on any mismatch, and the per-macro result is readable over the ring.
It passes on the RTL and on both netlists, and one bench run injects a macro fault and expects ``bist_fail``.

12 Power virus and hot-spot ECO
===============================

The power virus runs four-workgroup kernels on all 64 queues, each kernel signalling an event, with the AXI read latency at the 48-cycle bound.
The core model completes every workgroup 64 cycles after dispatch and returns each credit within 12 cycles, so the block dispatches and accepts a completion every cycle, every macro is accessed and the occupancy array toggles each cycle.
The bench prints the dispatch and completion rates over at least 4,096 consecutive cycles once every queue has dispatched, and the fence run prints the worst fence-release time.

After closure, the drop map of the routed database under the power virus gives the hot spots, and a metal-only ECO on that database clears them.

The drop map is divided into 10 um tiles of the core, counted from its lower left corner.
Each node of the static analysis belongs to the tile that contains it, and a tile takes the worst drop of its nodes on each rail.
A tile is a hot spot on a rail when one of the following holds:

- a node of an SRAM, a node over an SRAM's footprint or a node inside the occupancy array drops more than the weak-node bar;
- any node drops more than 1.6% of the supply (11.2 mV);
- a clock buffer or clock gate in it drops more than its own limit of 1.6%.

The tighter bar applies where the analysis is weakest.
Each SRAM is counted at the specified 1.5 mW, which is an estimate, while the kit's Liberty states 2.5 to 5 mW per macro.
The occupancy array switches every cycle under the power virus, which a static analysis sees only as an average, and it has half the M7 straps of the rest of the core.
Such a node should not sit among the highest 1% of the map, so the weak-node bar lies 10% below the lower of the two rails' 99th percentiles of the frozen map, rounded down to 0.01%.
Elsewhere the bar is the clock-cell limit, since clock cells can stand in any tile and the grid was designed to it.
The ECO's own drop bar is the frozen map's worst node, rounded up to 0.01%, so that no metal added by the ECO raises any node above the frozen design's worst.
Both bars are set from the frozen map before the ECO runs.

Release 1.0 set the weak-node bar at 0.58% from run 05's map.
Release 1.1 has a new outline, grid feed and bump pattern, so its bars come from its own frozen map (run 10), given below in percent of the 0.70 V supply at 26.50 mW.
The lower 99th percentile is 0.741% (VSS), which puts the weak-node bar at 0.66%, and the worst node is 0.826%, which puts the ECO's drop bar at 0.83%.
Release 2.0 takes both bars from its own frozen map at 1.0 GHz (run 20, at 29.58 mW), read before its ECO ran.
Its lower 99th percentile is 0.797% (VSS), which puts the weak-node bar at 0.71%, and its worst node is 0.922% (VDD), which puts the ECO's drop bar at 0.93%.

.. table:: Drop statistics of the frozen routed database of release 2.0, run 20

   ================================  ===========  ===========
   Statistic                         VDD          VSS
   ================================  ===========  ===========
   Worst tile                        0.922        0.825
   99th percentile of tiles          0.891        0.797
   Median tile                       0.466        0.380
   Worst SRAM node                   0.812        0.715
   Worst array node                  0.687        0.621
   Worst clock cell                  0.901        0.822
   ================================  ===========  ===========

By this definition release 2.0's frozen map has four hot spots, at the two packet buffers and the two retire memories, all on VDD and one on VSS as well.

.. table:: Hot spots of the frozen routed database of release 2.0, run 20

   ========  ====================  ==========  ==========  ==================
   Tile      Lower left (um)       VDD (%)     VSS (%)     Cause
   ========  ====================  ==========  ==========  ==================
   8,10      84.32, 102.16         0.768       0.715       ``u_pktbuf_lo``
   9,10      94.32, 102.16         0.812       0.659       ``u_pktbuf_hi``
   16,1      164.32, 12.16         0.737       0.387       ``u_retire_rec``
   18,1      184.32, 12.16         0.737       0.507       ``u_retire_cnt``
   ========  ====================  ==========  ==========  ==================

The tables of release 1.1 follow.

.. table:: Drop statistics of the frozen routed database of release 1.1, run 10

   ================================  ===========  ===========
   Statistic                         VDD          VSS
   ================================  ===========  ===========
   Worst tile                        0.826        0.755
   99th percentile of tiles          0.782        0.741
   Median tile                       0.417        0.332
   Worst SRAM node                   0.716        0.626
   Worst array node                  0.608        0.515
   Worst clock cell                  0.826        0.752
   ================================  ===========  ===========

By this definition the frozen map has three hot spots, all on VDD, at the two packet buffers and the retire record memory.
No array node and no clock cell is near its bar.

.. table:: Hot spots of the frozen routed database of release 1.1, run 10

   ========  ====================  ==========  ==========  ==================
   Tile      Lower left (um)       VDD (%)     VSS (%)     Cause
   ========  ====================  ==========  ==========  ==================
   8,10      84.32, 102.16         0.678       0.626       ``u_pktbuf_lo``
   9,10      94.32, 102.16         0.716       0.577       ``u_pktbuf_hi``
   16,1      164.32, 12.16         0.664       0.356       ``u_retire_rec``
   ========  ====================  ==========  ==========  ==================

The cause column names the SRAM whose node exceeds 0.66%.

12.1 Worst nodes
----------------

The worst node of each rail is no hot spot.
On VDD it is ``clkbuf_0__015915_`` (0.826%, 5.8 mV), a BUFx4 after one of the retire unit's slot gates, at the end of a row beside ``u_retire_rec``; along that row the drop climbs from 0.60% to 0.82% over the last 6 um of M1 and M2 rail before the macro's halo.
On VSS it is ``hws_sram_clock_buffer_3`` (0.752%) beside the kernel-descriptor memories.
In release 1.0 the worst nodes were SRAM clock buffers at row ends, 4 um of rail away from the last M5 strap pair (1.10% and 0.94%); every clock cell now stands within 1.0 um of a strap pair (Section 10), and with the new bump pattern the worst VDD node fell to 0.83%.
The rest of these drops lies in M1 and M2 rails, which an ECO above M4 cannot change.
Both worst nodes stay below the clock-cell limit of 1.6% and, at 1.25 times the power, below the 2% limit (1.03%).

In release 2.0's frozen map (run 20) the worst nodes are logic cells, ``_080119_`` at (182.0, 3.5) um on VDD (0.922%, 6.45 mV) and ``_065495_`` at (40.9, 22.1) um on VSS (0.825%, 5.77 mV), neither of them in a hot spot, and at 1.25 times the power both stay below the 2% clock-cell limit.
On the outline derived again for the release-order RTL (run 28) the worst VDD node, ``_065990_`` at (186.8, 3.5) um, reached 1.156% in the frozen map and 0.947% after the ECO, over the ECO's bar of 0.93%.
It lay at the east end of rows 4 and 5 in the pin channel of ``u_retire_cnt``, which there spans the whole gap to ``u_retire_rec``, where only every other M5 pair was drawn and the rails hung 4.4 um from their one feed, and an ECO on M6 and M7 could not change it.
With the left-out pair drawn at that row end (Section 9), the frozen map's worst VDD node is ``clkbuf_leaf_3_clk_core_trunk_out`` at (183.4, 3.5) um in the same channel, at 0.952%, and after the ECO the worst VDD node is ``clkbuf_leaf_63_clk_core_trunk_out`` at (124.3, 111.0) um, at 0.869%, under the bar (run 33).

12.2 ECO
--------

The ECO adds M6 and M7 straps with their vias, and nothing else, in three kinds of site:

- pairs between the grid's pairs over the supply pins of each SRAM within 20 um of a hot tile;
- the reserved sites over the array where a hot tile lies within 20 um of them;
- the hot rail's straps every 0.45 um across the box that spans each hot tile, 20 um around it, and the pad of the nearest bump of that rail.

The last kind is needed because the drop of an SRAM node is spread over the whole grid between the node and its bump, M6 over the packet buffers carries their signal wiring, and M8 and M9 are already at the widest and closest straps that the technology's rules allow.
Each strap is split around the signal wires and vias in its way, so no net is rerouted, and no cell is added, moved or removed.
It signs off with the frozen design's limits and the ECO's drop bar of 0.83%.
In release 1.0 that bar was 1.6%, because the 0.75% first set there lay below the signed-off design's own worst node.

On the frozen database of release 1.1 the ECO adds 636 strap segments (643.1 um on M6 and 3,315.8 um on M7) and 2,010 vias.
The results are given below.

.. table:: Drop before and after the ECO, release 1.1, run 11, in percent of the supply

   ================================  ==============  ==============
   Figure                            Before          After
   ================================  ==============  ==============
   Hot-spot tiles                    3               0
   ``u_pktbuf_hi`` node, VDD         0.716           0.626
   ``u_pktbuf_lo`` node, VDD         0.678           0.592
   ``u_retire_rec`` node, VDD        0.664           0.600
   Worst array node, VDD             0.608           0.599
   Worst drop, VDD                   0.826           0.798
   Worst drop, VSS                   0.755           0.756
   Worst clock cell                  0.826           0.798
   ================================  ==============  ==============

The worst VDD node, ``clkbuf_0__015915_``, lies inside the box between ``u_retire_rec`` and its bump, so it falls too.
VSS takes no straps on the paths and moves by 0.001 points.

Release 1.1's reach was 10 um; release 2.0's is 20 um, which took ``u_pktbuf_hi``'s node on run 31's frozen map to 0.744% instead of 0.750%.
On release 2.0's frozen database (run 33) the ECO adds 274 M6 and 505 M7 strap segments and leaves no hot tile, as given below.

.. table:: Drop before and after the ECO, release 2.0, run 33, in percent of the supply

   ================================  ==============  ==============
   Figure                            Before          After
   ================================  ==============  ==============
   Hot-spot tiles                    3               0
   ``u_pktbuf_hi`` node, VDD         0.793           0.698
   ``u_retire_rec`` node, VDD        0.746           0.557
   ``u_retire_cnt`` node, VDD        0.716           0.487
   Worst drop, VDD                   0.952           0.869
   Worst drop, VSS                   0.837           0.837
   ================================  ==============  ==============

13 Verification
===============

The self-checking top-level testbench checks the block against the reference model in the twelve runs below, on the RTL and on the netlists.
Each run sets its own ``clk_core`` period ahead of the one that sign-off adds to every run, because at exactly 1.000 ns against the 5 ns ring clock every ring edge keeps one phase to the core edges for the whole run.
The workload run and the runs that give goal figures use 1.000 ns, since the power run's activity must match the constraint period within 1%.
The resets run and one random seed use 0.997 ns, so that the ring-to-core phase walks by about 15 ps a ring cycle, and the ring run and the other seed use 1.111 ns, the ratio of the 900 MHz part.

.. table:: Bench runs and their core periods

   ===============  ===========  ==============================================================
   Run              Period       Covers
   ===============  ===========  ==============================================================
   ``workload``     1.000 ns     power virus, dispatch and completion rates (Section 12)
   ``fence``        1.000 ns     fence-release time and fence races
   ``resets``       0.997 ns     each reset alone and both together, in mid-traffic and in each
                                 cycle of a ring access, at ``clk_core`` periods of 1.111, 10
                                 and 100 ns as well
   ``errors``       1.000 ns     every error code on one queue while the others run
   ``events``       1.000 ns     event values, signal order and ring races
   ``latency``      1.000 ns     AXI read latency beyond the 48-cycle bound
   ``ring``         1.111 ns     register access, also at ``clk_core`` periods of 10 and 100 ns
   ``mbist``        1.000 ns     memory BIST on all nine macros
   ``mbist_fault``  1.000 ns     memory BIST with a fault in ``u_event_odd``
   ``random``       0.997 ns     mixed traffic with back-pressure on every handshake, seed 1
   ``random``       1.111 ns     the same, seed 2
   ``occupancy``    1.000 ns     two cores with room for one workgroup each
   ===============  ===========  ==============================================================

A case that depends on the count of core cycles within a ring access must hold at every period from 0.997 to 1.111 ns and show that it lands where it means to.
The bench is made fit for 1.0 GHz in this way before any RTL change for speed, and it is then locked.

The RTL of release 2.0 was frozen at commit 981a922, after its first full pass at 1.0 GHz (run 20).
Every later RTL change needs a reason from a report, a review or a failing test, given in its commit.
The first change since is the queue scheduler's repair of commit 247f75c, for three faults against the Interface Specification, Sections 4.1, 4.3 and 4.4, each shown by a case of the unit bench ``hws_front_order_tb`` that fails on the frozen RTL.
The second, in commits d2b7aa6 and 0d160ee, launches held kernels in the order of their queues' release (Section 2.2), for the fault against Section 4.1 that the unit bench ``hws_release_order_tb`` shows in 29 of its 64 cases on the RTL before it.
The sign-off levels are ``jinju_hws_1ghz``, the routed block, and ``jinju_hws_1ghz_eco``, the hot-spot ECO on its routed database, from which the hand-off views come.
Both have the modes of Section 5.3, and each is held to locked limits of its own name, which differ only in their header.
