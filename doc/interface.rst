.. ------------------------------------------------------------------
.. interface.rst  Ports, formats and registers of Jinju-HWS
.. ------------------------------------------------------------------

==================================
Jinju-HWS Interface Specification
==================================

1 Overview
==========

Jinju-HWS takes doorbells from the host, reads command packets from 64 rings in memory over an AXI4 manager port, sends workgroups to up to 96 compute cores, takes their completions, and writes fence values back to memory.
A configuration ring at 200 MHz reads and writes its registers.
Every input port lands in a flop and every output port is driven by a flop, so no path runs from an input port to an output port.

The block's parameters are listed below.

.. table:: Parameters

   ====================  =======  ==============================================
   Name                  Value    Meaning
   ====================  =======  ==============================================
   ``NUM_CORES``         48       cores tracked (48 to 96)
   ``DISPATCH_CREDITS``  16       dispatch credits held after reset
   Core waves            32       free waves of an idle core
   Core registers        2,048    free register units of an idle core
   Core local memory     2,048    free local-memory units of an idle core
   ====================  =======  ==============================================

2 Ports
=======

The ports are listed below by interface.
All but the ring and test ports are timed against ``clk_core``.

.. table:: Ports

   ====================  =====  =======  ===========  ==============================================
   Port                  Dir    Width    Clock        Function
   ====================  =====  =======  ===========  ==============================================
   ``clk_core``          in     1                     core clock, 1.0 GHz (900 MHz part: 1.111 ns)
   ``clk_ring``          in     1                     ring clock, 200 MHz, asynchronous
   ``rst_core_n``        in     1        async        core reset, active low
   ``rst_ring_n``        in     1        async        ring reset, active low
   ``db_valid``          in     1        clk_core     doorbell valid
   ``db_ready``          out    1        clk_core     doorbell ready
   ``db_data``           in     64       clk_core     doorbell word (Section 3.1)
   ``m_axi_ar*``         out    48 addr  clk_core     AXI4 read address: ``araddr``, ``arlen``,
                                                      ``arsize``, ``arburst``, ``arid`` (4),
                                                      ``arvalid``; ``arready`` in
   ``m_axi_r*``          in     128      clk_core     AXI4 read data: ``rdata``, ``rresp``,
                                                      ``rlast``, ``rid``, ``rvalid``; ``rready`` out
   ``m_axi_aw*``         out    48 addr  clk_core     AXI4 write address, as AR
   ``m_axi_w*``          out    128      clk_core     AXI4 write data: ``wdata``, ``wstrb`` (16),
                                                      ``wlast``, ``wvalid``; ``wready`` in
   ``m_axi_b*``          in     2        clk_core     AXI4 write response: ``bresp``, ``bid``,
                                                      ``bvalid``; ``bready`` out
   ``disp_valid``        out    1        clk_core     one workgroup this cycle
   ``disp_core``         out    7        clk_core     core that takes it
   ``disp_desc``         out    128      clk_core     workgroup descriptor (Section 3.4)
   ``disp_credit``       in     1        clk_core     one credit returned this cycle
   ``cmpl_valid``        in     1        clk_core     completion valid
   ``cmpl_ready``        out    1        clk_core     completion ready
   ``cmpl_data``         in     32       clk_core     completion word (Section 3.5)
   ``ring_in``           in     8        clk_ring     ring byte in
   ``ring_in_frame``     in     1        clk_ring     ring frame in
   ``ring_out``          out    8        clk_ring     ring byte out
   ``ring_out_frame``    out    1        clk_ring     ring frame out
   ``test_mode``         in     1        static       test mode
   ``scan_en``           in     1        shift        scan enable and clock-gate test enable
   ``scan_in``           in     16       shift        scan chain inputs
   ``scan_out``          out    16       shift        scan chain outputs
   ``bist_mode``         in     1        static       run the memory BIST after core reset
   ``bist_done``         out    1        clk_core     BIST finished
   ``bist_fail``         out    1        clk_core     BIST found a fault
   ====================  =====  =======  ===========  ==============================================

The valid and ready handshakes follow the AXI rule: a transfer takes place on a rising edge where both are high, and a valid, once high, stays high with its data stable until the transfer.
``db_ready``, ``cmpl_ready``, ``m_axi_rready`` and ``m_axi_bready`` are high in every cycle outside reset, so the block accepts one transfer a cycle on each of them.
``disp_valid`` has no ready: the core fabric takes every workgroup, and the block sends one only while it holds a credit.

3 Formats
=========

3.1 Doorbell
------------

The doorbell word is laid out as follows.

.. table:: ``db_data``

   =======  ================================================================
   Bits     Field
   =======  ================================================================
   5:0      queue
   28:16    new write index (packets written to the ring, modulo 2\ :sup:`13`)
   others   ignored
   =======  ================================================================

The queue's pending packet count is the write index less the read index, modulo 2\ :sup:`13`.
The host must keep it at most the ring's size; the block does not check it.
A doorbell to a disabled queue is recorded, and the queue fetches once it is enabled.

3.2 Packets
-----------

A packet is 64 bytes, read as four 128-bit rows.
Row r holds bytes 16r to 16r + 15 of the packet, little-endian, and is beat r of its AXI burst.
Packet i of a queue lies at the ring base plus (i modulo the ring size) times 64.

Row 0 of every packet starts with the fields below.

.. table:: Packet row 0, common fields

   =======  ================================================================
   Bits     Field
   =======  ================================================================
   7:0      type: 0x01 dispatch, 0x02 fence-wait, 0x03 event-signal
   24:16    event number
   =======  ================================================================

A dispatch packet adds the fields below.
Bits not listed are reserved and ignored.

.. table:: Dispatch packet

   =======  =======  ======================================================
   Row      Bits     Field
   =======  =======  ======================================================
   0        47:32    grid x, in workgroups
   0        63:48    grid y
   0        79:64    grid z
   0        85:80    waves per workgroup
   0        97:86    registers per workgroup
   0        109:98   local memory per workgroup
   1        47:6     kernel object address [47:6]
   =======  =======  ======================================================

The kernel's total is x times y times z workgroups.
A total of 2\ :sup:`19` or more is error 3.
A total of zero makes a kernel with no workgroups, which retires in queue order like any other and increments its event.
Otherwise, zero waves, more than 32 waves, or registers or local memory above 2,048 is error 4.

A fence-wait packet carries a 64-bit wait value in row 1, bits 63 to 0, and is met when the named event's value is at least the wait value, compared unsigned.
An event-signal packet has no further fields.

3.3 Kernel completion event
---------------------------

Every dispatch packet names an event.
When the kernel retires, that event is incremented by one.
Events are 64-bit, start at zero after a core reset, wrap modulo 2\ :sup:`64`, and can be read and written over the ring.

3.4 Workgroup descriptor
------------------------

Each workgroup is sent with the descriptor below.

.. table:: ``disp_desc``

   ========  ======================================================
   Bits      Field
   ========  ======================================================
   15:0      workgroup x
   31:16     workgroup y
   47:32     workgroup z
   54:48     kernel slot
   55        zero
   61:56     waves
   73:62     registers
   85:74     local memory
   127:86    kernel object address [47:6]
   ========  ======================================================

``disp_core`` names the core, from 0 to ``NUM_CORES`` - 1.

3.5 Completion
--------------

The core fabric returns one completion for each workgroup, laid out as follows.

.. table:: ``cmpl_data``

   =======  ======================================================
   Bits     Field
   =======  ======================================================
   6:0      kernel slot, as sent in ``disp_desc``
   13:7     core, as sent in ``disp_core``
   31:14    zero
   =======  ======================================================

3.6 AXI4 transfers
------------------

The block makes the two kinds of transfer below.
Both use ID 0.

.. table:: AXI4 transfers

   ================  ====================================================================
   Transfer          Fields
   ================  ====================================================================
   Packet read       ``arlen`` 3, ``arsize`` 4 (16 bytes), ``arburst`` INCR; up to 16
                     outstanding; data in order, four beats, ``rlast`` on the fourth
   Fence write-back  ``awlen`` 0, ``awsize`` 3 (8 bytes), ``awburst`` INCR, address
                     8-byte aligned; the value in ``wdata[63:0]`` with ``wstrb`` 0x00FF
                     when address bit 3 is 0, in ``wdata[127:64]`` with ``wstrb`` 0xFF00
                     when it is 1; ``wlast`` 1
   ================  ====================================================================

A read beat with ``rresp`` other than OKAY, ``rid`` other than 0, or ``rlast`` on the wrong beat is error 2, and the packet is not executed.
A write response with ``bresp`` other than OKAY or ``bid`` other than 0 is error 5.
One workgroup a cycle is sustained while the first R beat of every burst returns within 48 cycles of its AR handshake and the four beats follow without gaps.
Beyond that the rate falls to about 64 / (L + 12) workgroups a cycle for a first-beat latency of L cycles.

4 Behaviour
===========

4.1 Queues
----------

Each enabled queue fetches its packets in ring order, at most two in flight, and the queues are served round-robin.
Entries of one queue (kernels, zero-workgroup kernels and signals) retire strictly in packet order; entries of different queues retire independently.
Kernels reach the grid in launch order, and a dispatch held behind a fence is launched when its queue is released.
Held kernels that wait for launch space are launched in the order of their queues' release, and a dispatch whose parse ends after that release counts from the end of its parse.
Held kernels of queues released in the same cycle go in queue-number order.
The workgroups of a kernel are sent in grid order, x fastest, then y, then z, at most one a cycle.
A workgroup goes only to a core whose free waves, registers and local memory each cover its needs.
The core's free counts drop by the needs when the workgroup is sent and rise again at its completion, so a core is never overfilled.
Which core is picked among those with room is free, and a testbench must not predict it.

4.2 Retire
----------

A kernel is done when all its workgroups have completed.
A done entry retires when every earlier entry of its queue has retired.
A retiring entry increments its event.
When the queue's fence write-back is enabled, it then writes the event's new value to the queue's fence write-back address, and the writes leave in retire order.
The kernel slot is then free.
An event-signal packet is an entry with no workgroups, so it takes effect only after every earlier kernel of its queue has retired.

4.3 Fences
----------

A fence-wait blocks its queue until the named event reaches the wait value; the other queues never stall on it.
The one packet behind the fence may be fetched while the queue is blocked; a dispatch there is parsed and held, and anything else is dropped and fetched again once the queue is released.
Every event write (an entry's retire, or a ring write) wakes the queues waiting on that event, and each is checked again against the event's value at its own check.
A completion that retires the kernel a fence waits on puts the held kernel's first workgroup on the dispatch port within 12 cycles, when nothing else contends.
The bound holds for every such release without contention, whether the queue is released from the watch list or by a re-check.
The count runs from the edge at which the completion handshake takes place to the first edge at which the cores see ``disp_valid`` high with that kernel's slot.
The counts of the two paths are given below.

.. table:: Fence release

   ==========================================================================  ======
   Release                                                                     Cycles
   ==========================================================================  ======
   Queue on the watch list (an entry was free when its fence check completed)  11
   Any other queue, checked on the retire increment                            12
   ==========================================================================  ======

Contention here is another entry's retire or event write in the same cycles, any other access to the queue context in the re-check's read cycle, another re-check under way, an earlier write to the same event whose check of the queue is still due, a second queue waiting on the same event, a fence check of the queue still in flight, another held kernel released in the same cycle, or an earlier kernel still waiting for launch space.
Each entry of the queue that the same completion retires ahead of the awaited kernel adds two cycles, to 11 + 2n and 12 + 2n cycles.
A queue released after such contention is checked again against the event's value and takes 16 cycles or more.

The packet behind a fence is held only if it is a dispatch that would run without error.
A packet there that would fail, or that has no workgroups, is dropped and rewound like any other, and its outcome follows the release.

4.4 Errors
----------

The per-queue error codes are listed below.

.. table:: Error codes

   ======  ==================================================================
   Code    Cause
   ======  ==================================================================
   1       unknown packet type
   2       AXI read error (``rresp``, ``rid`` or ``rlast``)
   3       grid of 2\ :sup:`19` workgroups or more
   4       waves zero or above 32, or registers or local memory above 2,048
   5       AXI write error (``bresp`` or ``bid``)
   ======  ==================================================================

An error stops only its queue: it fetches nothing more and executes none of its packets not yet executed.
Entries it had already launched, and a dispatch held behind a fence, still dispatch and retire.
The first error in packet order is kept.
The read index is rewound to the first packet not executed, so ``Q_STATUS`` names the failing packet, and enabling the queue again fetches from it.
Writing 0 to the queue's enable clears the error; an error that arrives in the same cycle as the clear is kept.
Disabling a queue likewise stops its fetches and rewinds the read index over packets fetched but not executed.
A stopped queue issues no read address more than 16 cycles after its error is recorded or its disabling write takes effect.
A read already waiting in the AXI4 read-address slice for ``m_axi_arready`` is still issued.
A queue disabled while blocked stays blocked, and a dispatch held behind its fence still runs once the fence is met.

5 Requests that meet
====================

The outcomes below hold wherever two requests meet on one address or resource.

.. table:: Meeting requests

   ==============================================  ==================================================
   Requests                                        Outcome
   ==============================================  ==================================================
   A signal (retire increment) and a fence check   The check sees the value after the write if the
   on one event in one cycle                       write lands on or before the check's read edge,
                                                   else before it; in the second case the queue is
                                                   already blocked and waiting, so the write's
                                                   broadcast wakes it. No wake is lost.
   A signal and a fence check on one bank, other   One bank access a cycle, writes first; the check
   events                                          is delayed a cycle. Opposite banks proceed together.
   Two increments of one event in consecutive      Both apply; the second sees the first's result
   cycles                                          (forwarded); two broadcasts, in order.
   A ring write and an increment of one event      The order is free; both take effect, the later
                                                   one acting on the earlier one's result.
   Completion and launch on one kernel slot        Cannot meet: a slot is launched only after it was
                                                   freed by its previous retire, and no completion
                                                   of it is outstanding then.
   Back-to-back completions of one kernel          Every completion is counted, at any distance.
   A doorbell and a fetch on one queue in one      The fetch uses the old write index; the new
   cycle                                           packets are fetched afterwards.
   A ring access and the scheduler on the queue    Served one after another through the one
   context                                         read-merge-write unit; neither write is lost; the
                                                   ring waits at most 32 cycles.
   ``Q_RING`` write while the queue is enabled,    Rejected with an error response, no change.
   busy or blocked
   A reset in mid-transfer                         See Section 7.
   ==============================================  ==================================================

6 Configuration ring
====================

6.1 Frames
----------

A frame is 12 consecutive ``clk_ring`` cycles with ``ring_in_frame`` high, one byte a cycle on ``ring_in``.
Frames are separated by at least one idle cycle, and only one request is outstanding on the whole ring at a time.

.. table:: Frame bytes

   =======  ================================================================
   Byte     Field
   =======  ================================================================
   0        hop count
   1        command: bit 0 write, bit 6 error (response), bit 7 response
   2, 3     register address, little-endian
   4 to 11  data, little-endian
   =======  ================================================================

Every byte is forwarded to ``ring_out`` two cycles later, with ``ring_out_frame``: a byte sampled from ``ring_in`` at edge n is driven on ``ring_out`` from edge n + 1, so that the next node samples it at edge n + 2, because the node must see the command byte before it forwards or takes the hop count.
A request frame (bit 7 clear) with a hop count other than 0 is forwarded with the hop count less one, and a response frame is forwarded unchanged.
A request with hop count 0 is taken by this node and not forwarded.
Once the access is done the node sends a response frame in its place: hop 0, command 0x80 with bit 6 set on error and bit 0 as in the request, the same address, and the read data, the request's write data, or zero on error.
The response starts only when no frame is being received or forwarded, so it never overlaps or directly follows a forwarded frame.
The node passes the access to the core-side register file as a request toggle, which the register file echoes once the access is done, and it takes a request for itself only while the echo equals the toggle.
A request for this node is dropped without a response when it arrives while an access or a response is still pending, or while the core side has not yet echoed an earlier access, and so is a frame that starts while the response is being sent.
A ring reset cuts short any frame on ``ring_out``.

6.2 Registers
-------------

The registers are 64 bits wide and listed below, with q the queue (0 to 63) and e the event (0 to 511).
An access to an address not listed reads zero or writes nothing, and sets the error bit, and a write to a read-only register sets the error bit.
Bits not listed read zero.

.. table:: Registers

   ================  =========  ====  ============================================================
   Address           Name       Type  Fields
   ================  =========  ====  ============================================================
   0x0000            ID         RO    [15:0] 0x4853, [31:16] 0x0001, [38:32] ``NUM_CORES``
   0x0001            STATUS     RO    [0] clearing sweep running, [1] ``bist_done``,
                                      [2] ``bist_fail``, [12:4] BIST fail per macro
   0x0100 + 4q       Q_CTRL     RW    [0] enable, [1] fence write-back enable; enable 0 clears the
                                      queue's error
   0x0100 + 4q + 1   Q_RING     RW    [47:6] ring base, [51:48] log2 of ring entries (1 to 12)
   0x0100 + 4q + 2   Q_FENCE    RW    [47:3] fence write-back address
   0x0100 + 4q + 3   Q_STATUS   RO    [12:0] read index, [28:16] write index, [32] blocked,
                                      [33] a dispatch is held, [34] busy (a packet in flight or an
                                      entry unretired), [38:36] error code, [40] enabled
   0x1000 + e        EVENT      RW    event value
   ================  =========  ====  ============================================================

A ``Q_RING`` write is rejected with the error bit unless the queue is disabled and idle (no packet in flight, no entry unretired, not blocked) and the size is 1 to 12.
``Q_RING`` and ``Q_FENCE`` read as undefined until first written after power-up, because the queue context is not reset.
The read index in ``Q_STATUS`` counts packets fetched, and moves back by at most two when packets in flight are dropped and fetched again, so the host may reuse ring entries only below the read index less two while the queue is busy, and up to the read index once it is idle.
An ``EVENT`` access while the clearing sweep runs does nothing and sets the error bit.
The BIST fail bits are in the order ``u_pktbuf_lo``, ``u_pktbuf_hi``, ``u_qctx``, ``u_event_even``, ``u_event_odd``, ``u_kdesc_lo``, ``u_kdesc_hi``, ``u_retire_rec``, ``u_retire_cnt``, from bit 4 up.

7 Resets
========

While a domain is in reset its ports accept nothing and offer nothing: each valid and ready output falls as soon as its reset is asserted, before the next clock edge.

.. table:: Resets

   ==============  ====================  =======================================================================
   Reset           Minimum               Effect
   ==============  ====================  =======================================================================
   ``rst_core_n``  40 ns, or two         Clears every queue, kernel, credit and core count, disables every
                   ``clk_core`` periods  queue, and resets the AXI4 and core-side channels with it. ``Q_RING``
                   if longer             and ``Q_FENCE`` keep their values. Events are then cleared by a
                                         256-cycle sweep, during which fence checks, signals, increments and
                                         ring event accesses wait, and STATUS bit 0 falls on the 258th rising
                                         ``clk_core`` edge after ``rst_core_n`` rises. A ring access waiting
                                         on the core ends with an error response. A request for this node
                                         that starts during the reset gets an error response, or is dropped
                                         without one in the first four ``clk_ring`` cycles of the reset, or up
                                         to four ``clk_ring`` cycles after its first ``clk_core`` edge if that
                                         is later, while the node's toggle and the core side's echo differ. A
                                         ring access raised within three ``clk_ring`` cycles after the core
                                         reset ends may still get an error response.
   ``rst_ring_n``  20 ns                 Loses the ring frames in progress and any pending response. An access
                                         is raised to the core side on the second ``clk_ring`` edge after the
                                         edge that samples byte 11 of its frame. A reset asserted before that
                                         edge cancels the access. One asserted after it lets the access complete
                                         at the core (a write takes effect) without a response, and requests for
                                         this node are dropped until the core side has echoed it. The core
                                         domain is untouched. A frame may start in the second ``clk_ring`` cycle
                                         after the reset is released.
   ==============  ====================  =======================================================================

The core reset ends on the third rising ``clk_core`` edge after ``rst_core_n`` rises (one edge later if the release meets an edge), when the readies rise.
The first cycle after a reset ends may carry a transfer on every port.
``bist_mode`` is held high through the core reset for a BIST run and is static otherwise.
