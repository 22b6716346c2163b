.. ------------------------------------------------------------------
.. r14_release12_at_1ghz.rst  Run 14: release 1.2 timed at 1.0 GHz
.. ------------------------------------------------------------------

====================================================================
Run 14: release 1.2 timed at 1.0 GHz and the RTL plan for speed
====================================================================

Release 1.2 (commit 131372c) is signed off with ``clk_core`` at 1.111 ns, with a worst setup slack at SS of +64.8 ps in func and bist.
The next release is a 1.0 GHz speed grade with ``clk_core`` at 1.000 ns and everything else unchanged (``clk_ring`` at 5 ns, 33 ps of setup and 8 ps of hold uncertainty, 5% OCV, SS at 0.63 V and 100 C).
Run 14 times release 1.2's routed database at 1.000 ns, before any RTL is written, and plans the RTL changes from its paths.
Nothing in the design changed. The run adds ``scripts/endpoint_timing.tcl``, ``scripts/endpoint_tables.py`` and ``flow/endpoints.mk``.

1 What was run
==============

Every run reads the functional ECO level's database of run 12's clean build (``build/feco/jinju_hws_feco.odb``), which is release 1.2's layout, and the parasitics that sign-off extracted from it in the release run (``build/signoff/release/parasitics/SS.spef`` and ``FF.spef``).
Clocks are propagated, and each mode reads its files as the sign-off configuration lists them, ``jinju_hws_func.sdc`` or ``jinju_hws_bist.sdc`` followed by ``jinju_hws_scan.sdc``.
The runs named ``*_release`` read release 1.2's own constraint files at 1.111 ns from its checkout, the others this tree's files at 1.000 ns.
Each run is timed twice: in the layout tool from the database, as the flow times it, and in OpenROAD 26Q2 from the database's DEF, as sign-off times it.

.. code-block:: text

   make -j 2 endpoint-timing ENDPOINTS_RELEASE=../r12
   make endpoint-tables ENDPOINTS_RELEASE=../r12

``ENDPOINTS_RELEASE`` is a checkout of commit 131372c with run 12's build folder linked in.
The nine runs took 7 min with two sessions of two threads side by side. A layout-tool session takes about 30 s and an OpenROAD session 2 to 3 min.
Each run writes a folder under ``build/endpoints`` with the summary, every setup endpoint at or below +50 ps with its start, unit and group, the 20 worst paths and the worst path into each register bus with their stages (pin, cell, fanout, incremental delay, arrival), the port groups, the outputs behind the core reset synchronizer and the worst hold path.
``scripts/endpoint_tables.py`` writes the tables of this record from them, and every stage table, to ``build/endpoints/tables.rst``.

An endpoint's unit is the first name of its instance, and a port's unit is its interface (``disp_*``, ``cmpl_*``, ``m_axi_*``, ``db_*``, ``ring_*``).
Groups are register to register (reg2reg), input to register (in2reg), register to output (reg2out), the ``set_max_delay`` bounds of the crossings (crossing) and the raw resets (reset), and recovery checks (async).

2 Calibration at 1.111 ns
=========================

The table compares the readings of release 1.2 with its own constraints at SS in func.

.. table:: Release 1.2 at 1.111 ns, SS, func

   ====================================================  =========  ==================================================
   Reading                                               WNS (ps)   Worst path
   ====================================================  =========  ==================================================
   Sign-off, release run (``timing/func/SS/setup.rpt``)  +64.8      ``u_parser.saved_xy[0]`` to ``back_xy_big``
   OpenROAD, DEF, stock Liberty (``openroad_*``)         +64.8      the same
   Layout tool, database (``layout_*``)                  +42.8      the same
   ====================================================  =========  ==================================================

OpenROAD reproduces sign-off to 0.1 ps with the kit's own Liberty.
Sign-off reads copies of the SEQ libraries in which the conditions of the clock gate's clock arcs are removed, and on this block that moves no slack.

The layout tool reads the same path 22.0 ps slower.
It times the inputs of a gate that carry one signal as switching together, which sign-off's timer does not, and the parser's product adder is a chain of full adders whose carry and operand inputs come from the same carry-save rows.
The last two adders of the chain carry almost all of it:

.. code-block:: text

   sign-off  1    1.5281  0.0514  0.0382  1.1854 v _103977_/CON (FAx1_ASAP7_75t_L)
             1    0.5653  0.0398  0.0513  1.2367 v _103978_/SN (FAx1_ASAP7_75t_L)
   layout    1    1.5     53.2    46.1    1193.3 v _103977_/CON (FAx1_ASAP7_75t_L)
             1    0.6     41.2    64.8    1258.1 v _103978_/SN (FAx1_ASAP7_75t_L)

With that modelling turned off in a scratch session, the layout tool gives +64.7 ps on the path.
Its worst path is then ``cmpl_ready`` at +62.1 ps, which sign-off reads at +95.1 ps.
The port budgets count from a reference register that the constraints pick from the clock arrivals as they are read, and the two timers pick different ones, 33.0 ps apart on this output:

.. code-block:: text

   layout    1375.0 ^ u_occ.core_entry[6].free_waves[5]$_SDFF_PP1_/CLK   14.9  clock reconvergence pessimism
   OpenROAD  1423.3 ^ u_occ.winner_last[39]$_SDFF_PP0_/CLK              0.0  clock reconvergence pessimism

The layout tool's reading is therefore about 20 ps worse than sign-off's on full-adder chains and 26 to 34 ps worse on the core-side outputs.
On most register groups the two agree within 4 ps, and the launch port (12 ps), the retire unit's write-back entries (26 ps) and ``disp_desc`` (14 ps) differ more.
Both readings are given below.
The target of the plan, at least -30 ps after placement, is judged by the layout tool.

3 Timing at 1.000 ns
====================

3.1 Summary
-----------

The table gives every run, where "below +50" counts every endpoint at or below +50 ps.

.. table:: Runs at SS (setup) and FF (hold)

   ==========================  ========  =========  ==========  =======  =========  ========
   Run                         Period    WNS (ps)   TNS (ps)    Below 0  Below +50  Hold WNS
   ==========================  ========  =========  ==========  =======  =========  ========
   layout_func_ss, _bist_ss    1.000 ns  -68.2      -3,780.3    184      639        +9.8
   openroad_func_ss, _bist_ss  1.000 ns  -46.2      -3,438.7    173      627        +9.9
   layout_func_ss_release      1.111 ns  +42.8      0           0        1          +9.8
   openroad_func_ss_release    1.111 ns  +64.8      0           0        0          +9.9
   layout_func_ff              1.000 ns                                             +3.2
   layout_func_ff_release      1.111 ns                                             +3.2
   openroad_func_ff            1.000 ns                                             +3.2
   ==========================  ========  =========  ==========  =======  =========  ========

Func and bist give the same figures in every table of this section, since bist differs from func only in the case of ``bist_mode``, and only func is shown from here on.
Every register path loses exactly the 111 ps of the shorter period.
Hold does not move with the period: the worst hold path at FF is +3.2 ps at both periods in both timers, as in sign-off at 1.111 ns, on the same path (``u_retire.slot_entry[17].table_next[4]`` to the scan input of ``u_retire.e2_count[0]``).

3.2 Endpoints by unit and by group
----------------------------------

The table counts the endpoints below 0 and at or below +50 ps by unit.

.. table:: Endpoints below 0 / below +50 ps, func, SS, 1.000 ns

   ============  ===========  ==========
   Unit          Layout tool  OpenROAD
   ============  ===========  ==========
   u_qsched      81 / 309     75 / 307
   u_retire      15 / 161     14 / 159
   u_cfg_regs    53 / 69      52 / 69
   u_occ         0 / 35       0 / 34
   u_event_even  8 / 15       8 / 15
   u_event_odd   8 / 15       7 / 15
   u_parser      9 / 12       9 / 12
   u_disp        5 / 7        5 / 7
   disp_*        1 / 5        0 / 2
   m_axi_*       1 / 5        0 / 2
   u_fetch       2 / 3        2 / 3
   cmpl_*        1 / 1        1 / 1
   db_*          0 / 1        0 / 0
   u_mbist       0 / 1        0 / 1
   All           184 / 639    173 / 627
   ============  ===========  ==========

By group, every endpoint below +50 ps is a register or port path of ``clk_core``, while the crossings, the reset bound and the recovery checks keep a wide margin.

.. table:: Endpoints by group, func, SS, 1.000 ns (layout tool, OpenROAD in brackets)

   ========  ===============================  ==============================================
   Group     Below 0 / below +50              Worst slack
   ========  ===============================  ==============================================
   reg2reg   172 / 608 (163 / 602)            -68.2 (-46.2)
   in2reg    9 / 19 (9 / 19)                  -8.6 (-8.6), ``m_axi_arready``
   reg2out   3 / 11 (1 / 5)                   -48.9 (-15.9), ``cmpl_ready``
   crossing  0 / 0                            +139.6, ``scan_in[9]`` to the ring node
   async     0 / 0                            +203.3, ``rst_core_n`` at its synchronizer
   ========  ===============================  ==============================================

3.3 Worst paths
---------------

The 20 worst endpoints of the layout tool are listed below with OpenROAD's slack at the same endpoint. "Data" runs from the start pin's output to the end pin, and "Cells" counts the cells on it.
Their stage tables are in ``build/endpoints/tables.rst``.

.. table:: Worst paths, func, SS, 1.000 ns

   ==  ======  ========  =============================  =============================  =====  ====
   #   Layout  OpenROAD  Start                          End                            Cells  Data
   ==  ======  ========  =============================  =============================  =====  ====
   1   -68.2   -46.2     u_parser.saved_xy[0]           u_parser.back_xy_big           27     912
   2   -49.7   -45.9     u_parser.free_map[1]           u_parser.alloc_slot[6]         25     859
   3   -48.9   -15.9     u_rst_core_sync.second_stage   cmpl_ready                     5      213
   4   -46.8   -43.7     u_qsched.recheck_wait[5]       u_qsched.after_fence[28]       34     879
   5   -44.7   -42.6     u_parser.back_row1[3]          u_parser.check_met             30     863
   6   -44.2   -43.7     u_cfg_regs.ack_out             u_cfg_regs.wdata[17]           15     888
   7   -43.8   -43.4     u_parser.free_map[1]           u_parser.alloc_slot[4]         24     853
   8   -43.4   -42.6     u_event_odd.u_ram/rd_out[1]    u_event_even.u_ram/wd_in[63]   21     708
   9   -42.7   -39.9     u_event_even.u_ram/rd_out[0]   u_event_odd.u_ram/wd_in[63]    21     711
   10  -42.4   -41.4     u_qsched.recheck_wait[3]       u_qsched.after_fence[17]       35     890
   11  -41.6   -38.4     u_qsched.recheck_wait[5]       u_qsched.after_fence[55]       34     867
   12  -41.1   -40.9     u_retire.slot_head[6]          u_retire.pick_slot[5]          29     893
   13  -40.4   -40.6     u_cfg_regs.address[10]         u_cfg_regs.ack_data_out[29]    14     862
   14  -40.4   -39.8     u_qsched.watch_entry[0]        u_qsched.sched_chk_event[4]    27     854
   15  -40.2   -40.4     u_cfg_regs.address[10]         u_cfg_regs.ack_data_out[46]    14     862
   16  -40.1   -40.3     u_cfg_regs.address[10]         u_cfg_regs.ack_data_out[30]    14     860
   17  -39.4   -36.3     u_qsched.recheck_wait[5]       u_qsched.after_fence[10]       34     863
   18  -39.4   -36.6     u_event_even.u_ram/rd_out[0]   u_event_odd.u_ram/wd_in[55]    21     708
   19  -39.3   -38.3     u_qsched.recheck_wait[3]       u_qsched.after_fence[25]       36     890
   20  -39.1   -35.9     u_qsched.recheck_wait[5]       u_qsched.after_fence[52]       34     863
   ==  ======  ========  =============================  =============================  =====  ====

Every start and end lies in the same unit, except path 3, which runs from ``u_rst_core_sync`` to the ``cmpl_*`` interface, and paths 8, 9 and 18, which run from one event bank to the other.
The paths between flops hold 853 to 912 ps of logic and wire against the 810 ps that the Block specification, Section 4.6 leaves at 1.0 ns, and most of it is one chain: a ripple carry, a priority chain or a bit-serial compare that synthesis chose at 1.111 ns.

3.4 Port groups
---------------

The table gives the worst setup slack of each interface's inputs and outputs.

.. table:: Port groups, func, SS, 1.000 ns

   =======  =========  ======  ========  ==============  ==========================================
   Ports    Direction  Layout  OpenROAD  Worst port      Other end
   =======  =========  ======  ========  ==============  ==========================================
   disp_*   input      +14.1   +14.0     disp_credit     ``u_disp.credit_return``
   disp_*   output     -24.7   +9.0      disp_valid      ``u_rst_core_sync.second_stage``
   cmpl_*   input      -8.1    -8.3      cmpl_data[13]   ``u_retire.e0_core[6]``
   cmpl_*   output     -48.9   -15.9     cmpl_ready      ``u_rst_core_sync.second_stage``
   m_axi_*  input      -8.6    -8.6      m_axi_arready   ``u_fetch.address_value[25]``
   m_axi_*  output     -14.6   +16.6     m_axi_arvalid   ``u_rst_core_sync.second_stage``
   db_*     input      +112.0  +112.5    db_valid        ``u_doorbell.doorbell_queue[4]``
   db_*     output     +26.4   +57.6     db_ready        ``u_rst_core_sync.second_stage``
   ring_*   input      +2051   +2050     ring_in[7]      ``u_cfg_ring.out_byte[7]``
   ring_*   output     +2258   +2267     ring_out_frame  ``u_rst_ring_sync.second_stage``
   bist_*   output     +101.6  +127.9    bist_fail       ``u_rst_core_sync.second_stage``
   =======  =========  ======  ========  ==============  ==========================================

The data outputs without the reset gate stay above +30 ps (``disp_desc`` +32.4, ``disp_core`` +42.0 in the layout tool).
The failing inputs carry four hold buffers each between the port and the flop, about 90 to 125 ps of the path.

3.5 Outputs behind the core reset synchronizer
----------------------------------------------

The synchronizer's output (``u_rst_core_sync.second_stage``, net ``_013003_``) drives one buffer tree, from which 8,684 endpoints are timed.
Ten outputs are gated by it, and for every one of them the path through the synchronizer is the output's worst path.

.. table:: Reset-gated outputs, func, SS, 1.000 ns

   ===============  ======  ========
   Output           Layout  OpenROAD
   ===============  ======  ========
   cmpl_ready       -48.9   -15.9
   disp_valid       -24.7   +9.0
   m_axi_arvalid    -14.6   +16.6
   m_axi_rready     +2.5    +28.5
   m_axi_bready     +25.8   +52.2
   db_ready         +26.4   +57.6
   m_axi_awvalid    +44.3   +70.5
   m_axi_wvalid     +44.3   +70.6
   bist_fail        +101.6  +127.9
   bist_done        +144.3  +168.5
   ===============  ======  ========

The path to ``cmpl_ready`` spends 131 ps from the synchronizer's output through two tree buffers and the gate, which drives the long wire to the south edge (141 ps of slew):

.. code-block:: text

     1    0.6   26.0   68.6  361.6 v u_rst_core_sync.second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     3    5.9   23.8   33.2  394.8 v rebuffer7261/Y (BUFx3_ASAP7_75t_L)
     2    4.6   20.0   31.4  426.1 v rebuffer2247/Y (BUFx3_ASAP7_75t_L)
     1   11.1  141.6   66.8  492.9 ^ _080372_/Y (AOI21x1_ASAP7_75t_L)
     2    1.5   19.3   48.5  541.4 ^ rebuffer2941/Y (BUFx2_ASAP7_75t_L)
     1    6.3   37.5   31.0  572.4 ^ output730/Y (BUFx2_ASAP7_75t_SL)

4 Path groups of the RTL
========================

The 184 failing and 455 near-failing endpoints of the layout tool fall into the groups below, each with its worst slack in the layout tool and in OpenROAD.

.. table:: Path groups, func, SS, 1.000 ns

   ====  =========================================================  =========  ==============  =========================================
   No.   Group (endpoints)                                          Below 0    Worst           Longest run on the worst path
   ====  =========================================================  =========  ==============  =========================================
   P1    Parser size check (``back_xy_big``, ``back_total_big``)    2          -68.2 / -46.2   35-bit ripple add, 24 cells, 826 ps
   P2    Parser slot allocation (``alloc_slot``)                    6          -49.7 / -45.9   128-bit priority chain, 17 cells, 652 ps
   P3    Parser fence compare (``check_met``)                       1          -44.7 / -42.6   64-bit serial compare, 28 cells, 826 ps
   P4    Scheduler re-check to fence release (``after_fence``,      54         -46.8 / -43.7   64-bit serial compare, 27 cells, 658 ps
         ``blocked``, ``woken``)
   P5    Scheduler watch list to re-check issue                     13         -40.4 / -39.8   watched-queue decode, 7 cells, 224 ps
         (``sched_chk_event``, ``ctx_recheck_queue``)
   P6    Scheduler launch port (``launch_reg_slot``)                7          -32.4 / -20.5   64-bit priority chain and slot mux
   P7    Scheduler fetch address (``out_addr``, ``spare_addr``)     2          -12.2 / -12.2   42-bit carry chain, 22 cells, 728 ps
   P8    Event increment (bank to bank, ``wd_in``)                  16         -43.4 / -42.6   64-bit increment carry, 19 cells, 554 ps
   P9    Retire pick (``pick_slot``, ``slot_head``)                 8          -41.1 / -40.9   128-bit round-robin chain, 22 cells, 755 ps
   P10   Occupancy pick loop and ``u_disp.core_reg``                5          -27.8 / -26.9   48-core prefix chain, 15 cells, 564 ps
         (``upper`` +0.7, ``core_entry`` +16.8)
   P11   Reset-gated valid and ready outputs                        3          -48.9 / -15.9   synchronizer tree to the port, 131 ps
   P12   ``disp_*`` data outputs (``disp_desc``, ``disp_core``)     0          +32.4 / +46.3   flop to pin
   P13   Register file (``wdata``, ``ack_data_out``, ``address``,   58         -44.2 / -43.7   load enable over three load buffers and
         ``q_status_rdata``)                                                                   the ECO's isolation buffer, 556 ps
   P14   Inputs behind hold buffers (``cmpl_data``, ``m_axi_*``)    9          -8.6 / -8.6     four hold buffers, 90 to 125 ps
   ====  =========================================================  =========  ==============  =========================================

The RTL behind each group is as follows.

- P1: ``product_xy = saved_xy[34:0] + saved_xy[69:35]`` in ``hws_parser.v`` adds the carry-save pair, and ``back_xy_big`` is the OR of its bits 34 to 19. ``back_total_big`` is the same for ``product_xyz``.
  Both flags are read only at back age 2, for the outcome.
- P2: ``alloc_slot <= encode_128(first_one_128(free_map))``, a 128-bit find-first and encode in one stage. Allocations are at least three cycles apart.
- P3: ``check_met <= check_value >= back_row1``, the parser's own fence check on the bank value.
- P4: ``recheck_met = recheck_value >= recheck_wait`` in ``hws_qsched.v`` gates ``recheck_unblock``, which sets ``blocked``, ``after_fence`` and ``woken`` of all 64 queues on the apply edge.
- P5: ``watched`` is decoded from the four watch entries' queues every cycle and masks ``recheck_candidates``, whose find-first selects ``sched_chk_event`` and ``ctx_recheck_queue``.
- P6: ``release_candidates = held & ~blocked`` feeds ``first_one_64`` and the 64-way ``release_slot`` multiplexer into ``launch_reg_slot``.
- P7: the fetch address of the read pipeline's third stage, ``read_third_base`` plus the ring offset, into ``out_addr`` and ``spare_addr``.
- P8: ``incremented = read_value + 64'd1`` in ``hws_dep.v``, from the bank output straight to the bank's write data on the next edge.
- P9: the retire unit's round-robin pick over ``slot_done & slot_head``, prefix ORs over 128 slots and an encode, in ``hws_retire.v``.
- P10: ``request = fit & ~winner_last & ~winner_before & offer`` in ``hws_occ.v``, the prefix ORs over the cores, ``winner``, and the encode into ``dispatch_core``.
  The prefix is written in log depth, yet synthesis at 1.111 ns mapped it as a chain.
- P11: ``disp_valid``, ``cmpl_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready`` and ``db_ready`` are each ANDed with ``rst_core_sync_n`` (Block specification, Section 5.2).
- P12: ``desc_reg`` and ``core_reg`` of ``hws_disp.v`` drive the pins directly.
- P13: the functional ECO's cones in ``hws_cfg_regs.v`` (``request_new`` and the access state into the load of ``address`` and ``wdata``, and the address decode into ``ack_data_out``), placed as ECO cells with isolation buffers. ``wdata`` also carries 207 ps of hold buffers.
- P14: no logic, only the hold buffers in front of the flops behind ``cmpl_data``, ``cmpl_valid`` and ``m_axi_arready``.

5 RTL plan
==========

The plan takes each register stage to the 810 ps of logic and wire of the Block specification, Section 4.6 (13 LVT levels), with a margin for placement.
Every change keeps one dispatch and one completion a cycle with no bubble, and adds no register edge to either fence-release path of the Block specification, Section 4.3.
The gain of each change is the delay of the run that it removes from the worst path, as reported, less the levels that replace it at the path's own delay per level (30 to 40 ps).

.. list-table:: Changes, gains and cycle costs
   :header-rows: 1
   :widths: 6 54 14 26

   * - Group
     - Change
     - Gain (ps)
     - Cycle cost
   * - P1
     - Test the upper half of each product for zero without carrying: with ``a`` and ``b`` the halves of the carry-save pair, the sum is zero exactly when ``a[i] ^ b[i]`` equals ``a[i-1] | b[i-1]`` at every bit, with the low half's carry for the first bit. That carry comes from a prefix tree over bits 0 to 18. Two levels, a 16-input AND and the carry tree replace the ripple adder's upper part.
     - about 540 (826 ps to about 290)
     - none
   * - P2
     - Split the free-slot search into two registered levels: the first edge registers each group of eight slots' any-free flag and first index, and the next registers ``alloc_slot`` and ``slot_available`` from the 16 groups. ``alloc_slot`` then trails the map by two edges, which the three cycles between allocations allow. A freed slot shows one cycle later.
     - about 550 (859 ps to two stages of about 300)
     - none on allocations
   * - P3
     - Write the 64-bit compare as a tree: greater and equal flags of 4-bit groups, combined in three levels.
     - about 550 (826 ps to about 280)
     - none
   * - P4
     - Register the re-check's compare on the edge that loads its second operand: each operand register's input (the arriving ``u_qctx`` word or bank value, or the held one) feeds one tree compare into a ``recheck_met`` flop, so the apply edge only decodes the queue into the 64 queue updates. The event is still read once per re-check.
     - about 630 (the compare's 658 ps leaves the apply edge)
     - none, the apply edge stays at E7
   * - P5
     - Hold ``watched`` in a 64-bit register beside the candidate logic, set for ``checking_queue`` on ``watch_take`` and cleared by the entry's hit, in place of the decode of the four entries.
     - about 200
     - none
   * - P6
     - Search the release candidates in two levels of eight, with the slot multiplexer split the same way.
     - about 250
     - none
   * - P7
     - Carry-select adder for the fetch address, two halves of 21 bits.
     - about 300
     - none
   * - P8
     - Form the increment's carries as a prefix AND tree (three levels of AND4) instead of the chain.
     - about 440 (554 ps to about 110)
     - none, the write stays at E4
   * - P9
     - Pick in two levels within the cycle: any-done flags of 16 groups of eight slots, the round-robin pick of a group, then of a slot in it.
     - about 400 (755 ps to about 350)
     - none
   * - P10
     - Form next cycle's request from this cycle's fit compare, pick and last pick, registered as ``request``, so that the two masks leave the loop. Search in two levels (six groups of eight cores at 48 cores), and load ``core_reg`` from the group and member indices instead of the 64-input encode.
     - about 300 on the loop and on ``core_reg``
     - none, one pick a cycle
   * - P11
     - One port-edge reset flop per edge (dispatch, completion, AXI manager, doorbell), cleared asynchronously by ``rst_core_n`` and loaded from ``rst_core_sync_n``, beside its pins. Its output, ORed with ``test_mode``, alone gates that edge's valid and ready outputs. The BIST outputs keep the synchronizer.
     - about 150 on ``cmpl_ready``, 115 on ``disp_valid``
     - the outputs rise one edge later after the reset's release, and assertion stays immediate
   * - P12
     - None, ``u_disp`` stays against the south pins.
     - none
     - none
   * - P13
     - None first: the fold re-synthesizes the ECO's cones. Held in reserve: a registered load enable for ``address`` and ``wdata`` and the address decoded into flags in ``C_DECODE``.
     - about 400 with the reserve
     - one cycle per register access with the reserve
   * - P14
     - None in the RTL, the port flops' clock and hold padding are for the layout.
     - none
     - none

With the gains above every register group ends above +150 ps in the layout tool's reading, the reset-gated outputs above +60 ps, and the ring-side and crossing paths keep their margins.
P13 stays at -44 ps if synthesis does not restructure the cones and the reserve is not used, which would miss the target of -30 ps, so its paths are read first after the first synthesis at 1.0 ns.
P14 needs about 10 ps from the layout.

6 Area budget
=============

The chip's slot is 252.18 x 126.09 um, the outline of release 1.0.
With the margins of ``flow/config.mk`` (4.32 um in x and 2.16 um in y) its core is 243.54 x 121.77 um, 451 rows of 4,510 sites, or 29,655.87 um2.
The own utilization check counts standard cells, taps and macros after global placement against 54%, so the standard cells and taps may take 0.54 x 29,655.87 - 4,552.32 = 11,461.85 um2.
Release 1.2 placed 10,619.59 um2 there (67,694 cells with 106.55 um2 of taps, ``3_3_place_gp.odb`` of run 12's build, 54.2% of its 27,970.86 um2 core), and its routed block holds 10,926.79 um2 without taps and fill (sign-off report).
That leaves 842.26 um2, or 7.9%, of which the 13 extra rows' taps take about 3 um2.

The table budgets each change from its registers (0.36 um2 for a scan flop, 0.38 um2 for an asynchronous-clear flop) and an estimate of its gates. The rest is kept for synthesis and repair at the shorter period.

.. table:: Area budget at global placement

   ==============================================================  ==========
   Item                                                            um2
   ==============================================================  ==========
   P1 two zero tests and the low carry trees, less the upper adds  15
   P2 64 flops of the group level and the second-level search      30
   P3 compare tree                                                 5
   P4 operand multiplexers, one tree compare, the ``met`` flop     16
   P5 ``watched`` register and its set and clear                   30
   P6, P7, P8, P9 search levels, carry select, prefix tree         25
   P10 48 request flops and the group level                        25
   P11 four reset flops and their gates                            2
   Taps of 451 rows                                                3
   Synthesis and repair at 1.0 ns                                  691
   Total                                                           842
   ==============================================================  ==========

The reserve is 6.5% of release 1.2's placed area.

7 Not checked, or open
======================

- The gains are estimates from the reported stages and were not timed, since no RTL was written.
- Whether synthesis at 1.0 ns alone replaces the chains of P1 to P10 was not tried. It mapped the occupancy loop's log-depth prefix as a chain at 1.111 ns, so the plan writes the structures with registers or explicit levels where the cycle allows.
- The shift and capture modes, the TT corner and OpenROAD's hold at SS beyond the summary were not timed at 1.0 ns.
- Sign-off's modified SEQ Liberty was not read, since the kit's own gave sign-off's figure to 0.1 ps.
- Why the two timers pick different reference registers for the port budgets was not traced. Sign-off's reading is the one that counts.
- The area figures of the changes are counts and estimates, not synthesized.
- The functional ECO's cones of P13 and the hold buffers of P14 are expected to change with the fold's synthesis and layout, which this run cannot show.
